#!/usr/bin/env python3
# ============================================================================
# route_settings.py -- router settings for a placed nextpnr-ecp5 netlist
# ============================================================================
"""Write a copy of a placed nextpnr JSON netlist whose stored settings select
the image's router and routing settings, for a routing-only nextpnr run
(--no-pack --no-place).

usage: route_settings.py PLACED.json OUT.json [KEY=VALUE ...]

nextpnr keeps its settings in the netlist it writes and takes them back
from it when it reads that netlist again, and its command line reaches only
some of them. The image routes with router1 (section 11.5 of the
specification). The router2 settings of the same table are stored too and
take effect in a run with router=router2:

  router2/bbMargin/x, router2/bbMargin/y   50 tiles (default 3)
  router2/initCurrCongWeight               0.5 (router2's default)
  router2/histCongWeight                   1.0 (router2's default)
  router2/currCongWeightMult               2.0 (router2's default)
  router2/estimateWeight                   0.8

KEY=VALUE arguments override or add settings, and -KEY removes one (the
placing run's timing/allowFail, for a routing run that must meet timing).
The script stops with an
error when the netlist has no settings block or no router setting, so a
change of nextpnr's format cannot pass unnoticed.
"""

import re
import sys

ROUTE_SETTINGS = {
    "router": "router1",
    "router2/bbMargin/x": "50",
    "router2/bbMargin/y": "50",
    "router2/initCurrCongWeight": "0.500000",
    "router2/histCongWeight": "1.000000",
    "router2/currCongWeightMult": "2.000000",
    "router2/estimateWeight": "0.800000",
}

# The settings block sits at the head of nextpnr's output; only that head is
# parsed and rewritten, the netlist itself is copied unchanged.
HEAD_BYTES = 20000


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    settings = dict(ROUTE_SETTINGS)
    removed = set()
    for item in sys.argv[3:]:
        if item.startswith("-") and "=" not in item:
            removed.add(item[1:])
            continue
        if "=" not in item:
            raise SystemExit(f"route_settings: expected KEY=VALUE, got {item!r}")
        key, value = item.split("=", 1)
        settings[key] = value

    text = open(source, encoding="utf-8").read()
    head, tail = text[:HEAD_BYTES], text[HEAD_BYTES:]
    block = re.search(r'"settings": \{\n(.*?)\n\s*\}', head, re.S)
    if not block:
        raise SystemExit(f"route_settings: no settings block at the head of {source}")
    lines = block.group(1).split(",\n")
    entries = []
    for line in lines:
        match = re.fullmatch(r'(\s*)"([^"]+)": "([^"]*)"', line)
        if not match:
            raise SystemExit(f"route_settings: unparsed settings line {line!r}")
        entries.append([match.group(1), match.group(2), match.group(3)])
    if not any(key == "router" for _, key, _ in entries):
        raise SystemExit(f"route_settings: {source} stores no router setting")
    indent = entries[0][0]
    for key, value in settings.items():
        for entry in entries:
            if entry[1] == key:
                entry[2] = value
                break
        else:
            entries.append([indent, key, value])
    entries = [entry for entry in entries if entry[1] not in removed]
    new_block = ",\n".join(f'{ind}"{key}": "{value}"' for ind, key, value in entries)
    head = head[:block.start(1)] + new_block + head[block.end(1):]
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(head)
        handle.write(tail)
    for key, value in settings.items():
        print(f"route_settings: {key} = {value}")
    for key in sorted(removed):
        print(f"route_settings: {key} removed")


if __name__ == "__main__":
    main()

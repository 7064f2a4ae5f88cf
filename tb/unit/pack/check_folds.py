#!/usr/bin/env python3
# ============================================================================
# check_folds.py -- folded blocks of a probe against the expected list
# ============================================================================
"""usage: check_folds.py TOP SYNTH.json PACKED.json REPORT.md

Compares the netlist before and after pack_registers.py. Each instance of
the probe must have exactly the folds listed below, each folded register
must land on the listed port bits, every other cell must be unchanged, and
the flip-flops removed and the script's report must agree with the list.
The last line is "N passed, M failed".
"""

import json
import re
import sys

# Per instance, a block RAM lists the output port of each folded read port,
# and a multiplier lists the operand slices (port, first bit, width) and
# the product port that its folded registers take over.
EXPECTED = {
    "pack_probe": {
        "u_read_plain":       ("DP16KD", ["read_plain"]),
        "u_read_enabled":     ("DP16KD", ["read_enabled"]),
        "u_read_reset":       ("DP16KD", []),
        "u_read_tapped":      ("DP16KD", []),
        "u_read_other_clock": ("DP16KD", []),
        "u_wide":             ("DP16KD", ["read_wide"]),
        "u_wide_two_clocks":  ("DP16KD", []),
        "u_two_clocks":       ("DP16KD", ["read_two_clocks"]),
        "u_two_ports":        ("DP16KD", ["read_port_a"]),
        "u_mult_enabled":     ("MULT18X18D", {"operands": [("a", 0, 12), ("b", 0, 12)], "product": "product_enabled"}),
        "u_mult_shared":      ("MULT18X18D", {"operands": [("b", 12, 12)], "product": "product_shared"}),
        "u_mult_tapped":      ("MULT18X18D", {"operands": [("a", 24, 12), ("b", 24, 12)], "product": None}),
        "u_mult_reset":       ("MULT18X18D", {"operands": [("a", 36, 12), ("b", 36, 12)], "product": None}),
        "u_mult_two_clocks":  ("MULT18X18D", {"operands": [("a", 48, 12), ("b", 48, 12)], "product": None}),
    },
    "pack_edges": {
        "u_read_falling":     ("DP16KD", []),
        "u_register_falling": ("DP16KD", []),
        "u_read_port_load":   ("DP16KD", []),
        "u_operand_port_load": ("MULT18X18D", {"operands": [("b", 0, 12)], "product": "product_operand_load"}),
        "u_product_port_load": ("MULT18X18D", {"operands": [("a", 12, 12), ("b", 12, 12)], "product": None}),
    },
}


# The report's total of multiplier flip-flops counts each removed flip-flop
# once, also where a sign-extended operand drives several pins.
REPORT_TOTAL = {"pack_probe", "pack_edges"}


def top_module(path):
    netlist = json.load(open(path))
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"check_folds: {path} has no single top module")
    return tops[0]


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    top, synth_path, packed_path, report_path = sys.argv[1:]
    expected = EXPECTED[top]
    synth = top_module(synth_path)
    packed = top_module(packed_path)
    ports = packed["ports"]
    port_bits = {bit for port in ports.values() for bit in port["bits"] if not isinstance(bit, str)}

    passed = failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        passed += ok
        failed += not ok

    def bits(port, first=0, width=None):
        selected = ports[port]["bits"][first:None if width is None else first + width]
        return {bit for bit in selected if not isinstance(bit, str)}

    def pins(cell, prefix, count):
        return {bit for index in range(count)
                for bit in cell["connections"].get(f"{prefix}{index}", []) if not isinstance(bit, str)}

    # ---------------------------------------------------------------- blocks
    blocks = {}
    for name, cell in synth["cells"].items():
        if cell["type"] in ("DP16KD", "MULT18X18D"):
            blocks.setdefault(name.split(".")[0], []).append(name)
    for instance in sorted(set(blocks) - set(expected)):
        verdict(False, f"{instance}: block {blocks[instance]} not in the expected list")

    removed_expected = 0
    counts = {"ebr": 0, "operands": 0, "products": 0}
    for instance, (kind, folds) in expected.items():
        names = blocks.get(instance, [])
        if len(names) != 1 or synth["cells"][names[0]]["type"] != kind:
            verdict(False, f"{instance}: expected one {kind}, found {names}")
            continue
        before = synth["cells"][names[0]]
        after = packed["cells"].get(names[0])
        if after is None:
            verdict(False, f"{instance}: {kind} missing after packing")
            continue

        if kind == "DP16KD":
            wide = int(str(before["parameters"]["DATA_WIDTH_B"]), 2) == 36
            outputs = []
            for port in ("B",) if wide else ("A", "B"):
                changed = after["parameters"].get(f"REGMODE_{port}") != before["parameters"].get(f"REGMODE_{port}")
                if not changed:
                    continue
                do = pins(after, "DOA", 18) | pins(after, "DOB", 18) if wide else pins(after, f"DO{port}", 18)
                landed = [name for name in ports if bits(name) and bits(name) == do & port_bits]
                outputs.append(landed[0] if landed else f"port {port} onto no single output")
            counts["ebr"] += len(folds)
            removed_expected += sum(len(bits(name)) for name in folds)
            touched = not folds and before != after
            verdict(sorted(outputs) == sorted(folds) and not touched,
                    f"{instance}: read ports folded onto {outputs or 'none'}, expected {folds or 'none'}"
                    f"{', block changed' if touched else ''}")
            continue

        # multiplier groups and the port bits they now take
        found = []
        for group, stage in (("A", "INPUTA"), ("B", "INPUTB")):
            if after["parameters"].get(f"REG_{stage}_CLK", "NONE") != "NONE":
                group_bits = pins(after, group, 18)
                slices = [(port, first, width) for port, first, width in folds["operands"]
                          if bits(port, first, width) == group_bits]
                found.append(slices[0] if slices else f"{group} onto no listed slice")
        product = None
        if after["parameters"].get("REG_OUTPUT_CLK", "NONE") != "NONE":
            landed = [name for name in ports if bits(name) and bits(name) == pins(after, "P", 36) & port_bits]
            product = landed[0] if landed else "P onto no single output"
        counts["operands"] += len(folds["operands"])
        counts["products"] += folds["product"] is not None
        removed_expected += sum(width for _, _, width in folds["operands"])
        removed_expected += len(bits(folds["product"])) if folds["product"] else 0
        touched = not folds["operands"] and not folds["product"] and before != after
        verdict(sorted(map(str, found)) == sorted(map(str, folds["operands"])) and product == folds["product"]
                and not touched,
                f"{instance}: operands folded {found or 'none'}, product {product}; "
                f"expected {folds['operands'] or 'none'}, product {folds['product']}"
                f"{', block changed' if touched else ''}")

    # ---------------------------------------------------------------- the rest
    removed = set(synth["cells"]) - set(packed["cells"])
    added = set(packed["cells"]) - set(synth["cells"])
    kinds = {synth["cells"][name]["type"] for name in removed}
    verdict(not added and kinds <= {"TRELLIS_FF"} and len(removed) == removed_expected,
            f"flip-flops removed {len(removed)}, expected {removed_expected}"
            f"{', cells added ' + str(sorted(added)) if added else ''}"
            f"{', other cells removed' if kinds - {'TRELLIS_FF'} else ''}")

    folded = {name for names in blocks.values() for name in names}
    changed = sorted(name for name in set(synth["cells"]) & set(packed["cells"])
                     if synth["cells"][name] != packed["cells"][name] and name not in folded)
    verdict(not changed, f"other cells unchanged{': ' + ', '.join(changed[:5]) if changed else ''}")

    # ---------------------------------------------------------------- report
    report = open(report_path).read()
    ebr = re.search(r"^\| DP16KD read ports \| (\d+) \| (\d+) \|$", report, re.M)
    mult = re.search(r"^\| MULT18X18D operands, products \| (\d+), (\d+) \| (\d+) \|$", report, re.M)
    ebr_removed = sum(len(bits(name)) for kind, folds in expected.values() if kind == "DP16KD" for name in folds)
    wanted = (counts["ebr"], ebr_removed, counts["operands"], counts["products"])
    got = (tuple(map(int, ebr.groups())) + tuple(map(int, mult.groups()[:2]))) if ebr and mult else None
    verdict(got == wanted, f"report {got}, expected {wanted} (EBR ports, their flip-flops, operands, products)")
    if top in REPORT_TOTAL:
        got = int(mult.group(3)) if mult else None
        verdict(got == removed_expected - ebr_removed,
                f"report {got} multiplier flip-flops removed, expected {removed_expected - ebr_removed}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())

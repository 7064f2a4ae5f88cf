# ============================================================================
# io_paths.py -- routed pin paths of the input ports
# ============================================================================
# nextpnr --post-route script. The JSON report holds no figure for a pin's
# first net into an IOLOGIC register nor for a clock's path from its pin, so
# this script writes the routed delay of every user of each input pin's net,
# and of each clock pin through its DCCA to the clock's loads, to the file
# named by IO_PATHS_OUT. scripts/io_timing.py judges them.
#
# A failure is written into the file rather than raised, so that the routing
# run still writes its netlist and report, and the check then fails on it.
# Delays are in ns.

import json
import os


def user_rows(net):
    rows = []
    for user in net.users:
        delay = ctx.getNetinfoRouteDelay(net, user)  # noqa: F821 (nextpnr's context)
        rows.append({"cell": user.cell.name, "type": user.cell.type, "port": user.port,
                     "delay": ctx.getDelayNS(delay)})  # noqa: F821
    return rows


def port_net(cell, name):
    for port_name, port in cell.ports:
        if port_name == name:
            return port.net
    return None


def collect():
    pins = {}
    for _, cell in ctx.cells:  # noqa: F821
        if cell.type != "TRELLIS_IO":
            continue
        pad, fabric = port_net(cell, "B"), port_net(cell, "O")
        if pad is None or fabric is None:
            continue
        entry = {"net": fabric.name, "users": user_rows(fabric)}

        # a clock pin continues through its DCCA onto the global network,
        # whose loads are summed up
        for user in fabric.users:
            if user.cell.type == "DCCA":
                network = port_net(user.cell, "CLKO")
                if network is not None:
                    delays = [row["delay"] for row in user_rows(network)]
                    entry["global_net"] = network.name
                    entry["global_loads"] = {"count": len(delays), "min": min(delays, default=None),
                                             "max": max(delays, default=None)}
        pins[pad.name] = entry
    return {"pins": pins}


out = os.environ.get("IO_PATHS_OUT", "")
try:
    if not out:
        raise RuntimeError("IO_PATHS_OUT is not set")
    result = collect()
except Exception as error:  # noqa: BLE001 (any failure must reach the check)
    result = {"error": f"{type(error).__name__}: {error}"}
if out:
    with open(out, "w", encoding="utf-8") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
print(f"io_paths: {len(result.get('pins', {}))} input pins written to {out or '(nowhere)'}")

#!/usr/bin/env bash
# ============================================================================
# flow_unit.sh -- the image's synthesis and routing flow on a small unit
# ============================================================================
# The unit (tests/cases/flow_unit) is synthesized by syn/synth.ys with only
# its top name and folder replaced, its registers folded by
# scripts/pack_registers.py, and placed and routed by the same two
# nextpnr runs as scripts/pnr.sh: the floorplan of FLOORPLAN=1, the router
# settings of scripts/route_settings.py and the clocks of
# scripts/route_clocks.py. scripts/check_flow.py then checks the run.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/flow_unit
cells=${YOSYS_ECP5:-/usr/local/share/yosys/ecp5}
rm -rf "$out"
mkdir -p "$out"

# synthesis
printf '%s\n' "$cells/cells_bb.v" rtl/host/push_link.sv tests/cases/flow_unit/flow_probe.sv > "$out/files.f"
sed -e 's/irc_top/flow_probe/g' -e "s#build/synth/#$out/#g" syn/synth.ys > "$out/synth.ys"
cmp -s syn/synth.ys "$out/synth.ys" && { echo "flow_unit: no top name or folder replaced in synth.ys"; exit 1; }
yosys -q -l "$out/synth.log" -s "$out/synth.ys"
[ -s "$out/flow_probe_yosys.json" ] || { echo "flow_unit: synth.ys wrote no netlist"; exit 1; }
python3 scripts/pack_registers.py "$out/flow_probe_yosys.json" "$out/flow_probe.json" > "$out/pack_registers.md"

# placement
common=(--85k --package CABGA381 --speed 8 --lpf constraints/irc.lpf)
FLOORPLAN=1 nextpnr-ecp5 "${common[@]}" --json "$out/flow_probe.json" --pre-place syn/floorplan.py \
  --placer static --seed 1 --no-route --timing-allow-fail --write "$out/placed.json" -l "$out/place.log" -q

# router settings, then routing
python3 scripts/route_settings.py "$out/placed.json" "$out/route_in.json" -timing/allowFail > "$out/route_settings.txt"
ROUTE_CLOCKS_LOG="$out/place.log" timeout 600 nextpnr-ecp5 "${common[@]}" --json "$out/route_in.json" \
  --no-pack --no-place --pre-route scripts/route_clocks.py \
  --report "$out/report.json" --write "$out/routed.json" -l "$out/pnr.log" -q > "$out/route_clocks.txt"

python3 scripts/check_flow.py --routed "$out"

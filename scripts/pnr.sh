#!/usr/bin/env bash
# ============================================================================
# pnr.sh -- place, route and pack the full image
# ============================================================================
# usage: scripts/pnr.sh SEED [extra nextpnr options]
set -euo pipefail

seed=$1
shift
out=build/pnr/${PNR_NAME:-seed$seed}
mkdir -p "$out"
rm -f "$out"/{report.json,routed.json,irc_top.config,irc_top.bit,summary.md}

# place and route
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json build/synth/irc_top.json --lpf constraints/irc.lpf \
  ${FLOORPLAN:+--pre-place syn/floorplan.py} \
  --placer "${PLACER:-static}" --seed "$seed" "$@" \
  --report "$out/report.json" --write "$out/routed.json" \
  --textcfg "$out/irc_top.config" -l "$out/pnr.log" -q || status=$?

# summary, whatever the outcome
python3 scripts/pnr_summary.py "$out" "$seed" "$*" > "$out/summary.md" || status=1
cat "$out/summary.md"

# A routed run that misses timing still gets its bitstream and picture, so a
# diagnostic run can be inspected, but the run fails.
if [ -f "$out/routed.json" ] && [ -f "$out/irc_top.config" ]; then
  ecppack --compress "$out/irc_top.config" "$out/irc_top.bit" || status=1
  python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" --scale 4 || status=1
fi
[ $status = 0 ] || { echo "pnr.sh: seed $seed failed (status $status)"; exit 1; }

#!/usr/bin/env bash
# ============================================================================
# pnr.sh -- place, route and pack the full image
# ============================================================================
# usage: scripts/pnr.sh SEED [extra nextpnr options]
#
# Placement and routing run as two nextpnr invocations: the first places and
# writes the placed netlist, scripts/route_settings.py stores the image's
# router2 settings in it (nextpnr's command line does not reach them), and
# the second routes that netlist without packing or placing it again.
# Extra options go to both invocations. The placing run always allows a
# timing failure, because its figures are estimates and the flow must go on
# to routing; the routing run drops that setting again unless the extra
# options hold --timing-allow-fail, so a closure run fails on any clock that
# misses its target after routing. FLOORPLAN selects a plan of
# syn/floorplan.py (none by default), NETLIST another synthesized netlist,
# ROUTE_SETTINGS adds KEY=VALUE router settings, and ROUTE_ONLY=1 routes an
# existing placed netlist again. Routing stops after ROUTE_TIMEOUT (4 hours
# by default), because router2 does not stop by itself while wires stay
# overused; a stopped run writes no report and fails. The routing run also
# writes the routed pin paths (scripts/io_paths.py), which
# scripts/io_timing.py holds to the interface budgets.
set -euo pipefail

seed=$1
shift
out=build/pnr/${PNR_NAME:-seed$seed}
mkdir -p "$out"
rm -f "$out"/{report.json,routed.json,irc_top.config,irc_top.bit,summary.md,crossings.md,endpoints.md,route_in.json} \
  "$out"/{io_paths.json,io_timing.md}

common=(--85k --package CABGA381 --speed 8 --lpf constraints/irc.lpf)
status=0

# placement
if [ "${ROUTE_ONLY:-0}" != 1 ] || [ ! -f "$out/placed.json" ]; then
  rm -f "$out/placed.json"
  FLOORPLAN=${FLOORPLAN:-} nextpnr-ecp5 "${common[@]}" --json "${NETLIST:-build/synth/irc_top.json}" \
    ${FLOORPLAN:+--pre-place syn/floorplan.py} \
    --placer "${PLACER:-static}" --seed "$seed" "$@" --no-route --timing-allow-fail \
    --write "$out/placed.json" -l "$out/place.log" -q || status=$?
fi

# router settings, then routing
allow=-timing/allowFail
for option in "$@"; do
  [ "$option" = --timing-allow-fail ] && allow=timing/allowFail=1
done
if [ $status = 0 ]; then
  # shellcheck disable=SC2086
  python3 scripts/route_settings.py "$out/placed.json" "$out/route_in.json" \
    $allow ${ROUTE_SETTINGS:-} > "$out/route_settings.txt" || status=1
fi
if [ $status = 0 ]; then
  ROUTE_CLOCKS_LOG="$out/place.log" IO_PATHS_OUT="$out/io_paths.json" timeout "${ROUTE_TIMEOUT:-4h}" \
    nextpnr-ecp5 "${common[@]}" --json "$out/route_in.json" --no-pack --no-place "$@" \
    --pre-route scripts/route_clocks.py --post-route scripts/io_paths.py \
    --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
    --textcfg "$out/irc_top.config" -l "$out/pnr.log" -q || status=$?
fi
rm -f "$out/route_in.json"

# summary, whatever the outcome
python3 scripts/pnr_summary.py "$out" "$seed" "$*" > "$out/summary.md" || status=1
cat "$out/summary.md"

# A routed run that misses timing still gets its bitstream and picture, so a
# diagnostic run can be inspected, but the run fails.
if [ -f "$out/routed.json" ] && [ -f "$out/irc_top.config" ]; then
  python3 scripts/check_crossings.py "$out/pnr.log" > "$out/crossings.md" || status=1
  cat "$out/crossings.md"
  python3 scripts/io_timing.py "$out" > "$out/io_timing.md" || status=1
  cat "$out/io_timing.md"
  python3 scripts/endpoints.py "$out/report.json" > "$out/endpoints.md" || status=1
  ecppack --compress "$out/irc_top.config" "$out/irc_top.bit" || status=1
  python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" --scale 4 || status=1
fi
[ $status = 0 ] || { echo "pnr.sh: seed $seed failed (status $status)"; exit 1; }

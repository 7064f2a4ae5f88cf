#!/usr/bin/env bash
# ============================================================================
# run.sh -- clock monitor unit test (Icarus)
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/tb_unit_mon
mkdir -p "$out"
rm -f "$out/sim.log"

iverilog -g2012 -s tb_clock_monitor -o "$out/tb.vvp" rtl/mon/reset_sync.sv rtl/mon/clock_presence.sv \
  rtl/mon/clock_monitor.sv tb/unit/mon/tb_clock_monitor.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }
vvp -n "$out/tb.vvp" > "$out/sim.log" 2>&1
grep -E "^FAIL" "$out/sim.log" | head -20
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
[ -n "$result" ] || { echo "run.sh: no result line ($out/sim.log)"; echo "0 passed, 1 failed"; exit 1; }
echo "$result"
read -r passed _ failed _ <<< "${result//,/}"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

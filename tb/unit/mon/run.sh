#!/usr/bin/env bash
# ============================================================================
# run.sh -- clock monitor unit test (Icarus)
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/tb_unit_mon
mkdir -p "$out"
rm -f "$out/sim.log" "$out/levels.log" "$out/clock_monitor.json"

iverilog -g2012 -s tb_clock_monitor -o "$out/tb.vvp" rtl/common/irc_pkg.sv rtl/mon/reset_sync.sv \
  rtl/mon/clock_presence.sv rtl/mon/clock_monitor.sv rtl/host/push_link.sv rtl/mon/held_config.sv \
  tb/unit/mon/tb_clock_monitor.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }
vvp -n "$out/tb.vvp" > "$out/sim.log" 2>&1
grep -E "^FAIL" "$out/sim.log" | head -20
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
[ -n "$result" ] || { echo "run.sh: no result line ($out/sim.log)"; echo "0 passed, 1 failed"; exit 1; }
read -r passed _ failed _ <<< "${result//,/}"

# levels that leave mon_clk, each from a flip-flop in the synthesized unit
levels="up_present dn_present ref_present pll_a_locked pll_b_locked unlocked corr_held ctrl_held relock
        ref_lost up_lost dn_lost"
yosys -q -l "$out/synth.log" -p "read_slang rtl/mon/reset_sync.sv rtl/mon/clock_presence.sv \
  rtl/mon/clock_monitor.sv --top clock_monitor; synth_ecp5 -nowidelut -top clock_monitor \
  -json $out/clock_monitor.json" > /dev/null 2>&1
python3 tb/unit/mon/levels.py "$out/clock_monitor.json" clock_monitor $levels > "$out/levels.log" 2>&1
grep -E "^FAIL" "$out/levels.log"
static=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/levels.log" | tail -1)
[ -n "$static" ] || { echo "run.sh: no result from the level check ($out/levels.log)"; static="0 passed, 1 failed"; }
read -r static_passed _ static_failed _ <<< "${static//,/}"

passed=$((passed + static_passed))
failed=$((failed + static_failed))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

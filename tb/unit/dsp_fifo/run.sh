#!/usr/bin/env bash
# ============================================================================
# run.sh -- track DSP lag sum FIFO and launches (Icarus)
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/tb_unit_dsp_fifo
mkdir -p "$out"
rm -f "$out/sim.log"

iverilog -g2012 -s tb_dsp_fifo -o "$out/tb.vvp" rtl/common/irc_pkg.sv rtl/dsp/*.sv \
  tb/unit/dsp_fifo/tb_dsp_fifo.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }
vvp -n "$out/tb.vvp" > "$out/sim.log" 2>&1
grep -E "^FAIL" "$out/sim.log" | head -20
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
[ -n "$result" ] || { tail -5 "$out/sim.log"; echo "run.sh: no result line ($out/sim.log)"; echo "0 passed, 1 failed"; exit 1; }
echo "$result"
read -r passed _ failed _ <<< "${result//,/}"
checks=$(grep -c "^ERROR" "$out/sim.log")
if [ "$checks" -gt 0 ]; then
  grep -m 5 "^ERROR" "$out/sim.log"; echo "run.sh: $checks RTL check messages"
  failed=$((failed + checks))
fi
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

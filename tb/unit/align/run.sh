#!/usr/bin/env bash
# ============================================================================
# run.sh -- beam alignment of both front ends (Icarus)
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/tb_unit_align
mkdir -p "$out"

total_passed=0
total_failed=0
for bench in tb_beam_align tb_align_loss; do
  rm -f "$out/$bench.log"
  if ! iverilog -g2012 -s "$bench" -o "$out/$bench.vvp" rtl/common/irc_pkg.sv rtl/align/*.sv rtl/mon/reset_copy.sv \
       "tb/unit/align/$bench.sv" > "$out/build_$bench.log" 2>&1; then
    tail -20 "$out/build_$bench.log"; echo "$bench: build failed"; total_failed=$((total_failed + 1)); continue
  fi
  vvp -n "$out/$bench.vvp" > "$out/$bench.log" 2>&1
  grep -E "^FAIL" "$out/$bench.log" | head -20
  grep -E "samples, .* seconds|seconds' status checked" "$out/$bench.log"
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$bench.log" | tail -1)
  if [ -z "$result" ]; then
    tail -5 "$out/$bench.log"; echo "$bench: no result line ($out/$bench.log)"; total_failed=$((total_failed + 1)); continue
  fi
  echo "$bench: $result"
  read -r passed _ failed _ <<< "${result//,/}"
  checks=$(grep -c "^ERROR" "$out/$bench.log")
  if [ "$checks" -gt 0 ]; then
    grep -m 5 "^ERROR" "$out/$bench.log"; echo "$bench: $checks RTL check messages"
    failed=$((failed + checks))
  fi
  [ "$passed" -gt 0 ] || total_failed=$((total_failed + 1))
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ] && [ "$total_passed" -gt 0 ]

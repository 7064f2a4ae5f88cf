#!/usr/bin/env bash
# ============================================================================
# planted.sh -- planted carry-chain faults for the lockstep test
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=build/tb_unit_lag/planted
mkdir -p "$work"

passed=0
failed=0

# plant NAME BRANCH PATTERN REPLACEMENT SIDE
# Plants the fault in a copy of carry_chain.sv, inside the named branch of
# the SYNTHESIS conditional, and expects the lag sums of SIDE alone to fail.
plant() {
  local name=$1 branch=$2 pattern=$3 replacement=$4 side=$5
  local copy=$work/carry_chain_$name.sv
  local other=netlist
  [ "$side" = netlist ] && other=rtl

  awk -v branch="$branch" -v pattern="$pattern" -v replacement="$replacement" '
    /^`ifdef SYNTHESIS/ { inside = 1 }
    /^`else/            { if (inside == 1) inside = 2 }
    /^`endif/           { inside = 0 }
    ((branch == "synthesis" && inside == 1) || (branch == "model" && inside == 2)) &&
      !done && index($0, pattern) {
      $0 = substr($0, 1, index($0, pattern) - 1) replacement substr($0, index($0, pattern) + length(pattern))
      done = 1
    }
    { print }
    END { exit !done }
  ' rtl/corr/carry_chain.sv > "$copy"
  if [ $? -ne 0 ]; then
    echo "FAIL $name: pattern not found in the $branch branch"
    failed=$(( failed + 1 ))
    return
  fi
  diff rtl/corr/carry_chain.sv "$copy" | sed -n 2,4p

  local log=$work/$name.log
  tb/unit/lag/run.sh --carry-chain "$copy" --out "$work/$name" > "$log" 2>&1
  local status=$?
  local side_failed other_failed
  side_failed=$(awk -v group="$side lag sums" '$0 ~ group "$" {print $3}' "$log")
  other_failed=$(awk -v group="$other lag sums" '$0 ~ group "$" {print $3}' "$log")
  echo "$name: exit $status, $side lag sums failed ${side_failed:-none}, $other lag sums failed ${other_failed:-none}"

  if [ $status -ne 0 ] && [ "${side_failed:-0}" -gt 0 ] && [ "${other_failed:-1}" -eq 0 ]; then
    passed=$(( passed + 1 ))
  else
    echo "FAIL $name: the fault was not caught on the $side side alone ($log)"
    failed=$(( failed + 1 ))
  fi
}

# ---------------------------------------------------------------- faults
plant carry_start synthesis "16'h00FF : 16'h0000" "16'h0000 : 16'h0000" netlist
plant carry_in    model     "first + second + SPAN'(CARRY_INS[segment])" 'first + second' rtl

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]

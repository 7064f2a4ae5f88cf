#!/usr/bin/env bash
# ============================================================================
# run.sh -- build and run the SRAM delay line unit tests
# ============================================================================
#
# tb/unit/sram/run.sh [--sim verilator|icarus] [--jobs N] [--faults] [NAME...]
#
# Without --faults, NAME is a test and every test of the set runs when none
# is given. With --faults, NAME is an entry of faults.txt, and every entry
# runs when none is given. Logs go to build/tb_unit_sram/SIM/. The last line
# is "N passed, M failed", and the exit status is non-zero on any failure.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
cells=${YOSYS_ECP5:-/usr/local/share/yosys/ecp5}

sim=verilator
faults=0
jobs=${TB_UNIT_JOBS:-4}
limit=${TB_UNIT_TIMEOUT:-1800}
names=()

while [ $# -gt 0 ]; do
  case $1 in
    --sim)    sim=$2; shift 2 ;;
    --jobs)   jobs=$2; shift 2 ;;
    --faults) faults=1; shift ;;
    -*)       echo "run.sh: unknown option $1" >&2; exit 2 ;;
    *)        names+=("$1"); shift ;;
  esac
done

case $sim in
  verilator) tools=(verilator) ;;
  icarus)    tools=(iverilog vvp) ;;
  *)         echo "run.sh: unknown simulator $sim" >&2; exit 2 ;;
esac
for tool in "${tools[@]}" python3 timeout; do
  command -v "$tool" > /dev/null || { echo "run.sh: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done
[ -d "$cells" ] || { echo "run.sh: no ECP5 cell library at $cells"; echo "0 passed, 1 failed"; exit 1; }

out=build/tb_unit_sram/$sim
mkdir -p "$out"
rm -f "$out"/*.verdict "$out"/faults/*.verdict "$out"/faults/clean_*.log

# ============================================================================
# Test set
# ============================================================================
all_tests=(
  sram_steady
  sram_window_step_down
  sram_window_jump
  sram_steer_restart
  sram_read_late_phase
  sram_read_bunching
  sram_window_step_in_group
  sram_step_in_group_0
  sram_step_in_group_1
  sram_step_in_group_2
  sram_step_in_group_3
  sram_double_step
  sram_double_step_0
  sram_double_step_1
  sram_double_step_2
  sram_double_step_3
  sram_late_response_lap
  sram_clock_hold_low
  sram_turnaround
  sram_reset_sram_mid_traffic
  sram_reset_corr_mid_traffic
  sram_reset_both
  sram_write_overflow
  sram_credit_stall
  sram_lost_response
  sram_clock_short_stop
  sram_nobl_forward
)

# ============================================================================
# Build and run
# ============================================================================
# build NAME RTL_DIR MODEL [PARAMETER=VALUE]; the unit and the SRAM model
# test share one object folder per NAME
build() {
  local name=$1 rtl_dir=$2 model=$3 parameter=${4:-}
  local obj=build/tb_unit_sram/obj/${sim}_$name
  local common=(tb/tb_pkg.sv tb/tb_delay.sv tb/ecp5/cells.v tb/ecp5/io_cells.v tb/ecp5/oddrx1f.v
                "$model" tb/sram_board.sv)
  local rtl=() file
  for file in "$rtl_dir"/sram_*.sv; do [ "$(basename "$file")" = sram_model.sv ] || rtl+=("$file"); done
  local unit=(rtl/common/irc_pkg.sv "${rtl[@]}" "${common[@]}"
              "$here/sram_unit_pkg.sv" "$here/sram_unit_check.sv" "$here/tb_sram_delay.sv")
  local nobl=("${common[@]}" "$here/tb_sram_nobl.sv")
  local top files log given
  mkdir -p "$obj"
  for top in tb_sram_delay tb_sram_nobl; do
    if [ $top = tb_sram_delay ]; then files=("${unit[@]}"); given=$parameter; else files=("${nobl[@]}"); given=; fi
    log=$obj/build_$top.log
    if [ "$sim" = verilator ]; then
      verilator --binary --timing --top-module $top --timescale 1ns/1ps -O3 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-ZERODLY \
        ${given:+-G$given} -I"$cells" --Mdir "$obj/$top" -o sim -j "${TB_UNIT_BUILD_JOBS:-2}" \
        "${files[@]}" > "$log" 2>&1 || { echo "run.sh: $name: $top build failed ($log)"; return 1; }
    else
      iverilog -g2012 -s $top -I"$cells" ${given:+-P$top.$given} -o "$obj/$top.vvp" \
        "${files[@]}" > "$log" 2>&1 || { echo "run.sh: $name: $top build failed ($log)"; return 1; }
    fi
  done
}

# run_test BUILD TEST LOG [PLUSARG...]; passes only on the testbench's own
# PASS line, so a crash, a time-out or a missing result is a failure
run_test() {
  local name=$1 test=$2 log=$3; shift 3
  local obj=build/tb_unit_sram/obj/${sim}_$name top=tb_sram_delay status
  [ "$test" = sram_nobl_forward ] && top=tb_sram_nobl
  if [ "$sim" = verilator ]; then
    timeout "$limit" "$obj/$top/sim" "+test=$test" "$@" > "$log" 2>&1
  else
    timeout "$limit" vvp -n "$obj/$top.vvp" "+test=$test" "$@" > "$log" 2>&1
  fi
  status=$?
  [ $status = 124 ] && echo "run.sh: time limit of $limit s reached" >> "$log"
  grep -q "^result PASS $test errors 0\$" "$log"
}

# at most $jobs background jobs
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
}

passed=0
failed=0
start=$(date +%s)

# ============================================================================
# Tests
# ============================================================================
if [ $faults = 0 ]; then
  [ ${#names[@]} -gt 0 ] || names=("${all_tests[@]}")
  if ! build clean rtl/sram tb/sram_model.sv; then
    echo "0 passed, ${#names[@]} failed"
    exit 1
  fi
  for test in "${names[@]}"; do
    throttle
    (
      begin=$(date +%s)
      if run_test clean "$test" "$out/$test.log"; then verdict=PASS; else verdict=FAIL; fi
      echo "$verdict $(( $(date +%s) - begin ))" > "$out/$test.verdict"
    ) &
  done
  wait
  for test in "${names[@]}"; do
    read -r verdict seconds < "$out/$test.verdict" 2>/dev/null || { verdict=FAIL; seconds=0; }
    printf '%-30s %s  %4d s\n' "$test" "$verdict" "$seconds"
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      grep -E "ERROR|FATAL|time limit" "$out/$test.log" | sed 's/^/    /' | head -8
    fi
  done
  echo "($sim, $(( $(date +%s) - start )) s, logs in $out)"
  echo "$passed passed, $failed failed"
  [ $failed = 0 ]
  exit
fi

# ============================================================================
# Planted faults
# ============================================================================
# Each entry is built from its own copy. A changed copy must pass. A fault
# is caught when its run fails and prints the expected pattern, which the
# run of its base, or of the unchanged unit, does not print.
mkdir -p "$out/faults"
table=$(python3 "$here/plant.py" list) || { echo "0 passed, 1 failed"; exit 1; }
[ ${#names[@]} -gt 0 ] || mapfile -t names < <(cut -f1 <<< "$table")

field() { awk -F'\t' -v n="$1" -v f="$2" '$1 == n { print $f }' <<< "$table"; }

build clean rtl/sram tb/sram_model.sv || { echo "0 passed, ${#names[@]} failed"; exit 1; }

for name in "${names[@]}"; do
  [ -n "$(field "$name" 1)" ] || { echo "run.sh: no entry $name in faults.txt"; exit 2; }
  throttle
  (
    copy=build/tb_unit_sram/faults/$name
    test=$(field "$name" 2)
    parameter=$(field "$name" 4); [ "$parameter" = - ] && parameter=
    plusargs=$(field "$name" 5);  [ "$plusargs" = - ] && plusargs=
    verdict=FAIL
    if python3 "$here/plant.py" make "$name" "$copy" > "$out/faults/$name.plant.log" 2>&1 \
       && build "fault_$name" "$copy" "$copy/sram_model.sv" "$parameter" > "$out/faults/$name.build.log" 2>&1; then
      # shellcheck disable=SC2086
      run_test "fault_$name" "$test" "$out/faults/$name.log" $plusargs && verdict=PASS
    else
      echo "run.sh: $name did not build" >> "$out/faults/$name.log"
    fi
    echo "$verdict" > "$out/faults/$name.verdict"
  ) &
done
wait

# baselines of the faults, from the base entry or the unchanged unit
declare -A started=()
for name in "${names[@]}"; do
  [ "$(field "$name" 3)" = pass ] && continue
  base=$(field "$name" 6)
  if [ "$base" != - ]; then
    [ -f "$out/faults/$base.verdict" ] || [ -n "${started[$base]:-}" ] && continue
    started[$base]=1
    throttle
    (
      copy=build/tb_unit_sram/faults/$base
      parameter=$(field "$base" 4); [ "$parameter" = - ] && parameter=
      plusargs=$(field "$base" 5);  [ "$plusargs" = - ] && plusargs=
      verdict=FAIL
      if python3 "$here/plant.py" make "$base" "$copy" > /dev/null 2>&1 \
         && build "fault_$base" "$copy" "$copy/sram_model.sv" "$parameter" > /dev/null 2>&1; then
        # shellcheck disable=SC2086
        run_test "fault_$base" "$(field "$base" 2)" "$out/faults/$base.log" $plusargs && verdict=PASS
      fi
      echo "$verdict" > "$out/faults/$base.verdict"
    ) &
  else
    test=$(field "$name" 2)
    [ -n "${started[clean_$test]:-}" ] && continue
    started[clean_$test]=1
    throttle
    ( run_test clean "$test" "$out/faults/clean_$test.log" ) &
  fi
done
wait

for name in "${names[@]}"; do
  test=$(field "$name" 2)
  expect=$(field "$name" 3)
  base=$(field "$name" 6)
  log=$out/faults/$name.log
  read -r verdict < "$out/faults/$name.verdict" 2>/dev/null || verdict=FAIL
  if [ "$expect" = pass ]; then
    if [ "$verdict" = PASS ]; then outcome="passed"; passed=$((passed + 1)); else outcome="FAILED"; failed=$((failed + 1)); fi
  else
    if [ "$base" != - ]; then reference=$out/faults/$base.log; else reference=$out/faults/clean_$test.log; fi
    message=$(grep -E -m1 "(ERROR|FATAL).*($expect)" "$log" 2>/dev/null | cut -c1-140)
    if [ "$verdict" = PASS ]; then
      outcome="MISSED (test passed)"; failed=$((failed + 1))
    elif [ ! -f "$reference" ]; then
      outcome="MISSED (no reference run)"; failed=$((failed + 1))
    elif [ -z "$message" ]; then
      outcome="MISSED (failed without '$expect')"; failed=$((failed + 1))
    elif grep -q -E "(ERROR|FATAL).*($expect)" "$reference"; then
      outcome="MISSED (the reference run prints '$expect' too)"; failed=$((failed + 1))
    else
      outcome="caught"; passed=$((passed + 1))
    fi
  fi
  printf '%-22s %-28s %s\n' "$name" "$test" "$outcome"
  [ "$outcome" = caught ] && echo "    $message"
done
echo "($sim, $(( $(date +%s) - start )) s, logs in $out/faults)"
echo "$passed passed, $failed failed"
[ $failed = 0 ]

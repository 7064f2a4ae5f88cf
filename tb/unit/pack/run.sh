#!/usr/bin/env bash
# ============================================================================
# run.sh -- register folding against the unfolded netlist
# ============================================================================
#
# tb/unit/pack/run.sh [--top pack_probe|pack_edges] [--script FILE]
#                     [--synth FILE] [--cycles N] [--seed HEX] [--out DIR]
#                     [--hold N] [--planted]
#
# FILE replaces scripts/pack_registers.py. --synth reuses a synthesized
# netlist of the same probe. --hold stops the inputs after N cycles.
# --planted also runs every fault of plant.py on a copy of the script and
# the held stimulus, each of which must fail exactly its listed parts.
# The last line is "N passed, M failed", summed over the fold check, the
# lockstep run and the planted faults.

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
cells=${YOSYS_ECP5:-/usr/local/share/yosys/ecp5}
here=tb/unit/pack

top=pack_probe
script=scripts/pack_registers.py
synth=
cycles=3000
seed=5eed0001
out=
hold=
planted=0

while [ $# -gt 0 ]; do
  case $1 in
    --top)     top=$2; shift 2 ;;
    --script)  script=$2; shift 2 ;;
    --synth)   synth=$2; shift 2 ;;
    --cycles)  cycles=$2; shift 2 ;;
    --seed)    seed=$2; shift 2 ;;
    --out)     out=$2; shift 2 ;;
    --hold)    hold=$2; shift 2 ;;
    --planted) planted=1; shift ;;
    *)         echo "run.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

out=${out:-build/tb_unit_pack/$top}
start=$(date +%s)
mkdir -p "$out"
rm -f "$out"/{packed.json,report.md,synth.v,packed.v,folds.log,sim.log,tb_pack_lockstep.sv,tb.vvp}

# The result line counts one extra failure when the run itself breaks.
abort() {
  echo "run.sh: $1" >&2
  echo "0 passed, 1 failed"
  exit 1
}

[ -f "$script" ] || abort "no script $script"
[ $planted = 0 ] || [ "$top" = pack_probe ] || abort "the planted faults are written for pack_probe"

# ---------------------------------------------------------------- synthesis
if [ -z "$synth" ]; then
  synth=$out/synth.json
  rm -f "$synth"
  yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS $here/pack_probe.sv $here/pack_edges.sv --top $top; \
    synth_ecp5 -nowidelut -top $top -json $synth" > /dev/null 2>&1 \
    || abort "synthesis failed ($out/synth.log)"
fi
[ -f "$synth" ] || abort "no netlist $synth"

# ---------------------------------------------------------------- folding
python3 "$script" "$synth" "$out/packed.json" "$out/report.md" > "$out/pack.log" 2>&1 \
  || abort "$script failed ($out/pack.log)"

yosys -q -l "$out/verilog.log" -p "read_json $synth; hierarchy -top $top; rename $top ${top}_synth; \
  write_verilog -noattr $out/synth.v; design -reset; \
  read_json $out/packed.json; hierarchy -top $top; rename $top ${top}_packed; \
  write_verilog -noattr $out/packed.v" > /dev/null 2>&1 \
  || abort "netlist export failed ($out/verilog.log)"

# ---------------------------------------------------------------- fold check
fold_status=0
python3 $here/check_folds.py "$top" "$synth" "$out/packed.json" "$out/report.md" > "$out/folds.log" 2>&1 \
  || fold_status=$?
grep -E '^FAIL' "$out/folds.log" || true
folds=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/folds.log" | tail -1 || true)
[ -n "$folds" ] || abort "no result line from check_folds.py ($out/folds.log)"

# ---------------------------------------------------------------- lockstep
python3 $here/lockstep.py "$synth" "$top" "$out/tb_pack_lockstep.sv" \
  || abort "testbench generation failed"
iverilog -g2012 -s tb_pack_lockstep -I"$cells" -o "$out/tb.vvp" \
  tb/ecp5/netlist_cells.v tb/ecp5/dp16kd.v tb/ecp5/mult18x18d.v \
  "$out/synth.v" "$out/packed.v" "$out/tb_pack_lockstep.sv" > "$out/build.log" 2>&1 \
  || abort "iverilog build failed ($out/build.log)"
sim_status=0
vvp -n "$out/tb.vvp" +seed="$seed" +cycles="$cycles" ${hold:++hold=$hold} > "$out/sim.log" 2>&1 || sim_status=$?
grep -E '^FAIL' "$out/sim.log" | head -20 || true
lockstep=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1 || true)
[ -n "$lockstep" ] || abort "no result line from the testbench, status $sim_status ($out/sim.log)"

read -r fold_passed _ fold_failed _ <<< "${folds//,/}"
read -r sim_passed _ sim_failed _ <<< "${lockstep//,/}"
# a part that exits with an error or checks nothing fails
if [ "$fold_status" -ne 0 ] || [ "$fold_passed" -eq 0 ]; then fold_failed=$(( fold_failed > 0 ? fold_failed : 1 )); fi
if [ "$sim_status" -ne 0 ] || [ "$sim_passed" -eq 0 ]; then sim_failed=$(( sim_failed > 0 ? sim_failed : 1 )); fi
echo "folds: $fold_passed passed, $fold_failed failed"
echo "lockstep: $sim_passed passed, $sim_failed failed"
passed=$(( fold_passed + sim_passed ))
failed=$(( fold_failed + sim_failed ))
echo "run.sh: $top, $(( $(date +%s) - start )) s"

# ---------------------------------------------------------------- planted faults
# Each fault runs on the netlist synthesized above, 1,000 cycles, two at a
# time.
if [ $planted = 1 ]; then
  run_fault() {
    local name=$1 expect=$2 work=$out/planted/$1
    local options=(--script "$work/pack_registers.py")
    mkdir -p "$work"
    if [ "$name" = stimulus_held ]; then
      options=(--hold 10)
    elif ! python3 $here/plant.py make "$name" "$work/pack_registers.py" > "$work/plant.log" 2>&1; then
      echo "FAIL $name: $(tail -1 "$work/plant.log")"
      return
    fi
    $here/run.sh --top "$top" --synth "$synth" --cycles 1000 --seed "$seed" --out "$work" "${options[@]}" \
      > "$work/run.log" 2>&1 || true
    local failing=""
    for part in folds lockstep; do
      # a part that did not run is never a catch
      line=$(grep -E "^$part: [0-9]+ passed, [0-9]+ failed$" "$work/run.log" || true)
      if [ -z "$line" ]; then
        failing="$failing $part(no result)"
      elif [ "$(awk '{print $4}' <<< "$line")" -ne 0 ]; then
        failing="$failing $part"
      fi
    done
    failing=${failing# }
    if [ "$name" = stimulus_held ] && ! grep -q "changed only" "$work/sim.log"; then
      failing="$failing, but not by the activity check"
    fi
    if [ "$failing" = "$expect" ]; then
      echo "PASS $name: fails $failing"
    else
      echo "FAIL $name: fails ${failing:-nothing}, expected $expect ($work/run.log)"
    fi
  }

  # The held stimulus runs the unchanged script, and only the activity
  # check of the lockstep run can fail on it.
  mapfile -t faults < <(python3 $here/plant.py list)
  [ ${#faults[@]} -gt 0 ] || abort "no planted faults listed"
  faults+=("stimulus_held lockstep")
  rm -rf "$out/planted"
  for index in "${!faults[@]}"; do
    read -r name expect <<< "${faults[$index]}"
    run_fault "$name" "$expect" > "$out/planted_$index.txt" &
    if (( index % 2 == 1 )); then wait; fi
  done
  wait
  for index in "${!faults[@]}"; do
    cat "$out/planted_$index.txt"
    if grep -q '^PASS' "$out/planted_$index.txt"; then
      passed=$(( passed + 1 ))
    else
      failed=$(( failed + 1 ))
    fi
  done
  rm -f "$out"/planted_*.txt
  echo "run.sh: planted faults done, $(( $(date +%s) - start )) s"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

#!/usr/bin/env bash
# ============================================================================
# run.sh -- snapshot unit against the model
# ============================================================================
#
# tb/unit/snap/run.sh [--sim verilator|icarus] [--plant] [--out DIR]
#
# --plant flips one bit of one expected word, and the run must then fail.
# The last line is "N passed, M failed", counted per word and per check.

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

sim=verilator
plant=
out=build/tb_unit_snap

while [ $# -gt 0 ]; do
  case $1 in
    --sim)   sim=$2; shift 2 ;;
    --plant) plant=--plant; shift ;;
    --out)   out=$2; shift 2 ;;
    *)       echo "run.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

start=$(date +%s)
mkdir -p "$out"
rm -f "$out/sim.log" "$out/expect.hex" "$out/stream.hex" "$out/commands.txt" "$out/resets.txt"

# The result line counts one extra failure when the run itself breaks.
abort() {
  echo "run.sh: $1" >&2
  echo "0 passed, 1 failed"
  exit 1
}

# ---------------------------------------------------------------- stimulus
python3 tb/unit/snap/gen_stimulus.py "$out" $plant || abort "stimulus generation failed"

# ---------------------------------------------------------------- build
sources=(rtl/common/irc_pkg.sv rtl/snap/snap_ram.sv rtl/snap/snapshot.sv tb/unit/snap/tb_snapshot.sv)
if [ "$sim" = verilator ]; then
  verilator --binary --timing --top-module tb_snapshot --timescale 1ns/1ps -O2 -j 2 \
    -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/obj" -o tb_snapshot \
    "${sources[@]}" > "$out/build.log" 2>&1 \
    || abort "verilator build failed ($out/build.log)"
  command=("$out/obj/tb_snapshot" "+folder=$out")
elif [ "$sim" = icarus ]; then
  iverilog -g2012 -s tb_snapshot -o "$out/tb_snapshot.vvp" "${sources[@]}" > "$out/build.log" 2>&1 \
    || abort "iverilog build failed ($out/build.log)"
  command=(vvp -n "$out/tb_snapshot.vvp" "+folder=$out")
else
  abort "unknown simulator $sim"
fi

# ---------------------------------------------------------------- run
status=0
"${command[@]}" > "$out/sim.log" 2>&1 || status=$?
grep -E '^FAIL|^  [0-9]' "$out/sim.log" | head -40 || true

result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1 || true)
[ -n "$result" ] || abort "no result line from the testbench, status $status ($out/sim.log)"
read -r passed _ failed _ <<< "${result//,/}"
echo "run.sh: $sim, $(( $(date +%s) - start )) s"

if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "run.sh: simulator exit status $status" >&2
  failed=1
fi
if [ "$passed" -eq 0 ]; then
  echo "run.sh: nothing was checked" >&2
  failed=$(( failed + 1 ))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

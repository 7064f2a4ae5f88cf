#!/usr/bin/env bash
# ============================================================================
# run.sh -- lag correlator RTL against its synthesized netlist
# ============================================================================
#
# tb/unit/lag/run.sh [--sim verilator|icarus] [--lags 128|140]
#                    [--carry-chain FILE] [--seed HEX] [--out DIR]
#
# FILE replaces rtl/corr/carry_chain.sv in both the synthesis and the RTL
# build. The last line is "N passed, M failed", counted per check.

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
cells=${YOSYS_ECP5:-/usr/local/share/yosys/ecp5}

sim=verilator
lags=128
carry=rtl/corr/carry_chain.sv
out=build/tb_unit_lag
seed=

while [ $# -gt 0 ]; do
  case $1 in
    --sim)         sim=$2; shift 2 ;;
    --lags)        lags=$2; shift 2 ;;
    --carry-chain) carry=$2; shift 2 ;;
    --seed)        seed=$2; shift 2 ;;
    --out)         out=$2; shift 2 ;;
    *)             echo "run.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

start=$(date +%s)
mkdir -p "$out"
rm -f "$out/sim.log" "$out/lag_correlator_netlist.v"

# The result line counts one extra failure when the run itself breaks.
abort() {
  echo "run.sh: $1" >&2
  echo "0 passed, 1 failed"
  exit 1
}

[ -f "$carry" ] || abort "no file $carry"
[ "$lags" = 128 ] || [ "$lags" = 140 ] || abort "lag count $lags is not 128 or 140"
sources=(rtl/common/irc_pkg.sv)
for file in rtl/corr/*.sv; do
  if [ "$file" = rtl/corr/carry_chain.sv ]; then sources+=("$carry"); else sources+=("$file"); fi
done

# ---------------------------------------------------------------- synthesis
yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS -G LAGS=$lags ${sources[*]} --top lag_correlator; \
  synth_ecp5 -nowidelut -top lag_correlator; rename lag_correlator lag_correlator_netlist; \
  write_verilog -noattr $out/lag_correlator_netlist.v" > /dev/null 2>&1 \
  || abort "synthesis failed ($out/synth.log)"

# Yosys maps the behavioural adders to CCU2C cells as well, so only the
# instance name shows that the synthesized branch was taken.
carry_cells=$(grep -c '^ *) .*\.u_ccu2c  *($' "$out/lag_correlator_netlist.v" || true)
[ "$carry_cells" -gt 0 ] || abort "netlist has no CCU2C cell of carry_chain.sv"
echo "run.sh: $lags lags, netlist with $carry_cells CCU2C cells of carry_chain.sv"

# ---------------------------------------------------------------- build
bench=(tb/unit/lag/tb_lag_lockstep.sv tb/ecp5/cells.v tb/ecp5/dp16kd.v "$out/lag_correlator_netlist.v")
if [ "$sim" = verilator ]; then
  verilator --binary --timing --top-module tb_lag_lockstep --timescale 1ns/1ps -O1 \
    -j "$(nproc)" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
    -GLAGS="$lags" -I"$cells" --Mdir "$out/obj" -o tb_lag_lockstep \
    "${sources[@]}" "${bench[@]}" > "$out/build.log" 2>&1 \
    || abort "verilator build failed ($out/build.log)"
  command=("$out/obj/tb_lag_lockstep")
elif [ "$sim" = icarus ]; then
  iverilog -g2012 -s tb_lag_lockstep -Ptb_lag_lockstep.LAGS="$lags" -I"$cells" \
    -o "$out/tb_lag_lockstep.vvp" \
    "${sources[@]}" "${bench[@]}" > "$out/build.log" 2>&1 \
    || abort "iverilog build failed ($out/build.log)"
  command=(vvp -n "$out/tb_lag_lockstep.vvp")
else
  abort "unknown simulator $sim"
fi

# ---------------------------------------------------------------- run
status=0
"${command[@]}" ${seed:++seed=$seed} > "$out/sim.log" 2>&1 || status=$?
grep -E '^FAIL|^  [a-z]' "$out/sim.log" | head -60 || true
grep -E '^ +[0-9]+ passed +[0-9]+ failed  ' "$out/sim.log" || true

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

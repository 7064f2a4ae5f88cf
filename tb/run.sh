#!/usr/bin/env bash
# ============================================================================
# run.sh -- build and run the top-level testbench
# ============================================================================
#
# tb/run.sh [--sim verilator|icarus] [--top rtl|standin] [--bug NAME]
#           [--coverage] [--threads N] [--jobs N] [--opt LEVEL] [--cxx-opt LEVEL] [--out DIR]
#           [--short US] [--netlist FILE] [--build-only | --no-build] CASE
# tb/run.sh selftest
#
# CASE is a folder or a name under tests/cases. The run passes only when the
# testbench finishes with no error and the comparison accepts every map. A
# short run stops US microseconds after the acquisition PPS, reads no maps
# and passes on the testbench's own checks alone. A netlist written by
# Yosys (module irc_top) replaces the RTL with --netlist. --build-only
# builds the Verilator model and needs no case; --no-build runs a case on
# the model that is already built, so parallel runs never share a build.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cells=${YOSYS_ECP5:-/usr/local/share/yosys/ecp5}

sim=verilator
top=rtl
bug=
coverage=0
threads=${TB_THREADS:-1}
jobs=${TB_BUILD_JOBS:-$(nproc)}
short=
netlist=
opt=${TB_OPT:--O3}
cxx_opt=${TB_CXX_OPT:-}
out=
case_arg=
build=1
run=1

while [ $# -gt 0 ]; do
  case $1 in
    --sim)      sim=$2; shift 2 ;;
    --top)      top=$2; shift 2 ;;
    --bug)      bug=$2; shift 2 ;;
    --coverage) coverage=1; shift ;;
    --threads)  threads=$2; shift 2 ;;
    --jobs)     jobs=$2; shift 2 ;;
    --opt)      opt=$2; shift 2 ;;
    --cxx-opt)  cxx_opt=$2; shift 2 ;;
    --out)      out=$2; shift 2 ;;
    --short)    short=$2; shift 2 ;;
    --netlist)  netlist=$2; top=netlist; shift 2 ;;
    --build-only) run=0; shift ;;
    --no-build) build=0; shift ;;
    selftest)   exec "$root/tb/selftest/selftest.sh" ;;
    -*)         echo "run.sh: unknown option $1" >&2; exit 2 ;;
    *)          case_arg=$1; shift ;;
  esac
done

[ $build = 1 ] || [ $run = 1 ] || { echo "run.sh: --build-only and --no-build exclude each other" >&2; exit 2; }

# ---------------------------------------------------------------- case
if [ $run = 1 ]; then
  [ -n "$case_arg" ] || { echo "run.sh: no case given" >&2; exit 2; }
  for candidate in "$case_arg" "tests/cases/$case_arg" "tb/$case_arg"; do
    if [ -d "$candidate" ]; then case_dir=$(cd "$candidate" && pwd); break; fi
  done
  [ -n "${case_dir:-}" ] || { echo "run.sh: no case folder for $case_arg" >&2; exit 1; }
  name=$(basename "$case_dir")

  # Directed cases keep only case.json under tb/, and are expanded under build/.
  if [ "${case_dir#$root/tb/}" != "$case_dir" ]; then
    stage=$root/build/tb/cases/$name
    mkdir -p "$stage"
    for file in case.json timed.hex; do
      [ -f "$case_dir/$file" ] && ! cmp -s "$case_dir/$file" "$stage/$file" && cp -p "$case_dir/$file" "$stage/$file"
    done
    case_dir=$stage
  fi

  # RTL cases are expanded by the generator whenever case.json is newer.
  if [ -f "$case_dir/case.json" ]; then
    if [ ! -f "$case_dir/direct.hex" ] || [ "$case_dir/case.json" -nt "$case_dir/direct.hex" ]; then
      [ -f model/gen_case.py ] || { echo "run.sh: model/gen_case.py missing" >&2; exit 1; }
      python3 model/gen_case.py "$case_dir"
    fi
  fi
  for file in plusargs.txt direct.hex reflected.hex host.hex; do
    [ -f "$case_dir/$file" ] || { echo "run.sh: $case_dir/$file missing" >&2; exit 1; }
  done
fi

# ---------------------------------------------------------------- sources
tb_files=(tb/tb_pkg.sv tb/tb_delay.sv tb/fe_model.sv tb/pps_source.sv tb/ref_source.sv
          tb/qspi_host.sv tb/sram_model.sv tb/sram_board.sv tb/tb_top.sv
          tb/ecp5/cells.v tb/ecp5/ehxplll.sv tb/ecp5/oscg.sv tb/ecp5/oddrx1f.v
          tb/ecp5/io_cells.v tb/ecp5/dp16kd.v tb/ecp5/mult18x18d.v)
defines=()
if [ "$top" = standin ]; then
  dut_files=(tb/standin/irc_top.sv)
elif [ "$top" = netlist ]; then
  [ -f "$netlist" ] || { echo "run.sh: no netlist $netlist" >&2; exit 1; }
  dut_files=("$netlist")
  defines+=(-DTB_NETLIST)
  tb_files=("${tb_files[@]/tb\/ecp5\/cells.v/tb/ecp5/netlist_cells.v}")
elif [ -n "${RTL_FILES:-}" ]; then
  read -r -a dut_files <<< "$RTL_FILES"
else
  mapfile -t dut_files < <(echo rtl/common/irc_pkg.sv; find rtl -name '*.sv' ! -path rtl/common/irc_pkg.sv ! -path '*/ooc/*' | sort)
  [ ${#dut_files[@]} -gt 1 ] || { echo "run.sh: no RTL under rtl/" >&2; exit 1; }
fi

tag=${sim}_${top}
if [ -n "$bug" ]; then defines+=("-DSTANDIN_BUG_$bug"); tag=${tag}_${bug,,}; fi
[ $coverage = 1 ] && tag=${tag}_cov
[ "$threads" = 1 ] || tag=${tag}_t$threads
[ -z "$cxx_opt" ] || tag=${tag}_cxx${cxx_opt#-}
obj=build/tb/obj/$tag
if [ $run = 0 ]; then
  out=${out:-$obj}
elif [ -z "$out" ]; then
  out=build/tb/$name
  [ "$sim" = icarus ] && out=$out/icarus
fi
# A netlist is built in its output folder, because two netlists run at the
# same time must not share one object folder.
[ "$top" = netlist ] && obj=$out/obj_$tag
mkdir -p "$obj" "$out"
rm -f "$out"/map_t*_tag*.hex "$out"/tb_summary.txt "$out"/markers_*.txt "$out"/coverage.*

# ---------------------------------------------------------------- build
log=$out/build_$sim.log
if [ $build = 0 ]; then
  model=$obj/tb_top
  [ "$sim" = icarus ] && model=$obj/tb_top.vvp
  [ -f "$model" ] || { echo "run.sh: no model $model, build it with --build-only" >&2; exit 1; }
  echo "run.sh: running the model built in $obj" > "$log"
fi
# One build at a time in an object folder, whoever starts it.
exec 9> "$obj.lock"
flock 9
if [ "$sim" = verilator ]; then
  extra=()
  if [ $coverage = 1 ]; then
    # Counters on the RTL alone, because those on the testbench and the
    # primitive models slow every run and never enter the figure.
    printf '`verilator_config\ncoverage_off -file "tb/*"\n' > "$obj/coverage.vlt"
    extra+=(--coverage-line "$obj/coverage.vlt")
  fi
  if [ $build = 1 ]; then
    verilator --cc --exe --main --timing --top-module tb_top --timescale 1ns/1ps "$opt" \
      --threads "$threads" -j "$jobs" --output-split 20000 --output-split-cfuncs 2000 --output-groups 0 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
      -I"$cells" --Mdir "$obj" -o tb_top "${extra[@]}" "${defines[@]}" \
      "${tb_files[@]}" "${dut_files[@]}" > "$log" 2>&1 \
      || { tail -30 "$log"; echo "run.sh: verilator failed ($log)" >&2; exit 1; }

    # The testbench's main process is one coroutine of about 100,000 lines,
    # which no output split divides and which g++ -Os took 1,609 s to
    # compile. Every file holding such a coroutine is built as a slow-path
    # file, without optimization, and the rest at -O2 (or --cxx-opt) for speed.
    {
      echo "include Vtb_top.mk"
      echo "OPT_FAST = ${cxx_opt:--O2}"
      for source in "$obj"/Vtb_top*.cpp; do
        if awk '/^VlCoroutine .*\{$/ {start = NR} /^}$/ && start {if (NR - start > 20000) long = 1; start = 0}
                END {exit !long}' "$source"; then
          object=$(basename "${source%.cpp}").o
          echo "$object: OPT_FAST = \$(OPT_SLOW)"
          echo "$object: VK_PCH_I_FAST = \$(VK_PCH_I_SLOW)"
          echo "$object: \$(VK_PCH_H).slow.gch"
        fi
      done
    } > "$obj/build.mk"
    make -C "$obj" -f build.mk -j "$jobs" >> "$log" 2>&1 \
      || { tail -30 "$log"; echo "run.sh: C++ build failed ($log)" >&2; exit 1; }
  fi
  command=("$obj/tb_top")
  [ $coverage = 1 ] && command+=("+verilator+coverage+file+$out/coverage.dat")
elif [ "$sim" = icarus ]; then
  [ $build = 0 ] || iverilog -g2012 -s tb_top -I"$cells" -o "$obj/tb_top.vvp" "${defines[@]}" \
    "${tb_files[@]}" "${dut_files[@]}" > "$log" 2>&1 \
    || { tail -30 "$log"; echo "run.sh: iverilog build failed ($log)" >&2; exit 1; }
  command=(vvp -n "$obj/tb_top.vvp")
else
  echo "run.sh: unknown simulator $sim" >&2; exit 2
fi

flock -u 9
if [ $run = 0 ]; then
  echo "run.sh: built $obj"
  exit 0
fi

# ---------------------------------------------------------------- run
mapfile -t plusargs < <(grep -v '^[[:space:]]*#' "$case_dir/plusargs.txt" | tr -s ' \t' '\n' | grep -v '^$')
start=$(date +%s.%N)
status=0
"${command[@]}" "+case_dir=$case_dir" "+out_dir=$out" "${plusargs[@]}" ${short:++short_us=$short} ${TB_PLUSARGS:-} \
  > "$out/sim_$sim.log" 2>&1 || status=$?
finish=$(date +%s.%N)
grep -E "ERROR|FATAL|done:" "$out/sim_$sim.log" | head -40 || true

verdict=PASS
if [ $status -ne 0 ]; then echo "run.sh: simulator exit status $status"; verdict=FAIL; fi
if ! grep -q "^result PASS" "$out/tb_summary.txt" 2>/dev/null; then
  echo "run.sh: testbench did not finish cleanly (see $out/sim_$sim.log)"; verdict=FAIL
fi

# speed in corr_clk cycles per second of wall time
cycles=$(awk '/^corr_cycles/ {print $2}' "$out/tb_summary.txt" 2>/dev/null || true)
if [ -n "$cycles" ]; then
  awk -v c="$cycles" -v a="$start" -v b="$finish" 'BEGIN {
    printf "speed: %d corr_clk cycles in %.1f s, %.0f cycles/s\n", c, b - a, c / (b - a) }' | tee "$out/speed_$sim.txt"
fi

# ---------------------------------------------------------------- comparison
if [ -n "$short" ]; then
  echo "run.sh: short run, maps not compared"
elif [ "$top" = standin ]; then
  python3 tb/selftest/check_standin.py "$case_dir" "$out" || verdict=FAIL
else
  compare=${COMPARE:-model/compare.py}
  if [ -f "$compare" ]; then
    python3 "$compare" ${COMPARE_WORKERS:+--workers "$COMPARE_WORKERS"} "$case_dir" "$out" || verdict=FAIL
  else
    echo "run.sh: $compare missing, maps not compared"; verdict=FAIL
  fi
fi

if [ $coverage = 1 ] && [ -f "$out/coverage.dat" ]; then
  verilator_coverage --write-info "$out/coverage.info" "$out/coverage.dat" > /dev/null
  python3 tb/coverage_summary.py "$out/coverage.info" "${dut_files[@]}" | tee "$out/coverage.txt"
fi

echo "run.sh: $name $sim $top${bug:+ bug $bug}: $verdict"
[ $verdict = PASS ]

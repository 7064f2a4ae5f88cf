#!/usr/bin/env bash
# ============================================================================
# run.sh -- SAT induction of the held copy's count source (outside CI)
# ============================================================================
# Proves formal/sat/source_step.sv, then runs the same proof on a copy whose
# bound by difference is five, which must fail. Exits non-zero unless the
# proof holds and the bad copy fails.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/formal_sat
mkdir -p "$out"

prove() {
  yosys -l "$2" -p "read_slang $1 --top source_step; proc; flatten; opt_clean; \
    sat -tempinduct -prove ok 1 -verify source_step" > /dev/null 2>&1
}

prove formal/sat/source_step.sv "$out/good.log"
good=$?
grep -q "Induction step proven: SUCCESS" "$out/good.log" || good=1

sed "s/step < 32'd4/step < 32'd5/" formal/sat/source_step.sv > "$out/bad.sv"
grep -q "step < 32'd5" "$out/bad.sv" || { echo "source_step: the bad copy was not made"; exit 1; }
prove "$out/bad.sv" "$out/bad.log"
bad=$?

[ $good = 0 ] && echo "source_step: proven by induction" || echo "source_step: NOT proven ($out/good.log)"
[ $bad != 0 ] && echo "source_step: the copy with bound five fails" || echo "source_step: the bad copy passed ($out/bad.log)"
[ $good = 0 ] && [ $bad != 0 ]

#!/usr/bin/env bash
# ============================================================================
# top_check.sh -- snapshot unit bound to the real alignment, smoke case
# ============================================================================
#
# tb/unit/snap/top_check.sh [CAPTURES]
#
# CAPTURES is a list TAG:OFFSET,... (default 2:0,3:63000). The last line is
# "N passed, M failed", one check per capture.

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

captures=${1:-2:0,3:63000}
count=$(tr ',' '\n' <<< "$captures" | grep -c .)
out=build/tb_unit_snap_top
rm -f "$out"/snapshot_*.hex "$out"/snapshot_*.txt

rtl=$(echo rtl/common/irc_pkg.sv; find rtl -name '*.sv' ! -path rtl/common/irc_pkg.sv ! -path '*/ooc/*' | sort)
RTL_FILES="$(echo $rtl) tb/unit/snap/snap_probe.sv" TB_PLUSARGS="+snap_captures=$captures" \
  OMP_NUM_THREADS=2 tb/run.sh --out "$out" smoke || echo "top_check.sh: top-level run failed"
python3 tb/unit/snap/compare_top.py tests/cases/smoke "$out" "$count"

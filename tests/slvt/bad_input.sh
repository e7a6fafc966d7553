#!/usr/bin/env bash
# ============================================================================
# bad_input.sh
# The SLVT check must fail on an all-SLVT database
# ============================================================================
set -euo pipefail

source_db=${1:?usage: bad_input.sh SOURCE_DB WORK_DIR}
work=${2:?usage: bad_input.sh SOURCE_DB WORK_DIR}
mkdir -p "$work"

env SLVT_SOURCE_DB="$source_db" SLVT_BAD_DB="$work/all_slvt.odb" \
  openroad -no_init -no_splash -exit tests/slvt/swap_to_slvt.tcl

if env SLVT_CHECK_DB="$work/all_slvt.odb" SLVT_CHECK_LABEL=bad \
     openroad -no_init -no_splash -exit scripts/check_slvt.tcl; then
  echo "FAIL the SLVT check passed an all-SLVT database"
  exit 1
fi
echo "PASS the SLVT check failed on the all-SLVT database"

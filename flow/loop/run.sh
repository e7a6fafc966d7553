#!/bin/sh
# ============================================================================
# run.sh
# Pointer loop synthesized alone, timed at SS
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
export WORK=$root/build/loop
export TMPDIR=/tmp
export TOP=loop_harness
export SOURCES="$root/rtl/tmu_pkg.sv $root/rtl/tmu_clock_gate.sv $root/rtl/tmu_bit_pointer.sv $root/flow/loop/loop_harness.sv"
export NETLIST=$WORK/loop_harness.v
mkdir -p "$WORK"
cd "$root/flow/loop"
yosys -q -c synth.tcl > "$WORK/synth.log" 2>&1
openroad -no_init -exit -threads 4 repair.tcl > "$WORK/timing.log" 2>&1
grep -E "cells$" "$WORK/loop_harness.stat.txt"
grep -E "^worst slack|^tns" "$WORK/timing.log"

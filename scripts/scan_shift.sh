#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan chain trace and shift simulation of both levels
# ============================================================================
set -euo pipefail

usage() {
  echo "usage: $0 [--slice-odb FILE] [--top-odb FILE] [--levels slice|top|all]"
  echo "          [--slice-netlist FILE] [--out DIR]"
  exit 2
}

fail() {
  echo "scan_shift: FAIL: $*" >&2
  exit 1
}

project_root=$(cd "$(dirname "$0")/.." && pwd)
cd "$project_root"

slice_odb=build/tmu_slice/final.odb
top_odb=build/ketou_tmu/final.odb
levels=all
slice_netlist=""
out_dir=build/scan_shift
threads=${NUM_CORES:-4}

while [ $# -gt 0 ]; do
  case $1 in
    --slice-odb)     slice_odb=$2; shift 2 ;;
    --top-odb)       top_odb=$2; shift 2 ;;
    --levels)        levels=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --out)           out_dir=$2; shift 2 ;;
    *)               usage ;;
  esac
done
case $levels in
  slice|top|all) ;;
  *) usage ;;
esac

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in openroad yosys verilator make c++; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -d "$kit_lib" ] || fail "no kit Liberty folder $kit_lib"

[ -f "$slice_odb" ] || fail "no slice database $slice_odb"
if [ "$levels" != slice ]; then
  [ -f "$top_odb" ] || fail "no top database $top_odb"
fi
if [ -n "$slice_netlist" ]; then
  [ -f "$slice_netlist" ] || fail "no slice netlist $slice_netlist"
  slice_netlist=$(realpath -s "$slice_netlist")
fi

bench_dir=$project_root/tests/scan_shift
for file in scan_shift_driver.sv scan_shift_slice_tb.sv scan_shift_top_tb.sv scan_icg.sv \
            fakeram7_256x32.sv fakeregfile_64x64.sv thermal_sensor.sv; do
  [ -f "$bench_dir/$file" ] || fail "no bench file tests/scan_shift/$file"
done

mkdir -p "$out_dir"
out_dir=$(realpath -s "$out_dir")
export TMPDIR=/tmp

# ----------------------------------------------------------------------------
# Chain trace and netlists
# ----------------------------------------------------------------------------

trace_level() {
  local level=$1 name=$2 odb=$3
  mkdir -p "$out_dir/$name"
  rm -f "$out_dir/$name/chains.txt" "$out_dir/$name/netlist.v"
  echo "scan_shift: tracing $name in $odb"
  if ! env SCAN_LEVEL="$level" SCAN_ODB="$(realpath -s "$odb")" SCAN_OUT="$out_dir/$name" \
         SCAN_SLICE_TABLE="$out_dir/tmu_slice/chains.txt" \
         openroad -no_init -no_splash -exit -threads "$threads" \
         -log "$out_dir/$name/trace.log" scripts/scan_chains.tcl > /dev/null 2>&1; then
    grep -E 'ERROR|Error' "$out_dir/$name/trace.log" | head -20 >&2 || true
    fail "$name chain trace, log $out_dir/$name/trace.log"
  fi
  grep -q '^scan_chains: PASS' "$out_dir/$name/trace.log" || fail "$name chain trace did not finish"
  [ -s "$out_dir/$name/chains.txt" ] || fail "$name chain table missing"
  [ -s "$out_dir/$name/netlist.v" ] || fail "$name netlist missing"
  grep -E "^scan_chains: (chain|WARNING)" "$out_dir/$name/trace.log" || fail "$name trace lists no chains"
}

trace_level slice tmu_slice "$slice_odb"
if [ "$levels" != slice ]; then
  trace_level top ketou_tmu "$top_odb"
fi

if [ -z "$slice_netlist" ]; then
  slice_netlist=$out_dir/tmu_slice/netlist.v
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Functions come from the typical Liberty of each flavor. read_liberty leaves
# out the ICG cells, whose statetable it cannot read, so each ICG master in
# the netlists gets a wrapper around the clock gate model.
cell_dir=$out_dir/cells
mkdir -p "$cell_dir"
liberty_commands=""
for vt in LVT RVT SLVT; do
  for file in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
              OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
              SEQ_${vt}_TT_nldm_220123.lib; do
    [ -f "$kit_lib/asap7sc7p5t_$file" ] || fail "no kit Liberty asap7sc7p5t_$file"
    liberty_commands+="read_liberty -ignore_miss_func $kit_lib/asap7sc7p5t_$file; "
  done
done
yosys -q -l "$cell_dir/yosys.log" -p "$liberty_commands write_verilog -noattr $cell_dir/cells.v" \
  > /dev/null || fail "cell models from Liberty, log $cell_dir/yosys.log"

netlists=("$slice_netlist")
if [ "$levels" != slice ]; then
  netlists+=("$out_dir/ketou_tmu/netlist.v")
fi
: > "$cell_dir/icg.v"
for master in $(grep -ohE '^\s*ICG[A-Za-z0-9_]+' "${netlists[@]}" | sort -u); do
  cat >> "$cell_dir/icg.v" <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  scan_icg u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
EOF
done

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

simulate() {
  local name=$1 bench=$2
  shift 2
  local sim_dir=$out_dir/$name/sim
  rm -rf "$sim_dir"
  mkdir -p "$sim_dir"
  echo "scan_shift: building $bench"
  local start=$SECONDS
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
         -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING \
         --top-module "$bench" -Mdir "$sim_dir/obj" -o "$bench" \
         "$bench_dir/scan_shift_driver.sv" "$bench_dir/$bench.sv" \
         "$bench_dir/scan_icg.sv" "$cell_dir/icg.v" "$cell_dir/cells.v" \
         "$bench_dir/fakeram7_256x32.sv" "$bench_dir/fakeregfile_64x64.sv" \
         "$bench_dir/thermal_sensor.sv" "$@" > "$sim_dir/build.log" 2>&1; then
    grep -E '%Error' "$sim_dir/build.log" | head -20 >&2 || true
    fail "$name simulation build, log $sim_dir/build.log"
  fi
  echo "scan_shift: $name built in $((SECONDS - start)) s"

  start=$SECONDS
  local status=0
  timeout 1800 "$sim_dir/obj/$bench" +chains="$out_dir/$name/chains.txt" \
    > "$sim_dir/run.log" 2>&1 || status=$?
  grep '^scan_shift:' "$sim_dir/run.log" || true
  [ "$status" -eq 0 ] || fail "$name shift simulation (exit $status), log $sim_dir/run.log"
  grep -q '^scan_shift: PASS' "$sim_dir/run.log" || fail "$name shift simulation gave no result"
  echo "scan_shift: $name simulated in $((SECONDS - start)) s"
}

if [ "$levels" != top ]; then
  simulate tmu_slice scan_shift_slice_tb "$slice_netlist"
fi
if [ "$levels" != slice ]; then
  simulate ketou_tmu scan_shift_top_tb "$out_dir/ketou_tmu/netlist.v" "$slice_netlist"
fi

echo "scan_shift: PASS ($levels)"

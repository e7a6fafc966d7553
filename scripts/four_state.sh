#!/usr/bin/env bash
# ============================================================================
# four_state.sh
# Four-state reset check of ketou_tmu in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

RTL_DIR="${RTL_DIR:-rtl}"
BUILD_DIR="${BUILD_DIR:-build/four_state}"
BENCH=tests/four_state/ketou_tmu_xcheck_tb.sv

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found on PATH"
done

# Every module in the RTL folder, package first. The sensor stub is replaced
# by its behavioural model, whose package lives with the main bench.
[ -f "$RTL_DIR/tmu_pkg.sv" ] || fail "missing source $RTL_DIR/tmu_pkg.sv"
rtl_files=("$RTL_DIR/tmu_pkg.sv")
for file in "$RTL_DIR"/*.sv; do
  case "$(basename "$file")" in
    tmu_pkg.sv | thermal_sensor.sv) ;;
    *) rtl_files+=("$file") ;;
  esac
done
[ -f "$RTL_DIR/ketou_tmu.sv" ] || fail "missing source $RTL_DIR/ketou_tmu.sv"

sources=(
  tb/thermal_sensor_env.sv
  "${rtl_files[@]}"
  views/fakeram7_256x32_model.sv
  views/fakeregfile_64x64_model.sv
  views/thermal_sensor_model.sv
  "$BENCH"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

mkdir -p "$BUILD_DIR"

# ----------------------------------------------------------------------------
# Clock-gate cell model
# ----------------------------------------------------------------------------

# The kit ships no Verilog model of the LVT clock gate, so one is written here
# from its Liberty function: a latch open while CLK is low on ENA | SE, ANDed
# with CLK. An unknown enable passes no edge, because a 0 to X transition
# would count as a rising edge and reset every register behind a gate whose
# enable is still unknown in reset. An enable that turns unknown after it has
# been known at an edge is reported as an error.
icg_model="$BUILD_DIR/ICGx2_ASAP7_75t_L.sv"
cat >"$icg_model" <<'EOF'
// ============================================================================
// ICGx2_ASAP7_75t_L.sv
// Clock-gate cell model written by four_state.sh
// ============================================================================

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;
  bit   enable_known = 1'b0;

  always @(CLK or ENA or SE) begin
    if (CLK == 1'b0) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & (enable_latch === 1'b1);

  always @(posedge CLK) begin
    if (!$isunknown(enable_latch)) begin
      enable_known <= 1'b1;
    end else if (enable_known) begin
      $error("clock-gate enable unknown after it was known");
    end
  end

endmodule
EOF

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

compile_log="$BUILD_DIR/compile.log"
if ! iverilog -g2012 -o "$BUILD_DIR/xcheck.vvp" -s ketou_tmu_xcheck_tb \
    "${sources[@]}" "$icg_model" \
    >"$compile_log" 2>&1; then
  grep -v "sorry: constant selects" "$compile_log" | head -n 30
  fail "iverilog could not compile the design (log in $compile_log)"
fi

# ----------------------------------------------------------------------------
# Starts
# ----------------------------------------------------------------------------

# together: both resets released at 40 ns. core_first and apb_first release
# one reset 400 ns before the other.
starts=(together core_first apb_first)
failures=()

# A failed RTL assertion or a simulator error counts even when the bench
# itself ends with a pass.
for start in "${starts[@]}"; do
  log="$BUILD_DIR/$start.log"
  status=0
  timeout 300 vvp -n "$BUILD_DIR/xcheck.vvp" "+start=$start" >"$log" 2>&1 || status=$?
  last=$(tail -n 1 "$log")
  errors=$(grep -c -E '^(ERROR|VVP ERROR|FATAL|Error)' "$log" || true)

  if [ "$status" -eq 0 ] && [ "$last" = "FOUR-STATE PASS" ] && [ "$errors" -eq 0 ]; then
    printf '%-5s %-11s %s\n' PASS "$start" "$log"
    continue
  fi

  printf '%-5s %-11s %s\n' FAIL "$start" "$log"
  grep -m 5 -A 1 -E '^(ERROR|VVP ERROR|FATAL|Error)' "$log" || true
  if [ "$status" -eq 124 ]; then
    failures+=("$start: timed out")
  elif [[ "$last" == "FOUR-STATE FAIL: "* ]]; then
    failures+=("${last#FOUR-STATE FAIL: }")
  elif [ "$errors" -gt 0 ]; then
    first=$(grep -m 1 -A 1 -E '^(ERROR|VVP ERROR|FATAL|Error)' "$log" | tr -s ' \n' ' ')
    failures+=("$start: $errors simulator errors or failed assertions, first: ${first% }")
  else
    failures+=("$start: ended without a verdict (exit $status)")
  fi
done

[ "${#failures[@]}" -eq 0 ] || fail "$(printf '%s; ' "${failures[@]}" | sed 's/; $//')"
echo "FOUR-STATE PASS"

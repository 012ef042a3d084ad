#!/usr/bin/env bash
# ============================================================================
# doc_cycles.sh
# Stated cycles of the launcher checked in simulation
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=build/doc_cycles
mkdir -p "$build/cells"

# ICG model for the RTL's clock_gate; the latch opens while CLK is low
cat > "$build/cells/ICGx1_ASAP7_75t_L.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# Build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --top-module doc_cycles_tb --Mdir "$build/obj" -o doc_cycles -Irtl \
      "$build/cells/ICGx1_ASAP7_75t_L.sv" tb/models/*.sv rtl/*.sv tests/doc_cycles_tb.sv \
      > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run
"$build/obj/doc_cycles" > "$build/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|ERROR)' "$build/run.log"

passed=$(grep -c '^PASS' "$build/run.log")
if [ "$status" -eq 0 ] && [ "$passed" -eq 9 ] && ! grep -q -E '^(FAIL|ERROR)|%Error' "$build/run.log"; then
  echo "DOC CYCLES PASS"
else
  echo "DOC CYCLES FAIL, see $build/run.log"
  exit 1
fi

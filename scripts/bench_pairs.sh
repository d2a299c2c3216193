#!/usr/bin/env bash
# Bench runs at other values of PAIRS
set -euo pipefail
cd "$(dirname "$0")/.."

PAIRS_LIST=${PAIRS_LIST:-"25 32"}
TESTS=${TESTS:-"throughput classes"}
SRAM_VERILOG=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
failed=0

for pairs in $PAIRS_LIST; do
  # Build the bench with the RTL at this size
  work=build/bench_pairs/$pairs
  mkdir -p "$work"
  echo "bench-pairs: building PAIRS $pairs"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    +define+LDPC_PAIRS=$pairs -j 4 --Mdir "$work/obj" --top-module ldpc_dec_tb -o bench \
    "$SRAM_VERILOG/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$SRAM_VERILOG/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$SRAM_VERILOG/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$SRAM_VERILOG/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tb/models/sg13g2_slgcp_1.sv $RTL_FILES tb/ldpc_dec_tb.sv > "$work/build.log" 2>&1 \
    || { echo "bench-pairs: FAIL, PAIRS $pairs does not build (see $work/build.log)"; failed=1; continue; }

  # Run each test and read its verdict and figures
  for test in $TESTS; do
    log=$work/$test.log
    "$work/obj/bench" +test=$test +period_ns=6.6667 > "$log" 2>&1 || true
    figures=$(grep -h "^FIGURE" "$log" | tr '\n' ' ')
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
      echo "bench-pairs: PAIRS $pairs +test=$test PASS $figures"
    else
      echo "bench-pairs: PAIRS $pairs +test=$test FAIL (see $log)"
      failed=1
    fi
  done
done

[ "$failed" -eq 0 ] && echo "bench-pairs: PASS" || { echo "bench-pairs: FAIL"; exit 1; }

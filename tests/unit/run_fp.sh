#!/bin/sh
# Builds and runs the FP32 unit bench under Verilator, from the repository root
set -e

build=build/unit_fp
mkdir -p "$build"

if ! verilator --binary --timing -j 4 --top-module fp_tb --Mdir "$build" -o fp_tb \
    rtl/cps_fp_pkg.sv rtl/cps_fbooth.sv rtl/cps_fcsa.sv rtl/cps_fmul.sv rtl/cps_fadd_align.sv rtl/cps_fadd_sum.sv \
    rtl/cps_fadd_round.sv rtl/cps_fadd.sv rtl/cps_frcp.sv rtl/cps_plane_eval.sv \
    tests/unit/fp_tb.sv > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  exit 1
fi

"$build/fp_tb" +verilator+quiet | tee "$build/fp_tb.log"
tail -n 1 "$build/fp_tb.log" | grep -q ' 0 failed$'

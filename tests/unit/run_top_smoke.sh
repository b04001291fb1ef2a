#!/usr/bin/env bash
# Builds and runs the top-level bring-up bench in Verilator
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/top/smoke
mkdir -p "$build"

top_files=(
  rtl/cps_pkg.sv rtl/cps_top_pkg.sv
  rtl/cps_sync.sv rtl/cps_reset_sync.sv rtl/cps_reset_stages.sv
  rtl/cps_sram_256x128.sv rtl/cps_sram_64x256.sv
  rtl/cps_ingress.sv rtl/cps_primitive_buffer.sv rtl/cps_sample_tables.sv
  rtl/cps_command.sv rtl/cps_apb_target.sv rtl/cps_feeder.sv
  rtl/cps_result_or.sv rtl/cps_collector.sv rtl/cps_top.sv
)

# The tile's files as its design description lists them, else the stand-in kept beside the build.
# TILE_FILES overrides the choice.
if [ -n "${TILE_FILES:-}" ]; then
  read -r -a tile_files <<< "$TILE_FILES"
elif [ -f rtl/cps_tile.sv ] && [ -f designs/cps_tile.json ]; then
  tile_files=($(python3 -c '
import json
files = json.load(open("designs/cps_tile.json"))["files"]
print(" ".join(name for name in files if name != "rtl/cps_pkg.sv"))
') tb/cells/*.v)
elif [ -f build/top/cps_tile_stub.sv ]; then
  tile_files=(build/top/cps_tile_stub.sv)
else
  echo "run_top_smoke: neither the tile nor build/top/cps_tile_stub.sv exists" >&2
  exit 1
fi

verilator --binary --timing -j "$(nproc)" -Wno-TIMESCALEMOD \
  --top-module top_smoke_tb -Mdir "$build/obj" -o top_smoke \
  "${top_files[@]}" "${tile_files[@]}" tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv \
  tests/unit/top_smoke_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/top_smoke" | tee "$build/run.log"

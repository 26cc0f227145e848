#!/bin/sh
# Top unit bench with test models of the partitions
# Usage: tests/unit/top/run.sh [build directory] [seed]
set -e
out=${1:-build/unit/top}
seed=${2:-1}
mkdir -p "$out"

echo "run.sh: building in $out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps --x-initial unique --x-assign unique \
  --top-module top_tb -Mdir "$out/obj" \
  tests/unit/top/top_tb_pkg.sv \
  tests/unit/top/gather_test_model.sv \
  tests/unit/top/tile_test_model.sv \
  rtl/common/gre_sync.sv \
  rtl/common/gre_reset_sync.sv \
  rtl/common/gre_ram_64x256.sv \
  tb/macros/fakeram7_64x256.sv \
  rtl/top/*.sv \
  rtl/giau_gre.sv \
  tests/unit/top/top_tb.sv > "$out/build.log" 2>&1

echo "run.sh: running with seed $seed from a random start"
"$out/obj/Vtop_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$out/run.log"
tail -n 20 "$out/run.log" | grep -q "^BENCH PASS"

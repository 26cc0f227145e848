#!/bin/sh
# Build and run the gather unit testbench with Verilator.
# Usage: tests/unit/gather/run.sh [seed ...]   (from the repository root)
set -e
out=${OUT:-build/unit/gather}
mkdir -p "$out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module gre_gather_tb -Mdir "$out/obj" -o gre_gather_tb \
  tb/macros/*.sv rtl/common/*.sv rtl/gather/*.sv tests/unit/gather/gre_gather_tb.sv
seeds=${*:-1 2 3}
for seed in $seeds; do
  echo "run seed=$seed"
  "$out/obj/gre_gather_tb" +seed="$seed" | tee "$out/seed$seed.log"
  grep -q "^BENCH PASS" "$out/seed$seed.log"
done

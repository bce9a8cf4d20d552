#!/bin/sh
# Port partition unit testbenches in Verilator, at SLOTS 256 and 128
cd "$(dirname "$0")/../.." || exit 1
out=${UNIT_PORT_OUT:-build/rtl_port/unit}
mkdir -p "$out"
passed=0
failed=0
for bench in port_bitmap_tb port_relink_tb port_tb; do
  for slots in 256 128; do
    dir=$out/verilator_${bench}_$slots
    if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SYMRSVDWORD \
        --timescale 1ns/1ps --top-module $bench -GSLOTS=$slots \
        -f tests/unit/port_models.f -f tests/unit/port_rtl.f tests/unit/$bench.sv -Mdir "$dir" > "$dir.build.log" 2>&1; then
      echo "FAIL $bench SLOTS=$slots: build, see $dir.build.log"
      failed=$((failed + 1))
      continue
    fi
    for seed in 1 2; do
      log=$dir.seed$seed.log
      if "$dir/V$bench" +seed=$seed > "$log" 2>&1 && grep -q '^1 passed, 0 failed' "$log"; then
        echo "PASS $bench SLOTS=$slots seed=$seed"
        passed=$((passed + 1))
      else
        echo "FAIL $bench SLOTS=$slots seed=$seed, see $log"
        failed=$((failed + 1))
      fi
    done
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# Arguments: mutant name, sed expression on frame_ctrl.sv, cores. Prints one line per run.
set -u
release=${MUTANT_RELEASE:-build/release_1.2}
copy=${MUTANT_DIR:-build/pairing_mutants}/$1
rm -rf $copy
mkdir -p $copy
cp -r $release/rtl $release/tb $release/model $copy/
sed -i "$2" $copy/rtl/frame_ctrl.sv
if cmp -s $copy/rtl/frame_ctrl.sv $release/rtl/frame_ctrl.sv; then
  echo "$1: the expression changed nothing"
  exit 1
fi
sed -i "s|$release/|$copy/|" $copy/rtl/files.f
sed "s|$release/|$copy/|" $release/tb/bench.f > $copy/bench.f
taskset -c $3 ${VERILATOR:-verilator} --binary --timing -Wno-fatal --top-module anteater_tb -f $copy/bench.f \
  -Mdir $copy/obj -o anteater_tb --build-jobs 3 > $copy/build.log 2>&1 || { echo "$1: build failed"; exit 1; }

for test in short_source early_close vblank_zero pairing raster; do
  taskset -c $3 $copy/obj/anteater_tb +test=$test +seed=1 +period_ns=7.142 > $copy/$test.log 2>&1
  if grep -q '^BENCH PASS' $copy/$test.log && ! grep -q 'BENCH FAIL' $copy/$test.log; then verdict=PASS; else verdict=FAIL; fi
  echo "$1 $test $verdict"
done

#!/bin/bash
# Arguments: mutant name, sed expression on gain_interp.sv, cores. Prints one line per run.
set -u
copy=build/corner_mutants/$1
rm -rf $copy
mkdir -p $copy
cp -r build/release_1.1/rtl build/release_1.1/tb build/release_1.1/model $copy/
sed -i "$2" $copy/rtl/gain_interp.sv
if cmp -s $copy/rtl/gain_interp.sv build/release_1.1/rtl/gain_interp.sv; then
  echo "$1: the expression changed nothing"
  exit 1
fi
sed -i "s|build/release_1.1/|$copy/|" $copy/rtl/files.f
sed "s|build/release_1.1/|$copy/|" build/release_1.1/tb/bench.f > $copy/bench.f
taskset -c $3 ${VERILATOR:-verilator} --binary --timing -Wno-fatal --top-module anteater_tb -f $copy/bench.f \
  -Mdir $copy/obj -o anteater_tb --build-jobs 3 > $copy/build.log 2>&1 || { echo "$1: build failed"; exit 1; }

for test in vblank_zero early_close short_vblank pairing; do
  taskset -c $3 $copy/obj/anteater_tb +test=$test +seed=1 +period_ns=7.142 > $copy/$test.log 2>&1
  if grep -q '^BENCH PASS' $copy/$test.log && ! grep -q 'BENCH FAIL' $copy/$test.log; then verdict=PASS; else verdict=FAIL; fi
  echo "$1 $test $verdict"
done

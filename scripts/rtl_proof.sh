#!/bin/sh
# Arguments: work folder, gold file list (RTL 1.3), gate file list (RTL 2.0).
set -eu
work=$1
gold=$2
gate=$3
limit=${PROOF_TIMEOUT:-1800}
checks=${PROOF_CHECKS:-step base lemma}
base_steps=3
here=$(dirname "$0")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macro_libs=""
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  macro_libs="$macro_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
for file in "$gold" "$gate" $macro_libs; do
  test -r "$file" || { echo "rtl_proof: FAIL, cannot read $file"; exit 5; }
done

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# MODELS
start=$(date +%s)
env MITER_WORK="$work" MITER_GOLD="$gold" MITER_GATE="$gate" MITER_MACRO_LIBS="$macro_libs" \
  MITER_CLOCK_GATE="$(realpath "$here/rtl_miter/clock_gate.sv")" MITER_START= \
  MITER_INVARIANT="$(realpath "$here/rtl_proof/invariant.txt")" MITER_BASE_STEPS=$base_steps \
  yosys -q -l "$work/miter.log" -y "$here/rtl_miter/miter.py" > "$work/miter.out" 2>&1 || \
  { tail -20 "$work/miter.out"; echo "rtl_proof: FAIL, the models were not built"; exit 1; }
sed 's/^/rtl_proof: /' "$work/pairs.txt"
echo "rtl_proof: $(wc -l < "$work/holds.txt") held banks, $(grep -c ' fact_[0-9]*: assert' "$work/miter.sv") facts, $(grep -c ' lemma_[0-9]*: assert' "$work/miter.sv") lemmas"

# STEP, BASE AND LEMMAS
# Each check is one solver process, so the three run side by side on three threads.
sed -e "s/@DEPTH@/2/" -e "s/@MODEL@/step/g" "$here/rtl_proof/step.sby" > "$work/step.sby"
sed -e "s/@DEPTH@/$((base_steps + 1))/" -e "s/@MODEL@/base/g" "$here/rtl_proof/step.sby" > "$work/base.sby"
cp "$here/rtl_proof/lemma.sby" "$work/lemma.sby"
for check in $checks; do
  (
    status=0
    cd "$work"
    timeout "$limit" sby -j 1 -f $check.sby > $check.log 2>&1 || status=$?
    echo $status > $check.status
  ) &
done
wait
seconds=$(( $(date +%s) - start ))

failed=0
for check in $checks; do
  verdict=$(grep -o 'DONE ([A-Z]*' "$work/$check.log" | tail -1 | sed 's/DONE (//')
  if [ "$(cat "$work/$check.status")" = 124 ]; then
    verdict="TIMEOUT after $limit s"
  fi
  grep 'failed assertion' "$work/$check.log" | sed "s/.*failed assertion /rtl_proof: $check failed /" || true
  echo "rtl_proof: $check ${verdict:-no verdict}"
  test "$verdict" = PASS || failed=1
done
if [ $failed = 0 ]; then
  echo "rtl_proof: PASS ($checks), $seconds s"
else
  echo "rtl_proof: FAIL, $seconds s"
  exit 1
fi

#!/bin/sh
# Arguments: work folder, gold file list (RTL 1.3), gate file list (RTL 2.0), depth.
set -eu
work=$1
gold=$2
gate=$3
depth=$4
here=$(dirname "$0")/rtl_miter
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macro_libs=""
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  macro_libs="$macro_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
for file in "$gold" "$gate" $macro_libs; do
  test -r "$file" || { echo "rtl_miter: cannot read $file"; exit 5; }
done

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# MITER
start=$(date +%s.%N)
env MITER_WORK="$work" MITER_GOLD="$gold" MITER_GATE="$gate" MITER_MACRO_LIBS="$macro_libs" \
  MITER_CLOCK_GATE="$(realpath "$here/clock_gate.sv")" MITER_START="$(realpath "$here/start.txt")" \
  yosys -q -l "$work/miter.log" -y "$here/miter.py" > "$work/miter.out" 2>&1 || \
  { tail -20 "$work/miter.out"; echo "rtl_miter: FAIL, the miter was not built"; exit 1; }
sed 's/^/rtl_miter: /' "$work/pairs.txt"

# BOUNDED CHECK
sed "s/@DEPTH@/$depth/" "$here/bmc.sby" > "$work/bmc.sby"
status=0
(cd "$work" && sby -f bmc.sby > bmc.log 2>&1) || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep 'failed assertion' "$work/bmc.log" | sed 's/.*failed assertion /rtl_miter: failed /' || true
if [ "$status" = 0 ] && grep -q 'DONE (PASS' "$work/bmc.log"; then
  printf 'rtl_miter: PASS, no difference within %s cycles of a common start, %.0f s\n' "$depth" "$seconds"
else
  verdict=$(grep -o 'DONE ([A-Z]*' "$work/bmc.log" | tail -1 | sed 's/DONE (//')
  printf 'rtl_miter: FAIL (%s), %.0f s\n' "${verdict:-no verdict}" "$seconds"
  exit 1
fi

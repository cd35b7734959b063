#!/bin/sh
set -eu
work=$1
golden_files=$2
candidate_files=$3
mode=${EQUIVALENCE_MODE:-strict}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  libs="$libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
lib_words=""
lib_list=""
for lib in $libs; do
  lib_words="$lib_words --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Both RTL releases are written as references and lowered to Yosys's gate cells, since
# eqcheck takes word cells on the golden side only. x becomes 0 on both sides alike.
for side in golden candidate; do
  files=$golden_files
  test $side = candidate && files=$candidate_files
  "${GATESYN:-gatesyn}" ref --top anteater $lib_words --remove-port scan_out --all-boxes \
    --findings "$work/in/$side.found" -o "$work/in/$side.ref.v" -f "$files" > "$work/$side.ref.log" 2>&1
  {
    for lib in $libs; do echo "read_liberty -lib $lib"; done
    echo "read_verilog -icells $work/in/$side.ref.v"
    echo "hierarchy -top anteater"
    echo "setundef -zero"
    echo "techmap"
    echo "setundef -zero"
    echo "opt_clean"
    echo "write_verilog -noattr -noexpr $work/in/$side.v"
  } > "$work/$side.ys"
  yosys -q -l "$work/$side.lower.log" "$work/$side.ys" > /dev/null
done

# Registers pair by name in mode strict. In mode reset they are free and both designs
# start from the reset, which holds eight clk_core cycles.
if [ "$mode" = strict ]; then
  claim="registers: paired
mode: strict"
else
  claim="mode: reset
reset: {rst_core_n: 0, rst_fab_n: 0, rst_fs_n: 0}
reset_cycles: 8"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.ref.v.boxes']
  - ['in/candidate.v', 'in/golden.ref.v.boxes']
verilog_design1_top: 'anteater'
verilog_design2_top: 'anteater'
liberty_files: [$lib_list]
$claim
coarse_cells: false
fine_cells: both
clock_gates: as_enables
clock: ['clk_core', 'clk_fab', 'clk_fs']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: ${EQUIVALENCE_THREADS:-2}
budget_wall_s: ${EQUIVALENCE_WALL:-900}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 with the verdict line is a pass. Exit 2 is no answer, which fails too.
cd "$work"
start=$(date +%s.%N)
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep 'Verdict:' run.log || true
grep -E 'Found difference for PO|points that differ|registers have no partner' run.log | sed 's/.*\[eqcheck\] //' || true
case $status in
  0) result="proved" ;;
  1) result="not equivalent" ;;
  2) result="no answer" ;;
  3|4) result="refused an input" ;;
  *) result="could not run" ;;
esac
if [ "$status" = 0 ] && ! grep -q 'Verdict: EQUIVALENT (exit 0)' run.log; then
  result="no verdict line"
  status=1
fi
printf 'equivalence_rtl: %s, mode %s, exit %s, %.1f s\n' "$result" "$mode" "$status" "$seconds"
test "$status" = 0

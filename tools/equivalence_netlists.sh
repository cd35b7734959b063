#!/bin/sh
set -eu
work=$1
golden=$2
candidate=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
  libs="$libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
for file in "$golden" "$candidate" $libs; do
  test -r "$file" || { echo "equivalence_netlists: cannot read $file"; exit 5; }
done

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
lib_list=""
for lib in $libs; do
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Stepping B is an ECO on stepping A's routed database, so every register keeps its
# name and is paired one to one. The SRAMs and antenna diodes are boxes, compared at
# their pins. scan_en stays free, so the shift paths are compared too.
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'anteater'
verilog_design2_top: 'anteater'
liberty_files: [$lib_list]
registers: paired
mode: strict
clock: ['clk_core', 'clk_fab', 'clk_fs']
threads: ${EQUIVALENCE_THREADS:-2}
budget_wall_s: ${EQUIVALENCE_WALL:-600}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 with the verdict line is a pass. Exit 2 is no answer, which a real
# difference can also end in, so it fails too.
cd "$work"
start=$(date +%s.%N)
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep 'Verdict:' run.log || true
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
counts=$(python3 - 2>/dev/null <<'PY'
import json
report = json.load(open("report.json"))
comparison = report["comparison"]
words = [f"{comparison['compare_points_compared']} points compared", f"{comparison['differences_found']} differ"]
if "registers" in report:
    words.insert(0, f"{report['registers']['paired']} registers paired")
print(", ".join(words))
PY
) || counts="no report"
suspects=$(sed -n 's/.*diagnosis: suspect: \([^ ]*\) .*/\1/p' run.log | paste -sd ' ' -)
printf 'equivalence: %s, %s, exit %s, %.1f s%s\n' "$result" "$counts" "$status" "$seconds" "${suspects:+, suspects: $suspects}"
test "$status" = 0

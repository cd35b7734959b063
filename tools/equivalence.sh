#!/bin/sh
set -eu
work=$1
netlist=$2
files=$3
stages=$4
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

# The RTL ties scan_out low and the layout drives it from the chains, so the port
# leaves both designs.
"${GATESYN:-gatesyn}" ref --top anteater $lib_words --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" -f "$files"
perl -0pe 's/,\s*scan_out\);/);/; s/output \[9:0\] scan_out;/wire [9:0] scan_out;/' "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# An x in the RTL (undriven, full_case) may take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/ref.found"; then
  golden_x=dont_care
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'anteater'
verilog_design2_top: 'anteater'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_fab', 'clk_fs']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
"${EQCHECK:-eqcheck}" --config job.yaml

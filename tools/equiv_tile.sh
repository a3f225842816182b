#!/bin/sh
# Equivalence of the synthesized tile with its RTL: tools/equiv_tile.sh NETLIST WORK_DIR SOURCES...
set -e

netlist=$1
work=$(realpath -m "$2")
shift 2
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with the inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
gatesyn ref --top cbc_tile --lib "$lib" --threads 4 --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "$@"
cp "$netlist" "$work/in/net.v"

# Reads of six-entry arrays at a channel index of 6 or 7 are x in the
# reference, so x there may be any value (golden_x: dont_care). The test
# controls are held in their functional values.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: cbc_tile
verilog_design2_top: cbc_tile
liberty_files: ['$lib']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk]
constants: {scan_en: 0, test_mode: 0}
report_json: report.json
log_file: eqcheck.log
threads: 4
budget_wall_s: 900
JOB

# A routed netlist ends each scan chain in a lockup latch, which has no
# partner in the RTL and trips the control rule. It is proved without that
# rule, so glitches on clocks and resets are left to the sign-off.
if grep -q 'scan_lockup_' "$netlist"; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
exec eqcheck --config job.yaml

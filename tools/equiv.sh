#!/bin/sh
# Equivalence of a layout netlist with the RTL: eqcheck against gatesyn's reference.
# Usage: tools/equiv.sh NETLIST WORK_DIR STAGES_DIR  (RTL_FILES, SLOW_LIB, SRAM_LIB, THREADS from make)
set -eu

netlist=$1
work=$2
stages=$3
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# Reference from the RTL, written as word-level cells
gatesyn ref --top flamenco_trd --lib "$SLOW_LIB" --lib "$SRAM_LIB" \
    --findings "$work/in/ref_findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# eqcheck refuses inputs in its working folder and paths through links, so copy them one folder down
cp "$netlist" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$(cd "$stages" && pwd -P)" "$work/in/stages"

# Scan and test inputs are held in functional mode; the four clocks tick apart. Registers
# keep their names through synthesis and layout, so they are compared one to one. An x of
# the RTL (a read past the end of a six-entry table) may take any value.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: flamenco_trd
verilog_design2_top: flamenco_trd
liberty_files: ['$SLOW_LIB', '$SRAM_LIB']
mode: replace
unset_registers: chosen_after_reset
reset: {core_rst_n: 0, trc_rst_n: 0, hresetn: 0}
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
clock: [core_clk, trc_clk, hclk, scan_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
report_json: equiv_report.json
log_file: equiv.log
threads: $THREADS
budget_wall_s: ${EQUIV_WALL_S:-1200}
JOB

cd "$work"
status=0
eqcheck --config job.yaml > equiv.out 2>&1 || status=$?
tail -5 equiv.out
case $status in
  0) echo "equivalence: netlist equals the RTL" ;;
  1) echo "equivalence: netlist differs from the RTL" ;;
  *) echo "equivalence: no answer (exit $status)" ;;
esac
exit $status

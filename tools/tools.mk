# Tool commands for the Makefile. Every other file speaks of synthesis and layout only.

THREADS := 8

# Synthesis: gatesyn, driven by its own Tcl script
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)
# Lines of its log that the Makefile prints (the estimate of the layout, errors), and
# those that fail the step: a constraint it could not apply, which can leave a clock
# undefined and the logic built for area alone
SYNTH_SUMMARY := FLOW-040|ERROR
SYNTH_REFUSED := SDC-002

# Floorplan, scan, grid and placement: laypnr runs the OpenROAD scripts in flow/.
# Its databases are its own, so every stage also writes DEF for the other tools.
PNR := laypnr
PNR_CMD = $(PNR) -exit -threads $(THREADS)

# Timing repair on the routed layout, which the router's own command does
ROUTED_REPAIR := tools/hooks/routed_repair.tcl
export ROUTED_REPAIR

# Tool-specific forms of three flow steps: the clock trees, the extraction for timing on
# routed layouts, and repair after placement
CLOCK_TREE := tools/hooks/clock_tree.tcl
TIMING_EXTRACT := tools/hooks/timing_extract.tcl
DESIGN_REPAIR := tools/hooks/design_repair.tcl
export CLOCK_TREE TIMING_EXTRACT DESIGN_REPAIR

# Repair settings of the routing stages and the ECO
REPAIR_SETTINGS := tools/hooks/repair_settings.tcl
export REPAIR_SETTINGS

# Pictures and DEF reading for other checks: OpenROAD itself, without a display
VIEWER := openroad
VIEWER_CMD = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root $(VIEWER) -exit -no_splash -no_init -threads $(THREADS)

# Equivalence of a layout netlist with the RTL: eqcheck, behind a script of its own
EQUIV_CMD := tools/equiv.sh

# GDS merge of the final DEF with the kit's cell layouts: KLayout in batch mode
GDS_CMD := klayout -zz

# Four-state simulation of the testbench: Poppy, with the same file list as the bench build
SIM := poppy
SIM_CMD = $(SIM) sim -f $(BENCH_BUILD)/bench.f -y rtl --top $(BENCH_TOP) --seed 1
# Lines the simulator adds after the testbench's own last line
SIM_NOTES := ^poppy: 

# Four-state simulation of a layout netlist with the kit's cell models, without delays
NETLIST_SIM_CMD = $(SIM) sim -nospecify

# ECO on the routed layout: more rounds of repair on extracted parasitics for the setup
# misses that the detailed-routing stage left

source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $::env(SLOW_LIB)
read_liberty -corner ss_100C_1v60 $::env(SRAM_LIB)
read_liberty -corner ff_n40C_1v95 $::env(FAST_LIB)
read_liberty -corner ff_n40C_1v95 $::env(SRAM_LIB)
read_db $::env(IN_DB)

# The SRAM inputs take their gate area from the run-time copy of the SRAM LEF, so that
# antenna checks and repair see the nets into the banks. The values are copied onto the
# master in use: instances moved to the copy's own master went back to the first one.
read_lef $::env(SRAM_ANTENNA_LEF)
set antenna_lib [[ord::get_db] findLib [file rootname [file tail $::env(SRAM_ANTENNA_LEF)]]]
set antenna_master [$antenna_lib findMaster $sram_master]
set design_master [[ord::get_db] findMaster $sram_master]
if {$antenna_master eq "NULL" || $design_master eq $antenna_master} { error "no SRAM master in $::env(SRAM_ANTENNA_LEF)" }
set gate_pins 0
foreach mterm [$antenna_master getMTerms] {
    if {![$mterm hasDefaultAntennaModel]} continue
    set area [lindex [[$mterm getDefaultAntennaModel] getGateArea] 0 0]
    [[$design_master findMTerm [$mterm getName]] createDefaultAntennaModel] addGateAreaEntry $area
    incr gate_pins
}
puts "flow: $gate_pins SRAM input pins carry a gate area"

source [file join [file dirname [info script]] mode_func.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(LAYER_RC)
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
pad_npc_cells
source $::env(REPAIR_SETTINGS)

set rules $::env(RCX_RULES)
set_extraction_rules_file $rules
source $::env(TIMING_EXTRACT)
puts "flow: before the ECO, worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns"

# Setup with the functional mode alone, then hold of both modes
set hold_margin 0.1
set repair_rounds $eco_rounds
set setup_margin 0
source $::env(ROUTED_REPAIR)
source [file join [file dirname [info script]] mode_shift.tcl]
source $::env(TIMING_EXTRACT)
global_route -start_incremental
# Regional gates' clock pins. Repair leaves the held trunk nets alone, and one branch ran
# 1.57 mm from its trunk buffer to the formatter gate, whose pin saw a 0.82 ns edge against
# the 0.75 ns limit; a buffer beside the gate only moved that edge to its own input. A
# gate whose pin is within 10% of the limit gets a clkbuf_16 halfway along its branch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach region {ingest cache decoder commit formatter} {
    set gate u_gate_${region}.u_cell
    set pin [get_pins $gate/CLK]
    set slew [get_property $pin slew_max]
    if {$slew < 0.9 * 0.75} continue
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    lassign [[$block findInst $gate] getLocation] x1 y1
    lassign [[$block findInst [get_full_name $driver]] getLocation] x0 y0
    unset_dont_touch $net
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list $gate/CLK] \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -buffer_name ${region}_gate_repeater -net_name ${region}_gate_clock
    set_dont_touch $net
    puts [format "flow: %s clock pin at a %.3f ns edge, a clkbuf_16 put halfway along its branch" $gate $slew]
}
# Scan enable and test mode are constant in both modes, so no slew is computed on their
# trees and the repairs leave them alone, while sign-off reads their edges (up to 0.83 ns
# against the 0.75 ns limit). They are freed in func for this repair alone, with a 10%
# margin for the gap between this extraction and sign-off's.
unset_case_analysis [get_ports {scan_en test_mode}]
set slew_margin 10
source $::env(DESIGN_REPAIR)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas -report_file $::env(OUT_DIR)/antenna.rpt
global_connect

# The slew and hold cells above and their new routes cost setup slack (one run went from
# -0.171 to -0.358 ns), so the routed repair runs once more, now with both modes loaded: a
# round that costs hold in either mode is undone. It aims 0.05 ns above zero, since
# sign-off's extraction read one layout 0.013 ns worse than this stage's (+0.005 ns here,
# -0.008 ns there).
source $::env(TIMING_EXTRACT)
puts "flow: after slew and hold repair, worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns"
set repair_rounds $eco_last_rounds
set setup_margin $eco_setup_margin
source $::env(ROUTED_REPAIR)

# Last, slew repair with its 10% margin on every net, scan enable and test mode included:
# the routed repair's cells can leave a pin just over the limit in sign-off's extraction
# (a hold buffer's input at 0.757 ns), and its own repair acts only on pins over the limit
# in this stage's. Where nothing is near the limit, nothing changes.
source $::env(TIMING_EXTRACT)
unset_case_analysis [get_ports {scan_en test_mode}]
puts "flow: [sta::max_slew_violation_count] pins over the slew limit before the last slew repair"
global_route -start_incremental
source $::env(DESIGN_REPAIR)

# Repair after the clock tree folded trace_valid's port buffer into a remapped gate
# (signoff-21), so every port is checked again here, where a new buffer is still routed
puts "flow: [rebuffer_ports] ports buffered again before the last route"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas -report_file $::env(OUT_DIR)/antenna.rpt
global_connect
source $::env(TIMING_EXTRACT)
puts "flow: [sta::max_slew_violation_count] pins over the slew limit after it"
set_case_analysis 0 [get_ports {scan_en test_mode}]

source $::env(TIMING_EXTRACT)
puts "flow: after the ECO, worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_design_area

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def

# Global routing on met1 to met4, repair on its wires, and antenna repair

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

# Global route. Without these adjustments the global router counted 2 overflowing edges on
# a floorplan where detailed routing then left 15,560 violations in the spine; with them
# its overflow lies where those violations were, so that global routing can judge a run.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1

# A route with overflow is written for the congestion map and stops here, since detailed
# routing can't close it. A trial may set a small limit to see what the detailed router
# makes of the rest.
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
puts "flow: global route, worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"
set report [open $::env(OUT_DIR)/congestion.rpt]
set overflow [regexp -all {violation type} [read $report]]
close $report
if {$overflow > $overflow_limit} {
    write_def $::env(OUT_DIR)/$::env(DESIGN).global.def
    error "global route overflows on $overflow gcell edges, see $::env(OUT_DIR)/congestion.rpt"
}
puts "flow: global route overflows on $overflow gcell edges"


# Repair on the global routes; cells that move are routed again
set hold_margin 0.1
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
source [file join [file dirname [info script]] mode_shift.tcl]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "flow: repaired on global routes, worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"

# Antennas
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement
global_connect

write_db $::env(OUT_DIR)/$::env(DESIGN).odb

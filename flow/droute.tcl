# Detailed routing and repair on the extracted layout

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

# Detailed route
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas -report_file $::env(OUT_DIR)/antenna.rpt

# Repair on the extracted layout
set rules $::env(RCX_RULES)
set_extraction_rules_file $rules
set hold_margin 0.1
set repair_rounds 2
set setup_margin 0
source $::env(ROUTED_REPAIR)
global_connect

# Hold of both modes, as an incremental route
source [file join [file dirname [info script]] mode_shift.tcl]
source $::env(TIMING_EXTRACT)
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/route_drc_hold.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
global_connect

source $::env(TIMING_EXTRACT)
puts "flow: routed, worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

report_design_area

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def

# Last ECO on the routed layout, on sign-off's own parasitics: setup repair by cell sizes,
# with the changed nets routed again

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

read_spef -corner ss_100C_1v60 $::env(SIGNOFF_SPEF_SLOW)
read_spef -corner ff_n40C_1v95 $::env(SIGNOFF_SPEF_FAST)
puts "flow: on sign-off's parasitics, worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"
report_checks -path_delay max -group_path_count 1 -format end

# Slew as sign-off reads it: the pins over the limit in its timing of this layout
set slew_pins {}
set pins_file [open $::env(SLEW_PINS)]
foreach name [split [string trim [read $pins_file]] "\n"] {
    if {$name eq ""} continue
    set pin [get_pins $name]
    if {[llength $pin] != 1} { error "sign-off's pin $name is not in the layout" }
    lappend slew_pins $pin
}
close $pins_file
set slew_over [llength $slew_pins]
puts "flow: on sign-off's parasitics, $slew_over pins over the slew limit"

# A layout that meets the setup margin and the slew limit goes through unchanged
if {[sta::worst_slack -max] >= $signoff_eco_margin && $slew_over == 0} {
    puts "flow: met on sign-off's parasitics"
    write_db $::env(OUT_DIR)/$::env(DESIGN).odb
    write_def $::env(OUT_DIR)/$::env(DESIGN).def
    exit
}

# The clock tree stays as built. Cells off the late paths may get smaller, which takes
# load off them: with sizes going up only, a round reached -0.028 ns from -0.033 ns, and
# +0.010 ns with both. Changed nets take estimates until sign-off extracts the next round.
global_route -start_incremental
if {[sta::worst_slack -max] < $signoff_eco_margin} {
    repair_timing -setup -setup_margin $signoff_eco_aim -skip_last_gasp
}
# Their nets are long wires whose far end sign-off reads slow, so each gets a buffer
# halfway between its driver and the centre of its loads, which drives every load.
proc cell_centre {pin} {
    set box [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set units [[ord::get_db_block] getDbUnitsPerMicron]
set slew_nets [lsort -unique [lmap pin $slew_pins { get_full_name [get_nets -of_objects $pin] }]]
foreach net_name $slew_nets {
    set net [get_nets $net_name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength $loads] == 0} { error "net $net_name has no single driver or no load" }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [cell_centre $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lassign [cell_centre $driver] driver_x driver_y
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $units}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $units}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name slew_split -net_name slew_split
    puts "flow: $net_name split at [format {%.1f %.1f} $x $y] for [llength $loads] loads"
}
detailed_placement
global_route -end_incremental
puts "flow: repaired on sign-off's parasitics, worst setup slack [format %.3f [sta::worst_slack -max]] ns with the changed nets estimated"
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas -report_file $::env(OUT_DIR)/antenna.rpt
global_connect
check_placement

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def

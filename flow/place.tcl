# Placement: global placement, scan stitching, placement-time repair and legal placement

source $::env(FLOW_SETTINGS)
read_views
read_db $::env(IN_DB)
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3

# Synchronizer first stages keep a bare wire to their second stage. Timing-driven placement
# otherwise puts repeaters there, and the stitcher then finds a first stage that feeds no flop.
set sync_nets {}
foreach inst [get_cells -hierarchical $first_stage_pattern] {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        lappend sync_nets [get_nets -of_objects $pin]
    }
}
set_dont_touch $sync_nets
puts "flow: [llength $sync_nets] synchronizer nets held"

# Synthesis buffers were chosen before the cells had places: the placer starts without
# them, and repair buffers the placed wires again.
if {$remove_synthesis_buffers} {
    remove_buffers
}

# Global placement, timed with ideal clocks
global_placement -timing_driven -density $place_density

# Scan chains by location. The stitcher joins the held nets, so they are freed for it and
# held again for repair.
unset_dont_touch $sync_nets
source [file join [file dirname [info script]] scan_stitch.tcl]
set_dont_touch $sync_nets

# Repair: slew, load and long wires. scan_en and test_mode are held by case analysis in
# the functional constraints, and their nets still need a buffer tree.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts "flow: placed, worst setup slack [format %.3f [sta::worst_slack -max]] ns, total [format %.3f [sta::total_negative_slack -max]] ns"
report_checks -path_delay max -group_path_count 1 -format end
report_design_area

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def
write_verilog $::env(OUT_DIR)/$::env(DESIGN).v

# Hand-off views of the final layout, one corner and mode a session

source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_ANTENNA_LEF)
set corner $::env(VIEW_CORNER)
read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(IN_DB)

set views $::env(VIEW_DIR)
set design $::env(DESIGN)
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1

# Parasitics of this corner
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $views/$design.$mode.$corner.spef.tmp
read_spef $views/$design.$mode.$corner.spef.tmp

# Constraints without their driving cells, which write_timing_model would count into
# every arc. Only this corner is loaded: with the slow one beside it, a fast model takes
# the slow clock-to-output and hides hold misses at the next level.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Timing model and parasitics of the functional mode
if {$mode eq "func"} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib
    file rename -force $views/$design.$mode.$corner.spef.tmp $views/$design.$corner.spef
} else {
    file delete $views/$design.$mode.$corner.spef.tmp
}

# Abstract, from the slow corner's session
if {$mode eq "func" && $corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# Constraints of the mode as they go to integration, from the slow corner's session. The
# port budgets count from the register whose clock arrival is nearest the mean, which the
# sign-off procedure finds on the built tree. Here that register is named, so that the file
# reads without that procedure.
if {$corner ne "ss_100C_1v60"} { exit }
set channel [open $::env(VIEW_MODE_SDC)]
set text [read $channel]
close $channel
set resolved [list "source /opt/signoff/sdc.tcl" \
    "# Port budgets count from the named register, whose clock arrival at $corner lies nearest the mean"]
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
    set reference [get_full_name [lindex [at_mean_arrival $clock] end]]
    lappend resolved $call "\[list -clock $clock -reference_pin \[get_pins {$reference}\]\]"
    puts "views: $mode budgets of $clock count from $reference"
}
set channel [open $views/$design.$mode.sdc w]
puts -nonewline $channel [string map $resolved $text]
close $channel

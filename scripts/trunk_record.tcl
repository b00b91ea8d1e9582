# Clock trunk record of CORE_CLK, at every corner, in one mode:
# CHECK_DB=layout.odb MODE=func|shift [SPEF_SS=.. SPEF_FF=..], run by the layout tool.
# It measures the arrival at each regional gate's clock pin, the insertion delay to every
# CORE_CLK flop and SRAM clock pin, the skew over these sinks, the share of flops behind a
# regional gate and the setup slack of each gate enable, with the constraints' derates.
# Exits 1 where a target is missed, and when the layout has no clock tree yet.

source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $::env(SLOW_LIB)
read_liberty -corner ss_100C_1v60 $::env(SRAM_LIB)
read_liberty -corner ff_n40C_1v95 $::env(FAST_LIB)
read_liberty -corner ff_n40C_1v95 $::env(SRAM_LIB)
read_db $::env(CHECK_DB)

set mode $::env(MODE)
set sdc [dict get {func SDC_FUNC shift SDC_SHIFT} $mode]
set trunk_clock [dict get {func CORE_CLK shift SCAN_CLK} $mode]
read_sdc $::env($sdc)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_SS)]} {
    read_spef -corner ss_100C_1v60 $::env(SPEF_SS)
    read_spef -corner ff_n40C_1v95 $::env(SPEF_FF)
} else {
    if {[info exists ::env(LAYER_RC)]} { source $::env(LAYER_RC) }
    set_wire_rc -clock -layer met3
    set_wire_rc -signal -layer met2
    estimate_parasitics -placement
}

set gate_window {1.0 1.8}
set insertion_limit 3.5
set skew_limit 0.6
set gated_share_limit 0.90
set largest_leaf 64

set block [ord::get_db_block]
set misses 0
proc miss {text} { puts "trunk: MISS $text"; incr ::misses }
proc plain {inst} { string map {\\ {}} [$inst getName] }
proc pin_name {iterm} { return "[plain [$iterm getInst]]/[[$iterm getMTerm] getName]" }

# The CORE_CLK network, followed from the clock mux through buffers, delay cells, inverters
# and the regional gates, by connection. The largest net tells whether a tree has been built.
set mux [$block findInst u_core_clk_mux.u_cell]
if {$mux eq "NULL"} { error "no clock mux u_core_clk_mux.u_cell" }
set common [pin_name [$mux findITerm X]]
set pending [list [list [[$mux findITerm X] getNet] ""]]
set gates {}
set flops {}
set srams {}
set others {}
set widest 0
set widest_net ""
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gate
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend srams [pin_name $iterm]
        } elseif {[regexp {sdlclkp|dlclkp} $master]} {
            dict set gates [plain $inst] [pin_name $iterm]
            lappend pending [list [[$inst findITerm GCLK] getNet] [plain $inst]]
        } elseif {$pin in {CLK CLK_N}} {
            dict set flops [pin_name $iterm] $gate
        } elseif {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} $master]} {
            set out [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
            # Antenna repair may hang a gate with an open output on a clock net
            if {[$out getNet] ne "NULL"} { lappend pending [list [$out getNet] $gate] }
        } else {
            lappend others [pin_name $iterm]
        }
    }
    if {$loads > $widest} { set widest $loads; set widest_net [$net getName] }
}
set tree [expr {$widest <= $largest_leaf}]
puts [format "trunk: %s mode, %d regional gates, %d flops, %d SRAM clock pins, widest clock net %s with %d loads" \
    $mode [dict size $gates] [dict size $flops] [llength $srams] $widest_net $widest]
if {[llength $others]} { puts "trunk: clock reaches logic that is no buffer, gate or register: [lrange $others 0 4]" }

# Gated share
set behind 0
dict for {pin gate} $flops { if {$gate ne ""} { incr behind } }
set share [expr {[dict size $flops] ? $behind / double([dict size $flops]) : 0}]
puts [format "trunk: %d of %d CORE_CLK flops behind a regional gate (%.1f%%)" $behind [dict size $flops] [expr {100 * $share}]]
if {$share < $gated_share_limit} { miss [format "gated share %.1f%%, under %.0f%%" [expr {100 * $share}] [expr {100 * $gated_share_limit}]] }
foreach wanted {u_gate_ingest.u_cell u_gate_cache.u_cell u_gate_decoder.u_cell u_gate_commit.u_cell u_gate_formatter.u_cell} {
    if {![dict exists $gates $wanted]} { miss "$wanted is not on the CORE_CLK network" }
}

# Early and late arrival of the rising clock edge at a pin, at one corner
proc arrival {corner pin} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin] }
    # A pin that the edge reaches inverted shows "---" here, and counts as no arrival
    if {[regexp "\\($::trunk_clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} { return [list $early $late] }
    return {}
}
proc slack_of {corner pin} {
    with_output_to_variable text { report_checks -scene $corner -to [get_pins $pin] -path_delay max -format end }
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return $slack }
    return ""
}

# The targets hold CORE_CLK at the slow corner; the fast corner and the shift mode are
# recorded beside it
proc judge {corner text} {
    if {$::mode eq "func" && $corner eq "ss_100C_1v60"} { miss $text } else { puts "trunk: note $text" }
}
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    lassign [arrival $corner $common] common_early common_late
    if {$common_early eq ""} { miss "$corner: no $trunk_clock arrival at $common"; continue }
    puts [format "trunk: %s, common path to %s: %.3f to %.3f ns" $corner $common $common_early $common_late]

    dict for {name pin} $gates {
        lassign [arrival $corner $pin] early late
        set slack [slack_of $corner [string map {/CLK /GATE} $pin]]
        puts [format "trunk: %s  %-24s clock pin %.3f to %.3f ns, enable setup slack %s ns" $corner $name $early $late $slack]
        if {$early < [lindex $gate_window 0] || $late > [lindex $gate_window 1]} {
            judge $corner [format "%s: %s clock pin at %.3f to %.3f ns, outside %.1f to %.1f" $corner $name $early $late {*}$gate_window]
        }
        if {$slack eq "" || $slack < 0} { judge $corner "$corner: $name enable setup slack $slack" }
    }

    set latest 0
    set latest_pin ""
    set earliest 1e9
    set earliest_pin ""
    foreach pin [concat [dict keys $flops] $srams] {
        lassign [arrival $corner $pin] early late
        if {$early eq ""} { miss "$corner: no $trunk_clock arrival at $pin"; continue }
        if {$late > $latest} { set latest $late; set latest_pin $pin }
        if {$early < $earliest} { set earliest $early; set earliest_pin $pin }
    }
    # Skew without the pessimism of the path that every sink shares
    set skew [expr {$latest - $earliest - ($common_late - $common_early)}]
    puts [format "trunk: %s  insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
        $corner $latest $latest_pin $earliest $earliest_pin $skew]
    if {$latest > $insertion_limit} { judge $corner [format "%s: insertion %.3f ns, over %.1f" $corner $latest $insertion_limit] }
    if {$skew > $skew_limit} { judge $corner [format "%s: skew %.3f ns, over %.1f" $corner $skew $skew_limit] }
}

set text [read [set channel [open $::env($sdc)]]]
close $channel
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} { miss "the constraints limit clock slew, which this record does not measure yet" }

if {!$tree} {
    puts "trunk: FAIL, no clock tree is built: $widest_net drives $widest loads, over $largest_leaf; the figures above are of unbuffered clock nets"
    exit 1
}
if {$misses} {
    puts "trunk: FAIL, $misses misses"
    exit 1
}
puts "trunk: PASS"

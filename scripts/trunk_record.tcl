# Clock trunk record of CORE_CLK, one corner and mode a session:
# CHECK_DB=layout.odb MODE=func|shift CORNER=name CORNER_LIB=cells.lib [SPEF=..] [RECORD=file]

source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
set corner $::env(CORNER)
define_corners $corner
read_liberty -corner $corner $::env(CORNER_LIB)
read_liberty -corner $corner $::env(SRAM_LIB)
read_db $::env(CHECK_DB)

set mode $::env(MODE)
set sdc [dict get {func SDC_FUNC shift SDC_SHIFT} $mode]
set trunk_clock [dict get {func CORE_CLK shift SCAN_CLK} $mode]
read_sdc $::env($sdc)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef -corner $corner $::env(SPEF)
    set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
    if {[info exists ::env(LAYER_RC)]} { source $::env(LAYER_RC) }
    set_wire_rc -clock -layer met3
    set_wire_rc -signal -layer met2
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Record file beside the log
set record_channel ""
if {[info exists ::env(RECORD)]} { set record_channel [open $::env(RECORD).tmp w] }
proc say {text} {
    puts "trunk: $text"
    if {$::record_channel ne ""} { puts $::record_channel "trunk: $text" }
}
say "$mode mode, $corner, [file tail $::env(CHECK_DB)], parasitics $parasitics"

set gate_window {1.0 1.8}
set insertion_limit 3.5
set skew_limit 0.6
set gated_share_limit 0.90
set largest_leaf 64

set block [ord::get_db_block]
set misses 0
proc miss {text} { say "MISS $text"; incr ::misses }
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
say [format "%s mode, %d regional gates, %d flops, %d SRAM clock pins, widest clock net %s with %d loads" \
    $mode [dict size $gates] [dict size $flops] [llength $srams] $widest_net $widest]
if {[llength $others]} { say "clock reaches logic that is no buffer, gate or register: [lrange $others 0 4]" }

# Gated share
set behind 0
dict for {pin gate} $flops { if {$gate ne ""} { incr behind } }
set share [expr {[dict size $flops] ? $behind / double([dict size $flops]) : 0}]
say [format "%d of %d CORE_CLK flops behind a regional gate (%.1f%%)" $behind [dict size $flops] [expr {100 * $share}]]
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

# The limits hold CORE_CLK at the slow corner; other corners and the shift mode are
# recorded beside it
proc judge {text} {
    if {$::mode eq "func" && $::corner eq "ss_100C_1v60"} { miss $text } else { say "note $text" }
}
lassign [arrival $corner $common] common_early common_late
if {$common_early eq ""} {
    miss "no $trunk_clock arrival at $common"
    set common_early 0
    set common_late 0
}
say [format "common path to %s: %.3f to %.3f ns" $common $common_early $common_late]

set gate_early 1e9
set gate_late 0
set least_slack ""
dict for {name pin} $gates {
    lassign [arrival $corner $pin] early late
    if {$early eq ""} { miss "no $trunk_clock arrival at $pin"; continue }
    set slack [slack_of $corner [string map {/CLK /GATE} $pin]]
    say [format "%-24s clock pin %.3f to %.3f ns, enable setup slack %s ns" $name $early $late $slack]
    set gate_early [expr {min($gate_early, $early)}]
    set gate_late [expr {max($gate_late, $late)}]
    if {$early < [lindex $gate_window 0] || $late > [lindex $gate_window 1]} {
        judge [format "%s clock pin at %.3f to %.3f ns, outside %.1f to %.1f" $name $early $late {*}$gate_window]
    }
    if {$slack eq "" || $slack < 0} { judge "$name enable setup slack $slack" }
    if {$slack ne "" && ($least_slack eq "" || $slack < $least_slack)} { set least_slack $slack }
}

set latest 0
set latest_pin ""
set earliest 1e9
set earliest_pin ""
foreach pin [concat [dict keys $flops] $srams] {
    lassign [arrival $corner $pin] early late
    if {$early eq ""} { miss "no $trunk_clock arrival at $pin"; continue }
    if {$late > $latest} { set latest $late; set latest_pin $pin }
    if {$early < $earliest} { set earliest $early; set earliest_pin $pin }
}
# Skew without the pessimism of the path that every sink shares
set skew [expr {$latest - $earliest - ($common_late - $common_early)}]
say [format "insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" $latest $latest_pin $earliest $earliest_pin $skew]
if {$latest > $insertion_limit} { judge [format "insertion %.3f ns, over %.1f" $latest $insertion_limit] }
if {$skew > $skew_limit} { judge [format "skew %.3f ns, over %.1f" $skew $skew_limit] }

set text [read [set channel [open $::env($sdc)]]]
close $channel
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} { miss "the constraints limit clock slew, which this record does not measure yet" }

if {!$tree} {
    set verdict "FAIL, no clock tree is built: $widest_net drives $widest loads, over $largest_leaf; the figures above are of unbuffered clock nets"
} elseif {$misses} {
    set verdict "FAIL, $misses misses"
} else {
    set verdict "PASS"
}
set outcome [lindex [split $verdict ,] 0]
if {$outcome eq "PASS" && !($mode eq "func" && $corner eq "ss_100C_1v60")} { set outcome recorded }
say [format "summary %-5s %-12s gates %.3f to %.3f ns, insertion %.3f ns, skew %.3f ns, gated share %.1f%%, least enable slack %s ns, %s" \
    $mode $corner $gate_early $gate_late $latest $skew [expr {100 * $share}] $least_slack $outcome]
say $verdict
if {$record_channel ne ""} {
    close $record_channel
    file rename -force $::env(RECORD).tmp $::env(RECORD)
}
if {$verdict ne "PASS"} { exit 1 }

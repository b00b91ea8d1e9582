# Layout settings of flamenco_trd, by stage. Lengths in microns.

# Kit
set site unithd
set row_height 2.72
set site_width 0.46
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Routing: signals on met1 to met4, met5 carries the grid only
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Floorplan. The specification's starting utilization is target_utilization, which the
# floorplan check holds. The decoder's wiring overflows the spine there (run record on
# routing at 48%), so the core is built at build_utilization, the most that has routed,
# until that wiring fits.
set target_utilization 0.48
set build_utilization 0.29
set die_margin_x 12.42
set die_margin_y 13.6
# The core's rows follow from the netlist and the target (flow/floorplan.tcl). The spine
# between the bank rows is never lower than spine_least, and the die never larger than
# the specification's limit.
set spine_least 150.0
set die_area_limit 3720000
set bank_channel 40.02
set west_gap 12.42
set bank_halo_channel 2.76
set bank_halo_spine 2.72
set record_gap 40.02
set record_gap_east 40.02
set record_gap_north 13.6
set min_row_piece 14.0

# Power grid
set strap4_width 1.6
set strap4_pitch 27.6
set strap5_width 1.74
set strap5_pitch 27.2
set feed_length 5.0

# Scan
set scan_chains 16
set scan_chain_limit 800
set first_stage_pattern {*stage1_q*}
set scan_out_gate sky130_fd_sc_hd__and2_2

# Clock tree: regions whose sinks aim off the band, in ns. Routed, the decoder's tree, the
# largest, put its latest sink 0.50 ns after the band's aim and over the insertion limit,
# and the delay cell that raised its gate to the band took 0.33 ns of that. It aims 0.15 ns
# early, the least that leaves its gate and tree without a delay cell (run record on
# sign-off closure, signoff-30). The frozen decoder needed its region 0.40 ns late, which
# the trunk record's skew limit could not hold (run record on clock trials).
set region_clock_offset {decoder -0.15}

# Global routing: gcell edges allowed to overflow before detailed routing. At 48% the
# overflow stands where the spine's horizontal demand exceeds its tracks, and nothing
# routes; on the taller core of build_utilization, layouts with up to 4,120 overflowing
# edges routed without a violation (run record routing-tall).
set overflow_limit 5000

# Rounds of repair in the ECO on the routed layout
set eco_rounds 6
# Rounds of routed repair at the end of the ECO, after its slew and hold repair
set eco_last_rounds 3
# Setup slack that those last rounds aim for
set eco_setup_margin 0.05

# Last ECO on sign-off's own parasitics (flow/signoff_eco.tcl): a layout whose setup slack
# there is under signoff_eco_margin gets a round of repair that aims at signoff_eco_aim.
# Repair reaches less than it aims at once the changed nets are routed: on the layout of
# seed 3 three rounds took sign-off's slack from -0.033 to -0.006, +0.002 and +0.002 ns.
set signoff_eco_margin 0.02
set signoff_eco_aim 0.1

# Placement
set place_density uniform
# CORE_CLK's setup uncertainty for placement and its repair, 0.8 ns over the constraints'
# 0.4 ns. From placement to global routing the slice cycle's paths lost 1.1 to 1.5 ns in
# detours and buffers along the spine, more than any other path (run record on clock
# trials).
set place_setup_uncertainty 1.2
# Global placement's seed. Draws of one netlist put the decoder's fetch loop at different
# distances from the tag compare at the spine's west end, and moved setup slack on global
# routes by up to 0.8 ns on the netlist of this release. Seed 1 was the best of seeds 1 to
# 8 there, with the fetch registers 1,330 um from the tags against 1,690 to 1,750 um or a
# mirrored spine on the others (run record on sign-off closure).
set place_seed 1
set remove_synthesis_buffers 1
set spine_density_limit 0.60

# Placement regions (flow/regions.tcl), by register name as regular expressions. A slice
# pattern also gives its bank's number as an expression of the number it captures, for
# example {^u_decoder\.g_slice\[([0-7])\]\.} {$number}. Every arrangement tried at 48%
# needed more tracks across the spine than the placer's own (run record on routing at
# 48%), so the lists are empty.
set slice_patterns {}
set pocket_patterns {}
set ingest_patterns {}
set region_density 0.62
set slice_least 10.88
set region_rounds 3
set region_fanout 16

# Shares of the met1 and met2 tracks that the wire demand along the spine and across the
# pocket's mouth counts on (scripts/spine_cuts.tcl), as the global route's adjustments
# leave them
set met1_usable 0.5
set met2_usable 0.65

# The scan twin of a flop master, or "" for a cell that is no flop: df* becomes sdf*, and
# edf* (enable flops, barred in synthesis) sedf*.
# Cells whose npc shapes break npc.2 against some neighbours when they abut. Over the
# whole kit (scripts/npc_pairs.py) every such pair has conb_1 on either side or and2_0 on
# the right, so these two get a site of room before each legalization. A flipped and2_0
# (FN) has that shape on its other side, and one abutting a buf_1 so broke npc.2, so
# and2_0 gets room on both sides.
proc pad_npc_cells {} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
}

proc scan_twin {db name} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> flop]} { return "" }
    set twin sky130_fd_sc_hd__s$flop
    if {[$db findMaster $twin] eq "NULL"} { error "$name has no scan twin $twin" }
    return $twin
}

# A buffer at every port that repair left without one (flow/place.tcl, flow/eco.tcl).
# Returns how many were put back.
proc rebuffer_ports {} {
    set rebuffered 0
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {[string match scan_* $name] || $name in {core_clk trc_clk hclk scan_clk test_mode}} continue
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} continue
        # Antenna diodes on the port net are no logic
        set pins {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![string match *__diode_* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
        }
        if {[llength $pins] == 0} continue
        if {[llength $pins] == 1 && [regexp {__(buf|clkbuf|clkdlybuf|bufbuf|bufinv|inv|clkinv|clkinvlp|dlygate|dlymetal|conb)[0-9a-z]*_[0-9]+$} \
                [get_property [get_cells -of_objects $pins] ref_name]]} continue
        set plain [string map {[ _ ] _} $name]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -buffer_name ${plain}_port_buffer -net_name ${plain}_port_net
        incr rebuffered
    }
    return $rebuffered
}

# Technology, cells and SRAM, as every stage reads them
proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_liberty $::env(SLOW_LIB)
    read_liberty $::env(SRAM_LIB)
}

# Floorplan: outline, SRAM rows, rows and keep-outs, pins, tracks and taps

source $::env(FLOW_SETTINGS)
read_views
read_verilog $::env(IN_DB)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# Standard-cell area with every flop as its scan twin
set sram [$db findMaster $sram_master]
set sram_w [expr {[$sram getWidth] / double($dbu)}]
set sram_h [expr {[$sram getHeight] / double($dbu)}]
set cell_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { incr macro_count; continue }
    set twin [scan_twin $db [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {$macro_count != 9} { error "expected nine SRAM macros, found $macro_count" }

# Core size. The width is the least that holds the west gap, four banks with their
# channels and the turned record buffer with its gaps. The rows follow from the starting
# utilization: the most rows whose core, at that width, holds the scan-cell area at the
# target. The width then grows by the part of a row that is left, so that the target is
# met to a site.
set macro_area [expr {9 * $sram_w * $sram_h}]
set core_w_least [expr {$west_gap + 4 * $sram_w + 3 * $bank_channel + $bank_halo_channel + $record_gap + $sram_h + $record_gap_east}]
set core_area [expr {$cell_area / $build_utilization + $macro_area}]
set core_rows [expr {int(floor($core_area / ($core_w_least * $row_height)))}]
set rows_least [expr {int(ceil((2 * $sram_h + 2 * $bank_halo_spine + $spine_least) / $row_height))}]
if {$core_rows < $rows_least} {
    puts "flow: the netlist is smaller than the floorplan needs, utilization is under target"
    set core_rows $rows_least
}
set core_h [expr {$core_rows * $row_height}]
set core_w [expr {max($core_area / $core_h, $core_w_least)}]
set core_w [expr {round($core_w / $site_width) * $site_width}]
set utilization [expr {$cell_area / ($core_w * $core_h - $macro_area)}]
puts [format "flow: scan-cell area %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "flow: %d rows, core %.2f x %.2f um (%.2f at least), utilization %.2f%%" \
    $core_rows $core_w $core_h $core_w_least [expr {100 * $utilization}]]

set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_w [expr {$core_x1 + $die_margin_x}]
set die_h [expr {$core_y1 + $die_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
set die_area [expr {$die_w * $die_h}]
puts [format "flow: die %.2f x %.2f um, %.0f um2" $die_w $die_h $die_area]
# At build_utilization the die is over the limit, which sign-off's goals check reports; at
# the target it must not be
if {$die_area > $die_area_limit} {
    if {$build_utilization >= $target_utilization} {
        error [format "die area %.0f um2 over the limit of %.0f" $die_area $die_area_limit]
    }
    puts [format "flow: die area %.0f um2 over the limit of %.0f, built at %.0f%% against the target of %.0f%%" \
        $die_area $die_area_limit [expr {100 * $build_utilization}] [expr {100 * $target_utilization}]]
}

# Tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Image banks: slot k in bank k, banks 0 to 3 west to east in the north row (R0), banks 4
# to 7 in the south row (MX), so that port 0 of every bank faces the spine.
set bank_pitch [expr {$sram_w + $bank_channel}]
set bank_x0 [expr {$core_x0 + $west_gap}]
set keepouts {}
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_image_cache\.g_bank\[([0-7])\]\.u_bank\.u_sram$} $name -> bank]} continue
    set column [expr {$bank % 4}]
    set x [expr {$bank_x0 + $column * $bank_pitch}]
    if {$bank < 4} {
        set y [expr {$core_y1 - $sram_h}]
        $inst setOrient R0
        set spine_side [list [expr {$y - $bank_halo_spine}] $core_y1]
    } else {
        set y $core_y0
        $inst setOrient MX
        set spine_side [list $core_y0 [expr {$y + $sram_h + $bank_halo_spine}]]
    }
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    set west [expr {$column == 0 ? $core_x0 : $x - $bank_halo_channel}]
    lappend keepouts [list $west [lindex $spine_side 0] [expr {$x + $sram_w + $bank_halo_channel}] [lindex $spine_side 1]]
    incr banks
}
if {$banks != 8} { error "found $banks of the eight image banks u_image_cache.g_bank\[k\].u_bank.u_sram" }

# Record buffer: turned at the east end (port 0 west towards the formatter, port 1 east
# towards the record pins) with a routing gap on every side, where its pins land.
set record [lsearch -inline -regexp [lmap inst [$block getInsts] {string map {\\ {}} [$inst getName]}] {^u_formatter\.u_record_ram\.u_sram$}]
if {$record eq ""} { error "no record buffer u_formatter.u_record_ram.u_sram" }
set record [$block findInst $record]
set record_x [expr {$core_x0 + floor(($core_x1 - $record_gap_east - $sram_h - $core_x0) / $site_width) * $site_width}]
set record_y [expr {$core_y1 - $record_gap_north - $sram_w}]
$record setOrient MXR90
$record setLocation [um $record_x] [um $record_y]
$record setPlacementStatus FIRM
# Rows stay east of it, beyond a halo, for the buffers at its read data pins
lappend keepouts [list [expr {$record_x - $record_gap}] [expr {$record_y - $record_gap}] \
    [expr {$record_x + $sram_h + $bank_halo_channel}] $core_y1]
puts [format "flow: banks from x %.2f at a pitch of %.2f, record buffer at %.2f %.2f" $bank_x0 $bank_pitch $record_x $record_y]

# Rows: cut around the keep-outs, and drop pieces too short to hold a tap within reach
proc free_pieces {x0 x1 y0 y1 keepouts} {
    set pieces [list [list $x0 $x1]]
    foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$ky1 <= $y0 || $ky0 >= $y1} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece px0 px1
            if {$kx1 <= $px0 || $kx0 >= $px1} { lappend cut $piece; continue }
            if {$kx0 > $px0} { lappend cut [list $px0 $kx0] }
            if {$kx1 < $px1} { lappend cut [list $kx1 $px1] }
        }
        set pieces $cut
    }
    return $pieces
}
set site_master [[lindex [$block getRows] 0] getSite]
set row_index 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach piece [free_pieces $core_x0 $core_x1 $y0 $y1 $keepouts] {
        lassign $piece px0 px1
        set first [expr {int(ceil(($px0 - $core_x0) / $site_width - 1e-6))}]
        set last [expr {int(floor(($px1 - $core_x0) / $site_width + 1e-6))}]
        set sites [expr {$last - $first}]
        if {$sites * $site_width < $min_row_piece} continue
        odb::dbRow_create $block ROW_$row_index $site_master [um [expr {$core_x0 + $first * $site_width}]] [um $y0] \
            $orient HORIZONTAL $sites [um $site_width]
        incr row_index
    }
}
puts "flow: $row_index row pieces"

# Soft blockages over the channels between banks, so that the placer leaves their mouths
# to the spine free for the routes into the bank pins
for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {$bank_x0 + $column * $bank_pitch + $sram_w + $bank_halo_channel}]
    set x1 [expr {$bank_x0 + ($column + 1) * $bank_pitch - $bank_halo_channel}]
    foreach {y0 y1} [list [expr {$core_y1 - $sram_h - $bank_halo_spine}] $core_y1 $core_y0 [expr {$core_y0 + $sram_h + $bank_halo_spine}]] {
        set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
        $blockage setSoft
    }
}

# Taps; the rows next to macros are all at least min_row_piece long
tapcell -distance $tap_distance -tapcell_master $tap_cell

# Pins by interface and edge. The spine runs between the bank rows, and the north and
# south pins stand in the channels, where routes reach the banks' spine side.
set spine_y0 [expr {$core_y0 + $sram_h + $bank_halo_spine}]
set spine_y1 [expr {$core_y1 - $sram_h - $bank_halo_spine}]
proc channel {column} {
    set x0 [expr {$::bank_x0 + $column * $::bank_pitch + $::sram_w + 2}]
    set x1 [expr {$::bank_x0 + ($column + 1) * $::bank_pitch - 2}]
    return [format "%.2f-%.2f" $x0 $x1]
}
set east_end [expr {$bank_x0 + 3 * $bank_pitch + $sram_w + $bank_halo_channel}]

proc ports {args} { lmap port [get_ports $args] { get_name $port } }
set fill_low {}
set fill_high {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend fill_low "fill_data\[$bit\]"
    lappend fill_high "fill_data\[[expr {$bit + 32}]\]"
}

# West: trace input into the ingest region at the west end of the spine
set_io_pin_constraint -region [format "left:%.2f-%.2f" $spine_y0 $spine_y1] -pin_names [ports trace_*]
# North: image fill and miss request in the channels of the north row
set_io_pin_constraint -region top:[channel 0] -pin_names [concat $fill_low [ports fill_valid fill_ready]]
set_io_pin_constraint -region top:[channel 1] -pin_names $fill_high
set_io_pin_constraint -region top:[channel 2] -pin_names [ports miss_*]
# East: records, beside the record buffer's read port
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$record_y + 140}] [expr {$record_y + 540}]] -pin_names [ports rec_*]
# South, east end: AHB-Lite with its clock and reset, under the configuration pocket
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $east_end [expr {$core_x1 - 20}]] -pin_names [ports ahb_* hclk hresetn]
# South: scan and test in the first and third channel of the south row, the trace clock
# and reset in the west gap, the scan clock and core reset beside the CORE_CLK entry
set_io_pin_constraint -region bottom:[channel 0] -pin_names [ports scan_in* scan_en test_mode]
set_io_pin_constraint -region bottom:[channel 2] -pin_names [ports scan_out*]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $core_x0 $bank_x0] -pin_names [ports trc_clk trc_rst_n]
set_io_pin_constraint -region bottom:[channel 1] -pin_names [ports scan_clk core_rst_n]

# core_clk at the centre of the south edge, on a met2 track
set clock_x [expr {0.23 + round(($die_w / 2 - 0.23) / 0.46) * 0.46}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $clock_x 0.5] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def

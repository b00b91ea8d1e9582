# Power grid: met1 rails, met4 and met5 straps over the whole die, SRAMs joined through
# their vccd1 and vssd1 pins, and supply pins at the west and east ends of the met5 straps

source $::env(FLOW_SETTINGS)
read_views
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The record buffer is turned, so its met4 supply pins run east to west, under the met5
# straps rather than across them. One ground and one power strap are laid exactly over its
# lowest vssd1 and vccd1 bars, 3.4 um apart, and the rest follow at the pitch.
set record [$block findInst u_formatter.u_record_ram.u_sram]
if {$record eq "NULL" || [$record getOrient] ne "MXR90"} { error "the record buffer is not placed turned (MXR90)" }
set lowest {}
foreach name {vssd1 vccd1} {
    set low {}
    foreach mpin [[[$record getMaster] findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "met4"} { lappend low [$box xMin] }
        }
    }
    # MXR90 puts the master's x along the placed y
    lappend lowest [expr {([[$record getBBox] yMin] + [tcl::mathfunc::min {*}$low]) / double($dbu)}]
}
lassign $lowest ground_y power_y
set strap5_spacing [expr {$power_y - $ground_y - $strap5_width}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
# pdngen places a strap by its centre line
set strap5_offset [expr {fmod($ground_y + $strap5_width / 2 - $core_y0, $strap5_pitch)}]

# Core grid. The met4 straps stop at the SRAMs, whose own met4 supply pins take their
# place there; the met5 straps run over everything from the west edge to the east edge.
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}] \
    -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset \
    -spacing $strap5_spacing -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the met5 straps cross their met4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -halo 2.0
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins: a short piece at each end of every met5 strap, so that the grid is fed
# from the west and east edges only
set die [$block getDieArea]
set feed [expr {round($feed_length * $dbu)}]
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    set pins 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia]} continue
            foreach edge [list [$die xMin] [$die xMax]] {
                if {[$box xMin] > $edge || [$box xMax] < $edge} continue
                set x0 [expr {$edge == [$die xMin] ? $edge : $edge - $feed}]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 $x0 [$box yMin] [expr {$x0 + $feed}] [$box yMax]
                $bpin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    if {$pins == 0} { error "no met5 strap of $net_name reaches the die edge" }
    puts "flow: $net_name fed by $pins pins at the west and east ends of its met5 straps"
}

write_db $::env(OUT_DIR)/$::env(DESIGN).odb
write_def $::env(OUT_DIR)/$::env(DESIGN).def

# Pictures of a layout from its DEF: the placement, and the congestion estimated from the
# placed pins (RUDY)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

set name [file rootname [file tail $::env(DEF)]]
set die [[ord::get_db_block] getDieArea]
set width_px [expr {[info exists ::env(WIDTH_PX)] ? $::env(WIDTH_PX) : 2400}]
set resolution [expr {[$die dx] / 1000.0 / $width_px}]
set placement [file join $::env(OUT_DIR) ${name}_placement.png]
set congestion [file join $::env(OUT_DIR) ${name}_congestion.png]

# The display controls exist only inside the viewer, which runs these lines and closes
gui::show [subst -nocommands {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $resolution $placement
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -resolution $resolution $congestion
}] false
puts "picture: $placement $congestion"

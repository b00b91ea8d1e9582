# Synthesis with gatesyn: gatesyn tools/synth.tcl NAME=VALUE ..

foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} { error "expected NAME=VALUE, got '$word'" }
  set setting($name) $value
}
foreach name {top files sdc netlist cell_lib sram_lib tech_lef cell_lef sram_lef threads} {
  if {![info exists setting($name)]} { error "synth.tcl needs $name=" }
}
foreach name {include params defines dont_use keep_units} {
  if {![info exists setting($name)]} { set setting($name) {} }
}
set out [file dirname $setting(netlist)]
file mkdir $out

set_thread_count $setting(threads)

# Libraries: the slow corner first, since it sets the units, then the SRAM view
read_liberty -dont_use $setting(dont_use) $setting(cell_lib) $setting(sram_lib)
read_lef $setting(tech_lef) $setting(cell_lef) $setting(sram_lef)

# Registers as written, so that equivalence, scan and the crossing check find every one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -per_port -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}
set_port_buffer sky130_fd_sc_hd__buf_4

set rtl_options {}
foreach dir $setting(include) { lappend rtl_options -include $dir }
foreach pair $setting(params) { lappend rtl_options -parameter $pair }
foreach pair $setting(defines) { lappend rtl_options -define $pair }
# For the per-unit cell counts of the specification only: the units stay apart, so the
# counts include what the timing of their own paths adds, but nothing is shared over borders
if {$setting(keep_units) ne ""} { set_keep_hierarchy -over_ports $setting(keep_units) }

read_rtl -top $setting(top) {*}$rtl_options {*}$setting(files)
link_design $setting(top)

# The clock muxes, regional gates and synchronizer flops are instantiated on purpose.
# Keep them by name even where an enable is constant, so that the clock plan stays intact.
set kept {}
foreach pattern {*u_core_clk_mux.u_cell *u_trc_clk_mux.u_cell *u_hclk_mux.u_cell *u_gate_*.u_cell *stage1_q* *stage2_q*} {
  foreach cell [get_cells -quiet $pattern] { lappend kept $cell }
}
if {[llength $kept]} { set_dont_touch $kept }
puts "synth.tcl: [llength $kept] clock, gate and synchronizer cells kept"

read_sdc -read_dir /opt/signoff $setting(sdc)

synthesize -effort high -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $setting(netlist)

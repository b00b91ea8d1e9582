# Run-time copy of the SRAM Liberty without its 0.04 ns input slew limit:
# tclsh scripts/sram_view.tcl IN.lib OUT.lib
# No cell drives that slew, and repair stops at the slow corner while the limit stands.
# The SDC's set_max_transition holds these pins instead.

lassign $argv source target

set in [open $source r]
set text [read $in]
close $in

set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$\n} $text {} text]
if {$removed == 0} { error "no 0.04 ns max_transition found in $source" }

file mkdir [file dirname $target]
set out [open $target.tmp w]
puts -nonewline $out $text
close $out
file rename -force $target.tmp $target
puts "sram_view: $removed pin limits removed, written to $target"

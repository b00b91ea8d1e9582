# Slew, load and long-wire repair. laypnr's -case_ports also buffers the nets of ports under
# case analysis (scan_en and test_mode), which otherwise keep all their loads on one net.
# Sourced by flow/place.tcl and flow/eco.tcl, which set the slew margin in percent.
repair_design -case_ports -slew_margin $slew_margin

# Slew, load and long-wire repair after placement. laypnr's -case_ports also buffers the
# nets of ports under case analysis (scan_en and test_mode), which otherwise keep all their
# loads on one net. Sourced by flow/place.tcl.
repair_design -case_ports

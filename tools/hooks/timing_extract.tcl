# Extraction for timing on the routed layout: laypnr's -for_timing prices exactly the nets
# that can decide timing or a limit. Sourced by flow/droute.tcl and flow/eco.tcl.
extract_parasitics -for_timing -ext_model_file $rules

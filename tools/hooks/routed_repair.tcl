# Timing repair on the routed layout: laypnr's own command, which extracts, repairs setup
# and hold, and routes the changed nets again. Sourced by flow/droute.tcl and flow/eco.tcl,
# which set the rounds and the setup and hold margins.
repair_routed_timing -rounds $repair_rounds -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]

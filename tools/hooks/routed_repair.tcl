# Timing repair on the routed layout: laypnr's own command, which extracts, repairs setup
# and hold, and routes the changed nets again. Sourced by flow/droute.tcl and flow/eco.tcl,
# which set the rounds.
repair_routed_timing -rounds $repair_rounds -all_gains -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]

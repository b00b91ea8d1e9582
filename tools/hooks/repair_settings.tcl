# Settings of laypnr's repair for placement, the clock stage and the stages on global and
# detailed routes. The core has room to spare, so a percent of the period is priced at
# 20% of area, and repair runs its extra rounds. Timing-driven global placement may also
# rebuild cones of logic (-placement_remap); without it the high effort adds nothing to
# that step.
set_opt_config -area_per_period 20 -effort high -placement_remap 1

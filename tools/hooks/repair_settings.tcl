# Settings of laypnr's repair for the stages on global and detailed routes. The core has
# room to spare, so a percent of the period is priced at 20% of area, and repair runs its
# extra rounds.
set_opt_config -area_per_period 20 -effort high

# flamenco_trd, synthesis only: the functional constraints with 1.2 ns more setup
# uncertainty on CORE_CLK (1.6 ns in all)
#
# Synthesis stops once its own estimate of the layout meets the clock. On the image banks'
# half-cycle read paths into the decoder, and on the full-cycle decoder paths beside them,
# the routed layout came out 0.5 to 0.8 ns worse than that estimate (run record on
# decoder timing): with 0.8 ns more here the routed layout still missed by 0.2 ns, with
# 1.2 ns it met. Synthesis cannot meet the clock with all of this margin and says so, but
# it builds those paths faster for it. Placement, routing and sign-off time the block with
# the functional constraints alone.

source constraints/flamenco_trd.func.sdc
set_clock_uncertainty -setup 1.6 [get_clocks CORE_CLK]

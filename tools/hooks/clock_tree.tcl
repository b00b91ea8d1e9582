# The local trees behind the regional gates and the TRC_CLK and HCLK trees, with laypnr's
# own options: a skew bound of 0.2 ns, which the local band of plus or minus 0.1 ns allows
# (0.1 ns gave the cache tree eight levels and 2.1 ns, 0.2 ns seven levels and 1.5 ns),
# and no copies of the regional gates, whose names the clock plan fixes. Sourced by
# flow/cts.tcl with the lists of tree nets.
clock_tree_synthesis -clk_nets $tree_nets -max_skew 0.2 -no_gate_clones

# The ungated registers' trees in a run of their own, with a bound of 0.3 ns. At 0.2 ns the
# tree of the 335 configuration and synchronizer registers took a level of buffers more
# on one placement and put them 0.25 ns after the sinks' aim, where no delay cell can
# take time back. In a run of their own on the same placement they came at 3.07 ns.
clock_tree_synthesis -clk_nets $ungated_tree_nets -max_skew 0.3 -no_gate_clones

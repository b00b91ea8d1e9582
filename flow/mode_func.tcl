# Functional constraints as the named mode func, once the tree is built, so that the shift
# mode can join it later in the same session

set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Settings of the layout tool for the clock tree builder, sourced by flow/LEVEL/cts.tcl: the limit on
# the tree's skew, routing's share included, in ps.
set tree_skew_options [list -max_skew 25]

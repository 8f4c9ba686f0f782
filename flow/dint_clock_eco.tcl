# clock ECO on the routed database (flow/clock_eco.tcl)
# The clock tree stage builds the trees with their pin buffers and matches
# the clk_cfg and clk_mem register means to clk_core's on placement
# parasitics. This stage trims that match on the extraction of the routed
# database and delays the few sinks that arrive far ahead of the rest.

# sizes that may replace the root delay buffers of clk_cfg and clk_mem,
# which cts.tcl inserted to match their register mean to clk_core's
set clock_delay_options {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# targets, checked at the slow corner on the prediction of the round
# Skew and the pair spread keep 0.1 ns and 0.15 ns under the limits of 0.6
# and 0.3 ns (flow/dint_clock.tcl), for the reroute and the ECO loop after.
set clock_eco_skew_target_ns 0.5
set clock_eco_pair_target_ns 0.15

# sinks that arrive earlier than the latest sink by more than the skew target
# get a delay buffer on their clock pin; in P9 these were two lockup latches
# and five registers on clock-gated branches of one or two sinks. More than
# this many is a tree fault, not a tail.
set clock_sink_delay_cell sg13g2_buf_2
set clock_sink_delay_limit 16

# cell added ahead of a root delay chain while the predicted shift-mode skew
# is over the skew target (the size that the clock tree stage inserts), and
# at most this many; each adds about 0.07 ns at the slow corner
set clock_delay_insert_cell sg13g2_buf_4
set clock_delay_insert_limit 6

# an SRAM clock pin on a trunk net gets a leaf buffer when its driver lies
# farther than this (Manhattan distance); bank 0's A_CLK lay about 1,120 um
# from its driver in F18
set clock_macro_trunk_um 500

# clock ECO on the routed database (flow/clock_eco.tcl)
# In pass P9 each clock port drove the wire to its tree root at the centre of
# its registers from the chip's driver (sg13g2_buf_2 in the constraints):
# clk_core 328 fF at 1.04 ns slew, 0.81 ns in the pin alone, clk_cfg 264 fF
# and clk_mem 140 fF. The own clock figure check then read clk_core at the
# slow corner at 3.019 ns insertion, 0.604 ns skew and 0.307 ns from clk_cfg,
# against 3.0, 0.6 and 0.3 ns.

# a buffer at each clock pin drives the wire to the root
set clock_pin_buffer sg13g2_buf_16

# delay cells that may replace the root delay cells of clk_cfg and clk_mem,
# which cts.tcl inserted to match their register mean to clk_core's
set clock_delay_options {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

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

# read by the clock tree stage, which make does not run yet

# tree cells and limits
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters stay
# at 8 sinks and the root is buffered every 100 um.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_buffer_distance 100

# trunk from the south centre pin into the spine
# A chain of sg13g2_buf_16 about 600 um apart carries clk_core and clk_cfg from
# the south channel to the spine, so that insertion stays near 2.2 ns.
set clock_trunk_spacing 600

# targets measured after the tree
set clock_insertion_max_ns 3.0
set clock_skew_max_ns 0.6
set clock_pair_match_ns 0.3

# macro clock pins
# The SRAM clock pins are taken off the nets before the tree is built and
# joined to leaf nets of the register tree afterwards, with a lead of about
# 0.3 ns on the register mean; the builder would otherwise give them a tree of
# their own.
set macro_clock_lead_ns 0.3

# hold repair
set hold_margin_ns 0.03

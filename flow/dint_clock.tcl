# tree cells and limits
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters stay
# at 8 sinks.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_tree_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 100

# leaf buffers
# A cluster loads its buffer with about 45 fF, half clock pins and half wire.
# Left to itself the builder chose sg13g2_buf_16 for every leaf, whose own
# internal power was 11.4 mW of the 33.6 mW clock network of release 1.0.
# sg13g2_buf_4 drives the cluster at about 0.09 ns of slew at the slow corner.
set clock_leaf_buffer sg13g2_buf_4

# balancing loads
# A trial with and without the builder's dummy loads gave clk_core skew
# 3 ps apart, and they took 1.6 mW in release 1.0, so none are inserted.

# trunk spacing
# At 100 um apart clk_core took 20 stages and 3.6 ns. At 600 and 1000 um the
# builder still leaves branch points unbuffered, so that single buffers drive
# 16 and 32 sinks. With -branching_point_buffers_distance it buffers every
# level of the H-tree instead, which took clk_core to 3.2 ns. The spacing
# stays at 300 um, and the repeaters that it puts along the longer segments
# are removed after the tree: a clock wire has 0.44 ohm/um, so one buffer
# drives a 945 um segment with about 0.04 ns of wire delay, where each
# repeater added 0.14 ns and a buffer's power.
set clock_buffer_distance 300

# trunk wires
# The fitted layers have nearly the same resistance (0.44 ohm/um), and a
# wider wire would only add capacitance that switches every cycle, because
# the buffers' own resistance sets the stage delay. The trunk therefore keeps
# the default rule on the routing file's clock layers.

# buffer sizes
# Each tree buffer becomes the smallest of sg13g2_buf_4, buf_8 and buf_16
# that drives at most this load per unit of drive, that is 60 fF for a
# buf_4. That keeps every stage near 0.12 ns of slew at the slow corner and
# under 0.1 ns at the typical one, against the limit of 0.15 ns there.
set clock_load_per_drive_ff 15

# a buffer at each clock pin drives the wire to the root
set clock_pin_buffer sg13g2_buf_16

# clk_cfg and clk_mem delays
# The two smaller trees reach their registers 0.9 to 1.0 ns before clk_core.
# The gap is made up by a chain of ordinary buffers at their roots, whose
# delay follows the tree buffers' over the corners and whose edges stay
# sharp, where delay cells gave slow edges.
set clock_delay_buffer sg13g2_buf_4

# targets measured after the tree
set clock_insertion_max_ns 3.0
set clock_skew_max_ns 0.6
set clock_pair_match_ns 0.3

# macro clock pins
# The SRAM clock pins should lead the register mean by about 0.3 ns, which
# helps the bank read path and the SRAM input hold.
set macro_clock_pins {A_CLK B_CLK}
set macro_clock_lead_ns 0.3
set macro_tap_reach 400

# hold repair
set hold_margin_ns 0.03

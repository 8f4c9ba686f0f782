# tree cells and limits
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters stay
# at 8 sinks.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 100

# trunk spacing
# The upper levels of each tree are chains of sg13g2_buf_16. At 100 um apart
# clk_core took 20 stages and 3.6 ns. At 600 um the builder left branch
# points unbuffered, so that single buffers drove 16 and 32 sinks.
set clock_buffer_distance 300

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

# patches applied to a copy of the frozen RTL
set eco_patches [lsort [glob -nocomplain eco/*.patch]]

# a round repairs only what the routed database misses
set eco_setup_margin_ns 0.0
set eco_hold_margin_ns 0.01

# cells that a round may add
set eco_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd3_1}

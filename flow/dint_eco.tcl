# patches applied to a copy of the frozen RTL
set eco_patches [lsort [glob -nocomplain eco/*.patch]]

# targets of a round
# Setup aims 0.1 ns above zero: in run F1 the flow's extraction read the
# worst setup path 0.062 ns better than sign-off's (-0.089 against -0.151).
set eco_setup_margin_ns 0.1
set eco_hold_margin_ns 0.01

# cells that a round may add
set eco_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd3_1}

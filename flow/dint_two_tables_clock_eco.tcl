source flow/dint_clock_eco.tcl

# last cell of a root delay chain
# It drives the wire to its tree's root. In release 1.2 the trim made that
# cell of clk_mem an sg13g2_buf_2, which drove 152 fF at 0.49 ns of slew at
# the slow corner at the start of every binding clk_mem path, so it is sized
# for that load and the cells before it trim the delay.
set clock_root_delay_options {sg13g2_buf_8 sg13g2_buf_16}

source flow/dint_clock_eco.tcl

# last cell of a root delay chain
# It drives the wire to its tree's root. In release 1.2 the trim made that
# cell of clk_mem an sg13g2_buf_2, which drove 152 fF at 0.49 ns of slew at
# the slow corner at the start of every binding clk_mem path, so the trim may
# not give it a buf_2. In the derivative's release run D3 the options buf_8
# and buf_16 alone took 0.150 ns from the only delay cell of clk_mem's chain,
# and clk_mem's register mean ended 0.323 ns before clk_core's in shift mode,
# so buf_4, the size that the clock tree stage inserts, stays an option.
set clock_root_delay_options {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

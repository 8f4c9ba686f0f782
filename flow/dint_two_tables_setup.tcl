source flow/dint_setup.tcl

# registers of SRAM outputs that face another macro
# The write-combining buffer's read data is captured on clk_mem at its pin
# edge, whose band faces the prefetch buffer. Moved to the band's end, where
# the placer had pulled them further east, two of its registers ended 680 um
# from their pins behind two repeaters, and clk_mem kept 0.017 ns at the
# derivative's first placement. The registers of this master's outputs are
# placed at their pins inside the band instead, and bank 0's keep the band's
# end.
set macro_band_register_masters [list $buffer_master]

# bands above and below the write-combining buffer
# At 60 um, the first global route of the derivative ended with 65
# overflows, all horizontal, in the band between bank 0 and the buffer and at
# its east mouth, where bank 0's read data meets the nets to tdi_mem. The
# derivative's core is 30 um taller than release 1.1's, and both bands take
# that height and a little of the spine.
set buffer_band 90.0

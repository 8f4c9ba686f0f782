Placement P3 and P4: the AXI4 write response input
==================================================

P3 (commit 777e02e), the first placement with the time deinterleaver, missed clk_mem by 0.620 ns:

::

   Startpoint: axi_bvalid (input port clocked by clk_mem)
   Endpoint: deinterleaver_memory.readable[0]$_DFF_PN0_
      3.400    3.400 ^ input external delay
      1.112    4.204 v _069808_/Y (sg13g2_nand2_2)
      ...      rebuffer61167 .. rebuffer61148 (18 sg13g2_buf_1 in series)
      7.934   data arrival time
     -0.620   slack (VIOLATED)

All 76 failing clk_mem endpoints started at axi_bvalid. The write response fed the slot counters
directly, so after the 3.4 ns input delay and 0.33 ns of uncertainty only about 3.9 ns remained for
the compare and count logic, and setup repair added a chain of buffers instead of shortening it. The
response was put through a register in tdi_mem (commit c491d81), which delays the acknowledgement of a
burst by one clk_mem cycle. P4 met clk_mem at +0.280 ns, with its worst path now the
write-combining buffer's read data into its capture register, as planned.

Zipaquira-DINT integration notes
================================

Zipaquira-DINT sits between the soft demapper and the layered LDPC decoder and has one instance on the
chip. These notes list what the chip and its software must provide. The port and register behaviour is
specified in doc/interface.rst and the implementation in doc/plan.rst.

Clocks and resets
-----------------

clk_core (85 MHz) and clk_cfg (42.5 MHz) must come from the same source with their rising edges
aligned, because every path between them is timed as a synchronous path and no synchronizer stands on
it. clk_mem (125 MHz) comes from the DRAM controller and may have any phase. In scan shift the test
clock drives all three clock pins.

Each domain has its own active-low reset. rst_mem_n must be asserted together with the reset of the
DRAM controller's AXI4 port, because it drops every outstanding AXI4 transaction without completing
it. rst_core_n and rst_cfg_n may be asserted alone at any time. A reset must be held for at least
three cycles of its clock.

Decoder interface
-----------------

The decoder receives every frame as 360-LLR groups in parity-interleaved order. A DVB-S2X transmitter
has no parity interleaver, so a DVB-S2X frame's parity part leaves the block in accumulator order, and
the decoder must apply its own parity permutation to it. The block cannot do this permutation, which
would need a transpose of up to 135 by 360 LLRs per column.

``grp_ready`` reaches the output register through a buffer tree of about 1.5 ns, inside its 5.9 ns
budget, so it may be driven combinationally by the decoder within the 5.5 ns input delay.

Demapper interface
------------------

The demapper presents at most one cell per clk_core cycle, or one per four cycles while the time
deinterleaver is on. It marks the first cell of each frame with ``llr_sof`` and gives the format and
code-rate identifier on ``llr_mode``. While the time deinterleaver is on, these marks describe the
cell's place after deinterleaving, and ``llr_mode[7]`` marks every cell that lies on row 0 of the
convolutional interleaver. The demapper computes both from the signalled interleaver parameters.

DRAM
----

The time deinterleaver needs a ring of 2^TDI_RING 64-bit slots at TDI_BASE, at least R·(R - 1) + 256
slots for R rows, aligned to its size. At R = 1,024 this is 2^20 slots (8 MiB). At one cell every four
clk_core cycles the block writes and reads 42.5 Mword/s each, 34% of each AXI4 data channel at 125 MHz.
The write buffer holds 256 slots, so the block rides out an AXI4 write stall of about 12 us
(256 × 4 × 11.764 ns). A longer stall loses cells, which are counted, and the frames that hold them
are discarded. Every later frame stays correct.

Software
--------

A format is programmed while it is disabled and enabled last, with one write of FORMAT. A group table
is loaded by writing its tag with the valid bit low, then the 180 entries, then the tag with the valid
bit high. A write that would change a format or table that a stored frame uses is refused with SLVERR,
and STATUS shows which formats and tables are in use. With two tables, the table of the next code rate
is loaded while the previous frame drains. The skew registers of each format come from the bank check
(model/bank_check.py) for that layout.

Physical
--------

The block is a rectangle of about 3.7 by 2.5 mm, wide west to east, with the LLR input on the west
edge, the group output on the east edge, the AXI4 port and clk_mem in the north channel between banks
0 and 1, and clk_core, clk_cfg, the resets, the AXI4-Lite port and scan on the south edge. Signals use
Metal1 to Metal5. The block's grid uses Metal5 and TopMetal1, and TopMetal2 belongs to the chip, whose
straps feed the block's TopMetal1 straps where they cross them. Its static IR drop, at most 3% per
rail, adds to the chip's own.

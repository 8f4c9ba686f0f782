===================
Zipaquira-DINT plan
===================

Zipaquira-DINT is the soft-bit and time deinterleaver of the DVB-S2X and ATSC 3.0 demodulator. It sits
between the soft demapper and the layered LDPC decoder and has one instance on the chip. It accepts one
cell of two to eight 6-bit LLRs per clk_core cycle on its west edge. For ATSC 3.0 the cells can first
pass through a convolutional time deinterleaver (TDI), whose store is external DRAM behind a 32-bit
AXI4 master. The block then undoes the column-twist block interleave and the group-wise interleave and
delivers each frame on its east edge as 360-LLR circulant groups, 40 LLRs per beat, in the
parity-interleaved order that the decoder expects. A long frame of 64,800 LLRs leaves in 1,620 beats
and a short frame of 16,200 LLRs in 405 beats.

The block is one flat level, ``dint``, in IHP SG13G2 at 85 MHz. It contains eight single-port banks
(RM_IHPSG13_1P_2048x64_c2_bm_bist), two two-port TDI buffers (RM_IHPSG13_2P_512x32_c2_bm_bist) and
78,179 standard cells as synthesized (the plan estimated 31,000; runs/size.rst). A separate TDI partition would put two of the three clock trees
inside a hard macro and make the clk_core to clk_cfg insertion match and the scan links between trees
harder to close, so the block is implemented flat and signed off as one level.

Data flow and units
===================

A cell is registered at the west port and, with the TDI on, is written to DRAM and read back in
deinterleaved order before it enters frame tracking. The column crossbar hands each LLR of an accepted
cell to the column that owns it, and the word combiner of each column gathers ten LLRs of consecutive
codeword positions into a 60-bit word. Completed words wait in a four-entry queue per combiner until
the bank port of their bank takes them. When the frame is complete, the read sequencer walks the output
groups in the order given by a group table, reads four words per beat from four banks, and the beat
aligner and output stage deliver the beat on the east port.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - clock
     - function
   * - cell_input
     - clk_core
     - West port register, choice between the port and the TDI stream, frame tracking, drops,
       truncation and stray cells
   * - tdi_core
     - clk_core
     - Packs cells into 64-bit slots in the write-combining buffer, row-0 synchronisation, unpacks
       deinterleaved cells from the prefetch buffer, poisoned cells
   * - tdi_mem
     - clk_mem
     - AXI4 master, write bursts from the write-combining buffer, overwrite guard, convolutional read
       addresses, prefetch, reads only of acknowledged slots
   * - format_table
     - clk_core
     - Four write formats programmed by software, one view for the write side and one for the read
       side
   * - column_crossbar
     - clk_core
     - Lane to column permutation, per-column position counters with twist and wrap, two-part column
       layout, direct mode
   * - word_combiner (x8)
     - clk_core
     - Gathers ten LLRs into a word with a per-LLR mask, closes partial words, holds a four-entry write
       queue. Instance 0 also serves direct mode.
   * - frame_slots
     - clk_core
     - Ownership of the two frame slots between the write and read sides
   * - bank_port (x8)
     - clk_core
     - Picks one write among the queue heads for its bank or one beat read, merges two masked writes to
       one address, command register, SRAM, read data capture at the pins
   * - read_sequencer
     - clk_core
     - Table choice, output group order, bank and row of the four words of each beat, beat issue rule,
       output credits
   * - group_table
     - clk_core
     - GROUP_TABLES tables of 180 8-bit entries, each with a code-rate tag (one table as shipped)
   * - beat_aligner
     - clk_core
     - Puts the four words of a beat in order from their rotated banks
   * - output_stage
     - clk_core
     - Four-entry FIFO, output register held directly by grp_ready, group index and frame markers
   * - cfg_slave
     - clk_cfg
     - AXI4-Lite slave
   * - cfg_regs
     - clk_cfg
     - Configuration registers and the clk_cfg side of the access bridge to clk_core
   * - core_regs
     - clk_core
     - Decodes core-domain addresses to the format and group table ports, status, event counters

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated only through the wrappers
bank_sram, tdi_buffer_sram, clock_gate, sync_cell and reset_sync.

Write formats
-------------

The column layout of a frame is described by a write format. Software programs four formats
(PROFILES) in format_table, and each frame selects one by llr_mode[1:0] at its start cell. A format
register can only be written while its format is disabled.

.. list-table:: Fields of a write format
   :header-rows: 1
   :widths: 20 80

   * - field
     - meaning
   * - enable
     - Frames that select a disabled format are dropped.
   * - direct
     - The frame is not bit-interleaved (direct mode).
   * - short
     - Frame length 16,200 instead of 64,800.
   * - order
     - Modulation order m, 2 to 8.
   * - lane_map
     - Column c takes lane lane_map[c].
   * - rows1, rows2
     - Cells in part 1 and part 2 of the column layout (rows2 = 0 when there is no part 2).
   * - end1
     - Position at which part 1 ends, m x rows1. It can exceed the frame length.
   * - first[c]
     - First position written by column c, start1[c] plus its twist.
   * - start1[c], start2[c]
     - Start of the part-1 and part-2 segments of column c.
   * - skew1[c], skew2[c]
     - Bank rotation of rows that begin in the part-1 or part-2 segment of column c.

The mode byte of a cell carries the format, the code rate and the TDI marker.

.. list-table:: llr_mode
   :header-rows: 1
   :widths: 15 85

   * - bits
     - use
   * - [1:0]
     - Write format index
   * - [6:2]
     - Code-rate identifier. Rate 0 is the natural group order and needs no table.
   * - [7]
     - TDI row-0 marker, read only while the TDI is on

The table tag of a frame is llr_mode[6:0] of its start cell.

Storage
=======

Positions, words, rows and slots
--------------------------------

Storage follows codeword order. Word w of a frame holds the interleaved codeword positions 10w to
10w+9, and the LLR at offset i lies in bits [6i+5:6i] of the 64-bit SRAM word. Bits 63:60 are not used
and are written with mask 0. Hardware carries a position as ``{word[12:0], offset[3:0]}`` and not in
linear form. A 360-LLR group is 36 words and a beat four words, so no beat needs an LLR shift.

.. list-table:: Frame geometry
   :header-rows: 1
   :widths: 28 18 18

   * - quantity
     - long frame
     - short frame
   * - LLRs
     - 64,800
     - 16,200
   * - words of ten LLRs
     - 6,480
     - 1,620
   * - groups of 360 LLRs
     - 180
     - 45
   * - beats (nine per group)
     - 1,620
     - 405
   * - rows per slot (eight words per row)
     - 810
     - 203 (the last row half used)

The row of word w in slot s is ``{s, w[12:3]}``, so slot 0 occupies rows 0 to 809 and slot 1 rows
1,024 to 1,833. Long frames use 1,620 of the 2,048 rows of each bank. Two slots are used in turn, so
one frame can be written while the previous one drains.

Column layout
-------------

A bit-interleaved frame of order m has m columns. In part 1 (cells t < rows1) column c takes the LLR of
lane lane_map[c] and writes the next position of its part-1 segment, which runs from start1[c] to the
next segment start (end1 for the last column). It begins at first[c] and wraps from the segment end to
start1[c], which implements the column twist. The DVB-S2 and DVB-S2X column layout has one part, with
rows1 = ceil(N/m) and start1[c] = c x rows1.

The ATSC 3.0 type A block interleaver has a second part when the number of groups G is not a multiple
of m. Part 1 then has rows1 = floor(G/m) x 360 cells and part 2 has rows2 = (G mod m) x 360 / m cells.
In part 2 (cells t >= rows1) column c writes start2[c] + (t - rows1) without twist, with
start2[c] = end1 + c x rows2. For 256QAM in a long frame this gives rows1 = 7,920 and rows2 = 180, so
column 1 starts at position 7,920, part 1 ends at 63,360, and the part-2 segments start at
63,360 + 180c.

When N is not a multiple of m (128APSK), end1 = m x rows1 exceeds N and the positions from N to end1
are padding. They fall at the end of the last column and are dropped. A long 128APSK frame has
rows1 = 9,258, end1 = 64,806 and six padding positions.

A DVB-S2X QPSK frame is not bit-interleaved. In direct mode lane j of cell t goes to position
m x t + j, all lanes go to combiner 0, and rows1 = N/m (rounded up). Combiner 0 then completes a word
every five cycles, and consecutive words fall in consecutive banks.

.. list-table:: Column layouts without twist
   :header-rows: 1
   :widths: 8 9 12 10 8 10 9 16 18

   * - order
     - frame
     - layout
     - rows1
     - rows2
     - end1
     - padding
     - start phase (start mod 10)
     - most words closed in one cycle
   * - 2
     - long
     - one part
     - 32,400
     - 0
     - 64,800
     - 0
     - 0
     - 2
   * - 3
     - long
     - one part
     - 21,600
     - 0
     - 64,800
     - 0
     - 0
     - 3
   * - 4
     - long
     - one part
     - 16,200
     - 0
     - 64,800
     - 0
     - 0
     - 4
   * - 5
     - long
     - one part
     - 12,960
     - 0
     - 64,800
     - 0
     - 0
     - 5
   * - 6
     - long
     - one part
     - 10,800
     - 0
     - 64,800
     - 0
     - 0
     - 6
   * - 7
     - long
     - one part
     - 9,258
     - 0
     - 64,806
     - 6
     - 0, 8, 6, 4, 2, 0, 8
     - 2
   * - 8
     - long
     - one part
     - 8,100
     - 0
     - 64,800
     - 0
     - 0
     - 8
   * - 8
     - long
     - two parts
     - 7,920
     - 180
     - 63,360
     - 0
     - 0
     - 8
   * - 2
     - short
     - one part
     - 8,100
     - 0
     - 16,200
     - 0
     - 0
     - 2
   * - 2
     - short
     - two parts
     - 7,920
     - 180
     - 15,840
     - 0
     - 0
     - 2
   * - 3
     - short
     - one part
     - 5,400
     - 0
     - 16,200
     - 0
     - 0
     - 3
   * - 4
     - short
     - one part
     - 4,050
     - 0
     - 16,200
     - 0
     - 0
     - 4
   * - 4
     - short
     - two parts
     - 3,960
     - 90
     - 15,840
     - 0
     - 0
     - 4
   * - 5
     - short
     - one part
     - 3,240
     - 0
     - 16,200
     - 0
     - 0
     - 5
   * - 6
     - short
     - one part
     - 2,700
     - 0
     - 16,200
     - 0
     - 0
     - 6
   * - 6
     - short
     - two parts
     - 2,520
     - 180
     - 15,120
     - 0
     - 0
     - 6
   * - 7
     - short
     - one part
     - 2,315
     - 0
     - 16,205
     - 5
     - 0, 5, 0, 5, 0, 5, 0
     - 4
   * - 8
     - short
     - one part
     - 2,025
     - 0
     - 16,200
     - 0
     - 0, 5, 0, 5, 0, 5, 0, 5
     - 4
   * - 8
     - short
     - two parts
     - 1,800
     - 225
     - 14,400
     - 0
     - part 1: 0, part 2: 0, 5, 0, 5, 0, 5, 0, 5
     - 8
   * - 2
     - long, short
     - direct
     - 32,400 or 8,100
     - 0
     - 64,800 or 16,200
     - 0
     - not applicable
     - 1

Columns whose segments start at the same phase close their words in the same cycle. The table leaves
out the end-of-frame flush, in which each column closes a word in the last cycle. A segment whose
start is not a multiple of ten shares its first word with the previous column, and that word is
written as two masked halves.

Bank mapping
------------

The bank of word w is ``(w mod 8 + skew[seg]) mod 8``, where seg is the segment that contains the first
position of the row that holds the word (word w with its three low bits cleared, offset 0). That segment
is the last one in codeword order whose start is at or before this position. Part-1 segments use skew1,
part-2 segments use skew2, and direct mode uses skew1[0].

All eight words of a row share one skew. Adding a constant modulo 8 permutes the values of w mod 8,
so the rotation is a bijection within a row and the eight words of a row occupy all eight banks. A
beat reads words 36g + 4j to 36g + 4j + 3. The first of these is a multiple of four, so the four words
lie in one row and in the banks b0 to b0 + 3 modulo 8, with b0 = (w mod 8 + skew) mod 8. A beat
therefore reads four different banks.

The skew sets are chosen per format so that the words that close in the same cycle fall in different
banks. For a layout whose columns start at phase 0 and have no twist, column c closes word
floor(start1[c]/10) + k in cycle 10k + 9, and skew1[c] = (c - floor(start1[c]/10)) mod 8 puts that word
in bank (k + c) mod 8, which differs for each column. A row that contains the start of a segment takes
the skew of the earlier segment, so the first words of a column can meet a word of another column in one
bank. A twist shifts the phase of its column. The skew sets of the testbench formats are
found by a search over the word pairs that close in one cycle and are confirmed by the bank check.

Write queues and arbitration
----------------------------

At one cell per cycle a column closes at most one word every ten cycles, and all columns together close
at most 0.8 words per cycle. A beat per cycle reads four of the eight banks. At the last cell of a frame
each column closes its partial word, and in the worst case several of these words target one bank. For
this reason each combiner has a queue of its own (QUEUE_DEPTH = 4) and each bank port picks among all
queue heads that target its bank, with a rotating priority. Masked writes to one address in the same
cycle are merged into one SRAM write that pops every queue involved. A word that finds its queue full is
counted in QUEUE_OVERFLOW.

Reads win over queue heads at each bank port, but a head that lost to a read is owed the bank in the next
cycle, and the read sequencer issues no beat that needs an owed bank. A head therefore waits at most one
cycle for a read, and the drain of a frame is held back only by those owed cycles. Writes winning every
time was tried first. A long order-8 frame then drained at 0.68 beats per cycle while short order-8
frames arrived behind it, and a frame was lost for want of a slot (the workload run of the testbench,
recorded in runs/).

The exhaustive bank check (model/bank_check.py) simulates every layout of the testbench formats, three
frames in a row with the natural and a shuffled group order, at one cell per cycle while the previous
frame drains, with the arbitration, merging and output credits of the RTL. It also runs every ordered
pair of layouts across a frame boundary (841 pairs).

.. list-table:: Bank check of the testbench formats (``python3 model/bank_check.py``)
   :header-rows: 1
   :widths: 34 14 18 16 18

   * - layouts
     - deepest queue
     - latency (edges)
     - drain rate (beats per cycle)
     - longest read stall (cycles)
   * - long, orders 2 to 8 (column, twist, two-part, reversed, padded)
     - 1
     - 7
     - 0.964 to 0.996
     - 60
   * - short, orders 2 to 8 (column, twist, two-part, split word, padded)
     - 1
     - 7
     - 0.962 to 1.000
     - 16
   * - direct, long and short, order 2
     - 1
     - 6 to 7
     - 0.993 to 0.995
     - 8
   * - all 841 ordered pairs at a frame boundary
     - 1
     - 7
     - 0.957 or more
     - not reported

The pairs leave at least 330 cycles between the end of a drain and the next frame's need for the slot
(long order 5 followed by long order 8). In direct mode above order 4 one combiner closes a word in
under three cycles and its queue overflows, so direct mode is specified up to order 4. With all skews
equal (``--bad``) the check fails, at a latency of 11 for the long order-5 layout.

A frame of order m arrives in N/m cycles or more and drains in N/40 beats, so the drain takes at most
a fifth of the arrival time of the next frame (1,620 beats against 8,100 cells for a long frame at
order 8). This margin covers reads held back by writes, table waits and short grp_ready stalls. The
share of west cells accepted in the workload run is measured in runs/.

Read side
=========

A frame can be read once all its cells have been flushed into the queues. The read sequencer starts
the oldest full slot and chooses its table. Rate 0 uses the natural group order. Any other rate uses a
table whose tag is valid and equal to the frame tag, the lower index winning when both match. While no
table matches, the east port stalls and TABLE_WAIT_CYCLES counts the cycles. A table is held only by the
next frame to be read and by the frame being read, never by a later frame. With one table and rates
A, B, A in a row, a hold by the second A frame would leave the reload for B refused while B waits for
it, and the east port would stop for good.

Output group k is read from stored group g, the table entry k, in nine beats j = 0 to 8 of words
36g + 4j to 36g + 4j + 3. A beat is issued only when all of the following hold:

* The frame is complete.
* None of the four banks of the beat is owed to a queue head that lost to a read in the previous cycle.
* No queued word in the slot of the frame targets one of those banks.
* An output credit is free. The sequencer holds five, one for each entry of the output FIFO and one
  for the beat aligner, which holds its beat while the FIFO is full.

The beat aligner puts the four words in order, so LLR i of the beat lies in grp_data[6i+5:6i]. The
output stage holds a four-entry FIFO ahead of the output register, bypassed when empty. grp_ready
enables the output register directly, because a registered ready would lose or repeat a beat.

DVB-S2X has no parity interleaver, so its parity part leaves the block in accumulator order and the
decoder applies the parity permutation. Doing it here would need a transpose of up to 135 by 360
LLRs per column, for which the block has no memory.

Latency
-------

The latency is counted in clk_core edges from the edge that captures the last cell of a frame to the
edge at which its first east beat is valid, with the TDI bypassed and grp_ready high.

.. list-table:: Latency pipeline
   :header-rows: 1
   :widths: 10 90

   * - edge
     - event
   * - e0
     - cell_input captures the last cell.
   * - e1
     - The crossbar and combiners take its LLRs, each column closes its partial word, and the words
       enter the combiner queues.
   * - e2
     - Each bank port registers its command beside the SRAM. A port chooses between a write and the
       read of the first beat in the cycle before this edge.
   * - e3
     - The SRAMs sample the read.
   * - e4
     - Read data is captured beside each bank.
   * - e5
     - The beat aligner registers the beat.
   * - e6
     - The output register loads the beat and grp_valid rises.

The latency is six edges when the four banks of the first beat have no queued write. Each queued write
ahead in one of those banks adds one edge, and the bound is eight. The latency of the workload run is
measured in runs/.

Time deinterleaver
==================

With CONTROL.tdi_enable set, each accepted west cell becomes one 64-bit slot. Slot i is written as two
32-bit words, the low word first, at DRAM byte address TDI_BASE + 8 x (i mod ring). The ring holds
2^TDI_RING slots (TDI_RING from 8 to 20), and TDI_BASE is aligned to the ring size in bytes. The
convolutional deinterleaver has R = TDI_ROWS rows (1 to 1,024). Output n is slot
s(n) = n - (R - 1 - (n mod R)) x R, so row r = n mod R is delayed by (R - 1 - r) x R slots and row
R - 1 passes without delay. TDI_ROWS, TDI_BASE and TDI_RING are taken when the TDI is enabled and held
until it stops.

.. list-table:: TDI slot
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - [47:0]
     - LLRs of the cell
   * - [48]
     - frame start
   * - [55:49]
     - llr_mode[6:0] (the row-0 marker is not stored)
   * - [56]
     - valid
   * - [63:57]
     - zero

At one cell per four clk_core cycles the TDI carries 21.25 Mcell/s, which is 42.5 Mword/s in each
direction, 34% of the 125 MHz AXI4 data channels. Each buffer holds 512 x 32 bits, which is 256 slots.
The write-combining buffer therefore covers an AXI4 write stall of 256 / 21.25 Mcell/s, about 12 us.

Synchronisation
---------------

After enable or a reset the TDI discards cells, counted in TDI_SYNC_DROPS, until a cell arrives with
llr_mode[7] set. That cell becomes slot 0 on row 0. A later marker on a cell whose row is not 0 is
counted in TDI_SYNC_ERRORS and is otherwise ignored. The marker is needed because frame starts do not
mark row 0. With 1,024 rows and 64QAM frames of 10,800 cells, the second frame starts on row 560.

Fill period and read rule
-------------------------

An output whose source slot s(n) is negative becomes a poisoned cell without a DRAM read. The first
R(R - 1) outputs include such cells, so frames in this fill period are dropped and counted in
BAD_FRAMES. At 1,024 rows the fill period is 1,047,552 cells, about 49.3 ms at one cell per four
cycles. A read is issued only for a slot whose write response has been received. A read that returns
an error response gives a poisoned cell, counted in TDI_READ_ERRORS.

Each output owns the prefetch entry reserved when it is issued, and reads return in order into the
entries of their own outputs. A poisoned output of the fill period is issued only once every earlier
read has returned, which paces the fill at one read latency per row cycle. A poisoned output of an
unreadable range does not wait. It writes its entry at the first clk_mem edge at which no read beat
is due, and a queue of eight entries records where a read that follows such outputs lands while
earlier reads are still outstanding. The pointer passed to clk_core stops before the oldest
outstanding read, so the core side never reads an entry that is not yet written.

A failed write burst makes its slots one unreadable range. The range closes once every slot in it
has had its output issued, and a later failed burst then starts a new range. A failed burst that
arrives while the range is open extends it over the slots between the two bursts whose reads have
not yet been issued. The range does not wait for the longest delay R(R - 1), which at 1,024 rows
would keep it open for about a million outputs after its own slots were read.

Ring size and overwrite guard
-----------------------------

Software chooses a power of two of at least R(R - 1) + 256 slots. Slot i then overwrites slot
i - ring, whose last reader is output (i - ring) + R(R - 1) or earlier, at least 256 outputs before
i. The read side can therefore lag the write side by one buffer depth before a write would destroy an
unread slot.

.. list-table:: Ring size
   :header-rows: 1
   :widths: 20 30 25 25

   * - rows R
     - R(R - 1) + 256
     - ring slots
     - DRAM
   * - 16
     - 496
     - 2^9
     - 4 KiB
   * - 1,024
     - 1,047,808
     - 2^20
     - 8 MiB

A write burst that would still overwrite an unread slot is held back. The write-combining buffer then
fills, and once it is full the next cells cannot enter.

Lost cells
----------

A cell that cannot enter the write-combining buffer, because the buffer is full or because it follows
the previous cell by less than four cycles, is counted in TDI_CELLS_LOST. Its slot is written with
valid low, so the commutator stays aligned and only the frames that hold such a slot are dropped.

tdi_core keeps a count of owed slots. While it is not zero, no cell is accepted, and one owed slot
enters the buffer in every clk_core cycle that has room and no high word of a stored cell to write.
An owed slot takes one buffer write, its high word with the valid bit low. tdi_mem reads each slot's
high word first and sends a zero low word for a slot whose valid bit is low, so the DRAM still gets
the whole slot. The owed slots thus follow the memory side's drain of about three slots per cell
time, and a cell that comes in time is lost only while the buffer is full.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 22 16 48

   * - clock
     - pins
     - period
     - relation
   * - clk_core
     - clk_core
     - 11.764 ns
     - Main clock, half the 170 MS/s ADC clock
   * - clk_cfg
     - clk_cfg
     - 23.528 ns
     - Same source as clk_core, edge-aligned, synchronous 1:2, timed both ways
   * - clk_mem
     - clk_mem
     - 8.0 ns
     - From the DRAM controller, asynchronous to clk_core and clk_cfg
   * - clk_scan
     - clk_core, clk_cfg, clk_mem
     - 40.0 ns
     - Shift mode only, one clock on all three pins

clk_cfg and clk_core are timed as one system. A path between them has one clk_core period in either
direction. The clk_cfg registers that clk_core logic reads (TDI_ROWS, TDI_BASE and TDI_RING) are read
directly in clk_core without synchronizers. CONTROL is a clk_core register, written through the
register bridge like the formats and tables.

clk_mem logic exchanges data with clk_core through the time deinterleaver alone. Cells cross inside
the two TDI buffers, each written on one clock and read on the other, and the write and read pointer
of each buffer pass Gray-coded through sync_cell. The start and reset handshake crosses as three
levels, the request of tdi_core and the done and lost flags of tdi_mem, each through sync_cell. The
TDI settings cross as held data. tdi_core loads its copy of TDI_ROWS, TDI_BASE and TDI_RING as it
raises the request, and tdi_mem loads that copy only after the synchronized request has risen, so
the copy has been stable for at least two clk_mem cycles. The crossing paths are bounded by a
maximum delay of one clk_mem period (8.0 ns) that ignores clock latency, and their hold checks are
cut.

Setup uncertainty is 0.33 ns and hold uncertainty 0.05 ns on each clock in both modes. Clock gates are
instantiated through clock_gate (sg13g2_slgcp_1) and are held open in shift mode.

Time deinterleaver clock gates
------------------------------

With the time deinterleaver bypassed, as on the bench's workload, release 1.0 still clocked the
whole clk_mem domain and the core side of the TDI. The sign-off power check of its final stage F4
put about 11 mW there: 4.8 mW in the clk_mem tree, 5.1 mW in the 936 clk_mem registers and 1.3 mW in
the 352 registers of tdi_core, of 79.5 mW in all. Two clock gates stop them while the TDI is disabled
and idle.

.. list-table:: TDI clock gates
   :header-rows: 1
   :widths: 16 24 60

   * - gate
     - clocks
     - open while
   * - tdi_core_gate
     - tdi_core, combine buffer write port, prefetch buffer read port
     - not (tdi_core in CORE_OFF and CONTROL.tdi_enable clear), or scan_mode
   * - tdi_mem_gate
     - every clk_mem register and buffer port but the reset synchronizer and tdi_sleep_sync
     - not (tdi_sleep_view and tdi_mem idle), or scan_mode

tdi_core reaches CORE_OFF only through CORE_RELEASE, after tdi_mem has drained, cleared and seen the
request fall, and only with its shadow enable clear. Every event and output register of tdi_core is
already low then. Its enable is formed in clk_core from its own state and CONTROL.tdi_enable, which
is a clk_core register, so a rising enable opens the gate for the edge that starts the handshake.

The memory side learns that the core side is off from tdi_sleep, a clk_core register on the ungated
clock that follows the core gate's closed condition one cycle late. It crosses to clk_mem through
tdi_sleep_sync, a two-stage sync_cell on the ungated clk_mem, reset by the clk_mem reset to awake.
tdi_mem is idle in MEM_RUN or MEM_LOST with no write burst, beat, response or read in flight, no AXI4
valid high, nothing staged or readable, and both buffers empty, which it reads from its own pointers
and its synchronized views of the core side's pointers. tdi_sleep rises only after the handshake has
ended, so in practice the memory side is idle by then, and the idle term only guards against a late
response.

The synchronizers inside tdi_core and tdi_mem sit behind the gates and hold their last view while
stopped. That view stays true. While the core side is off its request is low, its pointers are zero
and the memory side's done flag is low, and none of them changes until the core side wakes. The one
value that can change behind a stopped gate is the memory side's lost flag after rst_mem_n. As in
release 1.0, the core side acts on it only after the next enable. It reads the flag two cycles after
waking, in the state CORE_REQUEST, where a stale low only delays the retry. In the other direction
the memory side's first clock edge is the third or fourth clk_mem edge after tdi_sleep falls, and
its request synchronizer starts there, so the start is answered about two clk_mem cycles later than
with the clock running.

The reset registers behind both gates clear asynchronously, from the reset synchronizers of clk_core
and clk_mem, which stay on the ungated clocks. A reset therefore needs no gated edge. The
clk_core reset puts tdi_core in CORE_REQUEST, which opens tdi_core_gate, and clears tdi_sleep, which
opens tdi_mem_gate through tdi_sleep_sync. The clk_mem reset clears tdi_sleep_sync to awake, which
opens tdi_mem_gate, and leaves tdi_core_gate alone. Neither reset reaches a gate enable except
through these registers.

Both gates are clock_gate cells (sg13g2_slgcp_1) opened by scan_mode, as the group table's gates
are, so shift and capture clock every register. Capture therefore cannot test the gates' enable
terms. Capture and ATPG are not part of the release, and a release with ATPG would drive the gates'
test pin from scan_en or add an observation register per gate.

tdi_mem_gate drives the whole clk_mem tree, which the clock tree stage builds below it, so only the
clk_mem pin, its wire to the gate and the two synchronizers before the gate toggle while the domain
is stopped.

Clock trees
-----------

Each clock pin drives an sg13g2_buf_16 at the core edge beside it, which drives the wire to its tree.
The constraints model the chip's driver as sg13g2_buf_2, and without the pin buffers (pass P9) the
clk_core pin drove 328 fF to roots up to 1.3 mm away, 0.81 ns in the pin alone. The tree builder
then clusters the registers of each clock, and of each clock gate's output, in groups of at most 8
within 100 um, because the kit's fanout limit of 8 binds clock nets too. Each cluster gets a leaf
buffer, and an H-tree over the leaves joins them to the root. The clk_core register tree spans
3,778 x 1,323 um, and its H-tree halves that region eight times. Its level segments are 945, 340,
454, 151, 227, 76, 113 and 38 um long.

The H-tree is buffered at every branch point whose segment reaches the buffer distance of 300 um,
and at the start of each further 300 um of a segment. A longer distance leaves the shorter branch
points unbuffered, so that single buffers drive 16 or 32 loads. The repeaters along a segment are
then removed, because the wire costs little: a clock wire has 0.44 ohm and 0.18 fF per um at the
slow corner, so a 945 um segment has 414 ohm and 174 fF and adds about 0.04 ns of wire delay to
the buffer that drives it, where each repeater added about 0.14 ns and a buffer's power. The trunk
keeps the default wire rule on the routing layers for clocks (Metal3 to Metal5). The layers have
nearly the same resistance, and a wider wire would add capacitance that switches every cycle
without shortening a stage, whose delay the buffer sets.

Every tree buffer is sized to its load, the wire and input pins that it drives, as the smallest of
sg13g2_buf_4, buf_8 and buf_16 that carries at most 15 fF per unit of drive, that is 60, 120 and
240 fF. At that ratio the kit's tables give about 0.23 ns of stage delay and 0.12 ns of output slew
at the slow corner with a 0.1 ns input slew, and 0.08 ns of slew at the typical corner, against the
150 ps that sign-off allows at register clock pins there. Loads are taken from placement, before
routing.

.. list-table:: clk_core register tree after sizing, slow corner, placement parasitics (run C8)
   :header-rows: 1
   :widths: 22 12 24 14 28

   * - buffer level
     - buffers
     - wire / pins (fF, mean)
     - load (fF)
     - drive
   * - root, both 945 um segments
     - 1
     - 345 / 16
     - 361
     - buf_16
   * - level 1
     - 2
     - 70 / 33
     - 103
     - buf_8
   * - level 2
     - 4
     - 164 / 16
     - 180
     - buf_16
   * - level 3
     - 8
     - 70 / 32
     - 102
     - buf_8
   * - level 5
     - 32
     - 74 / 15
     - 89
     - buf_8 (31), buf_4 (1)
   * - level 7
     - 128
     - 15 / 10
     - 25
     - buf_4 (127), buf_8 (1)
   * - level 8, to the clusters
     - 256
     - 39 / 13
     - 52 (up to 256)
     - buf_4 (211), buf_8 (33), buf_16 (12)
   * - leaf, 8 registers
     - 907
     - 22 / 22
     - 44 (up to 81)
     - buf_4 (885), buf_8 (22)

The root's wire, 345 fF, is what 2 x 945 um of clock wire gives at 0.18 fF/um, and the root drives it
at 0.17 ns of slew, above the sizing ratio, since no larger buffer is used. Levels 4 and 6 have
no buffers of their own, so their branch points are driven from the level above.

A leaf cluster carries about 22 fF of clock pins (sg13g2_sdfrbpq_1, 2.9 fF each) and 22 fF of wire,
which a buf_4 drives in about 0.21 ns at 0.10 ns of slew at the slow corner. A path from the clk_core
pin to a register passes the pin buffer, the clock root, the register root and seven more stages
of 0.17 to 0.23 ns, and the 1.3 mm wire from the pin buffer to the clock root adds about 0.2 ns. That
gives about 2.1 ns of insertion at the slow corner (estimate), and run C8 measured 2.04 ns on
average and 2.17 ns at most. The builder's balancing loads are not used, since they changed the
clk_core skew by 3 ps in a trial.

.. list-table:: Clock tree budgets, slow corner
   :header-rows: 1
   :widths: 46 18 18 18

   * - quantity
     - limit
     - plan
     - measured after the tree (C8)
   * - insertion delay, each clock
     - 3.0 ns
     - about 2.1 ns (estimate)
     - 2.173 ns (clk_core)
   * - skew within each clock
     - 0.6 ns
     - 0.5 ns
     - 0.420 ns (clk_core)
   * - clk_core against clk_cfg insertion
     - 0.3 ns
     - half a buf_4 delay (0.07 ns)
     - 0.050 ns
   * - clk_mem against clk_core insertion (for shift)
     - 0.3 ns
     - half a buf_4 delay (0.07 ns)
     - 0.053 ns
   * - register clock pin slew
     - 0.15 ns (typical)
     - 0.12 ns slow, 0.08 ns typical
     - 0.138 ns slow, 0.103 ns typical

clk_cfg and clk_core are timed as one system, and in shift mode clk_scan drives all three trees as
one clock, so the register means of clk_cfg and clk_mem are brought to clk_core's although the
functional clk_mem is asynchronous. Their own trees reach their registers about 1.0 and 0.9 ns
before clk_core. The gap is filled in the clock tree stage by a chain of sg13g2_buf_4 between each
pin buffer and its tree, as many as bring the mean within half a buffer delay of clk_core's (about
0.13 ns a buffer at the slow corner, 8 buffers for clk_cfg and 7 for clk_mem in run C8). Ordinary
buffers keep sharp edges and follow the tree buffers' delay over the corners, which delay cells do
not. The chains take under 0.1 mW. A buf_4 passes a falling edge about 0.02 ns sooner than a rising
one, so the lockup latches of the scan chains, which close on the falling edge, are the earliest
sinks of clk_cfg and clk_mem (about 0.25 ns before the register mean in run C8).

The clock ECO stage after detailed routing (flow/clock_eco.tcl) keeps the pin buffers, resizes the
chain buffers among buf_2, buf_4 and buf_8 to trim the means on the routed extraction, and delays
by a buffer on the clock pin the few sinks that arrive more than 0.5 ns before their clock's latest.
A register on a net that also drives tree buffers, and an SRAM clock pin on such a net more than
500 um from its driver, gets a leaf buffer of its own. Where the sizes leave the shift-mode skew,
from the earliest register of the three trees to the latest, over 0.5 ns with its earliest register
on clk_cfg or clk_mem, sg13g2_buf_4 cells go in one at a time between that tree's pin buffer and
its chain, at most six, and the prediction is read again after each. A cell there drives only the
short wire to the chain, so it adds 0.07 to 0.11 ns at the slow corner, less than a chain cell.

The SRAM clock pins are sinks of their clock's tree. The clock tree stage joins each of them to the
nearest leaf net, or to a net above it within 400 um, whose arrival lies closest to 0.3 ns before the
register mean, but no lead is required. On run F2, with the flow's extraction, the pins lead their
register mean by -0.07 to +0.42 ns at the slow corner, and every SRAM read path meets setup. The
thinnest is bank 4 at +0.076 ns, which leads by 0.12 ns. A full 0.3 ns lead at every pin would remove
an estimated 137 hold buffers at SRAM inputs (2,237 um2, 0.13% of the standard-cell area) and would
change no failing path. The eight pins that lag would each need a clock buffer of their own above the
leaf level, which loads the nets that feed the registers and brings the clk_core skew close to its
limit. The bank read path is therefore budgeted without a lead, and its setup slack and the SRAM input
hold are judged by sign-off (run record SRAM clock lead on F2). The tree buffers are sized again once the SRAM
clock pins have joined their nets.

Clock power
-----------

The clock network took 33.57 mW of the 79.54 mW that the sign-off power check measured on release
1.0 (F4) at the typical corner over the bench's workload, almost all of it in sg13g2_buf_16 tree
buffers switching at the full clock rate. With the trees sized as above, the flow's own power
analysis at the clock tree stage (placement parasitics, the workload's activity on that database)
reads 14.63 mW of clock network and 59.81 mW in all on run C8, against 33.50 and 79.01 mW on
release 1.0's tree database (run record Clock power at the clock tree stage). About 5 mW of what is
left is the switching of the leaf nets and register clock pins, which no buffer size changes. The
trees behind the group table's and formats' clock gates are idle in the workload and cost almost
nothing.

Resets
======

Each domain has an active-low reset pin and a reset_sync. The clk_core and clk_cfg resets
assert and release on clock edges, because the two domains are timed together and an asynchronous clear
of one would reach the other untimed. The clk_mem reset asserts asynchronously and releases on the
clock. In shift mode scan_mode holds each synchronizer output inactive.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 46 40

   * - pin
     - cleared
     - unaffected
   * - rst_cfg_n
     - TDI_ROWS, TDI_BASE, TDI_RING and the AXI4-Lite slave
     - Formats, tables, counters and the frames held in the banks
   * - rst_core_n
     - The clk_core side, so frames in flight are lost, slots become free, table tags become invalid,
       formats are disabled, CONTROL and the counters return to 0. The whole TDI is cleared.
     - clk_cfg registers
   * - rst_mem_n
     - The clk_mem side and the whole TDI. The DRAM controller's AXI4 port is reset with it, so no
       transaction survives.
     - clk_cfg registers, formats, tables, frames held in the banks

The TDI is one reset unit. Either rst_core_n or rst_mem_n clears both of its sides and both buffer
pointers, and each side is released by the synchronizer of its domain. After rst_core_n alone, tdi_mem
finishes a write burst in progress with WSTRB low and absorbs the outstanding responses before it idles.
After rst_mem_n no such drain is needed, because the controller's port is reset as well. Both resets
open the TDI clock gates of their side, and rst_core_n both (`Time deinterleaver clock gates`_).

No port accepts a transfer while the logic behind it is in reset. grp_valid, the AXI4 valid and ready
outputs and the AXI4-Lite ready and valid outputs stay low. West cells that arrive while clk_core is in
reset are dropped. An AXI4-Lite access to a core-domain register while clk_core is in reset receives
SLVERR, with read data 0.

Floorplan
=========

Outline
-------

Utilization is the measure of the placer, the area of standard cells and macros over the core area,
taken on the netlist at floorplan before scan insertion, clock tree and repair. The core area is
therefore (cell area + macro area) / 0.54 with a width-to-height ratio of 1.5.

.. list-table:: Core outline
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - banks
     - 8 x 784.48 x 626.7 um = 3.933 mm2
   * - TDI buffers
     - 2 x 685.49 x 219.77 um = 0.301 mm2
   * - macros
     - 4.234 mm2
   * - standard cells, planned
     - 0.70 mm2 (estimate), giving 4.934 / 0.54 = 9.138 mm2 and about 3,702 by 2,468 um
   * - standard cells, synthesized
     - 1.141 mm2 (78,179 logic cells, synthesis of commit c491d81, runs/size.rst)
   * - core area at 54%
     - 5.375 / 0.54 = 9.947 mm2
   * - core at 1.5:1
     - 3,864.00 by 2,574.18 um (run P4), die 3,884.16 by 2,596.86 um

The floorplan script computes the core from the synthesized cell area at every run, so the outline
follows the RTL until RTL freeze fixes it. With the measured area, the three channels between banks
are 241.9 um wide and the spine is 1,320.8 um high (run P4), wider than the 188 um and 1,215 um
derived below from the planned area.

Macro placement
---------------

The banks lie in two strips of four along the north and south core edges, flush with the edge. The
north strip is placed in R0 and the south strip in MX, so the pin edge of each bank faces the central
spine. Four banks are 3,138 um wide, which leaves three vertical channels of (3,702 - 3,138) / 3 =
188 um between them. The spine between the strips is 2,468 - 2 x 626.7 = 1,215 um high.

Metal1 to Metal4 are blocked over the banks and Metal5 runs horizontally there, so no signal crosses a
strip from north to south. The channels carry the north and south pins. Soft blockages keep cells out
of the channels except at their mouths.

Data flows west to east along the spine. The input register and the clk_core side of the TDI lie at the
west end, the crossbar and combiners west of centre, the bank ports in bands along both pin edges, the
read sequencer, tables and aligner east of centre, and the output stage at the east edge. The two TDI
buffers sit in the north-west of the spine near the north channel, so that the clk_mem registers at
their pins lie near tdi_mem. Their pin edges must not face a bank pin edge across a band too narrow for
both sets of interface cells.

Pins
----

Pins on the north and south edges use the vertical layers Metal2 and Metal4 (0.48 um pitch, about 390
tracks per layer in a 188 um channel). Pins on the west and east edges use Metal3 (0.42 um pitch) along
the 1,215 um spine.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 10 34 38 10

   * - edge
     - place
     - ports
     - pins
   * - west
     - spine
     - llr_data, llr_valid, llr_sof, llr_mode
     - 58
   * - east
     - spine
     - grp_data, grp_index, grp_first, grp_last, grp_valid, grp_ready
     - 252
   * - north
     - westmost channel (between banks 0 and 1)
     - axi\_ ports, clk_mem
     - 175
   * - south
     - centre channel
     - clk_core, clk_cfg, rst_core_n, rst_cfg_n, rst_mem_n
     - 5
   * - south
     - channel west of centre
     - cfg\_ ports, scan_en, scan_mode, scan_in, scan_out
     - 124

tdi_mem lies at the mouth of the north channel, with registered slices of the AXI4 channels there.

SRAM pin cells
--------------

Every SRAM signal input is driven by an sg13g2_buf_4 placed at its pin, and every SRAM output that
feeds a single register has that register placed at its pin. The SRAM's own limits (0.595 ns of input
slew and 64 fF on an output at the slow corner) then depend only on a few micrometres of wire,
whatever the length of the net behind the buffer. The input buffers also add about 0.1 ns to each SRAM
input's hold path at the fast corner, which takes the place of part of the hold repair. Tie-offs and
the clock pins are left out.

Timing-driven placement may already have buffered the net to a distant register, so any buffers
between the pin and its single register are removed first. A pin edge that faces another macro
across a band under 100 um gets no input buffers, because cells in such a band sent their nets over
the macros and overflowed global routing. The registers of those outputs are placed at the end of the
band that faces the spine instead, just beyond the facing macro. The read path then ends within
800 um of the pin, where the placer had put bank 0's registers up to 2.3 mm away. At the outer end of
the band, the registers' own nets to the spine crossed the macros and overflowed global routing.

Power grid
----------

The grid uses Metal5 horizontal and TopMetal1 vertical straps. Metal5 straps cross each macro to reach
its Metal4 supply pins. TopMetal2 belongs to the chip, so the IR-drop analysis feeds the TopMetal1
straps only where the chip's TopMetal2 straps would cross them. The static IR drop limit is 3% per
rail (measured in runs/). Signals use Metal1 to Metal5.

Timing budgets
==============

Each budget below is the period minus the port delay, the 0.33 ns setup uncertainty and, for SRAM
outputs, the clock-to-output with 5% derate. Port delays are taken against the mean clock arrival.
Inputs are driven by sg13g2_buf_2, outputs are loaded with 20 fF, and minimum delays are 0 ns.

.. list-table:: Timing budgets at the slow corner
   :header-rows: 1
   :widths: 24 12 36 28

   * - path
     - clock
     - arithmetic
     - budget
   * - bank read to capture register
     - clk_core
     - 11.764 - 0.33 - 1.05 x 9.0
     - 1.98 ns
   * - west input
     - clk_core
     - 11.764 - 4.4 - 0.33
     - 7.0 ns to one register
   * - east output
     - clk_core
     - 11.764 - 5.0 - 0.33
     - 6.4 ns from the output register
   * - grp_ready
     - clk_core
     - 11.764 - 5.5 - 0.33
     - 5.9 ns to the output register enable, about 1.5 ns of it in the buffer tree
   * - write-combining buffer read (B_DOUT)
     - clk_mem
     - 8.0 - 0.33 - 1.05 x 6.6 - 0.15 (capture setup)
     - 0.6 ns, captured at the buffer pins
   * - AXI4
     - clk_mem
     - 8.0 - 3.4 - 0.33
     - 4.3 ns to registered slices at the north channel
   * - AXI4-Lite
     - clk_cfg
     - 23.528 - 12.2 - 0.33
     - 11.0 ns
   * - scan ports, shift
     - clk_scan
     - 40.0 - 16.0 - 0.33
     - 23.7 ns
   * - scan ports, functional
     - clk_core
     - 11.764 - 4.4 - 0.33
     - 7.0 ns
   * - spine long haul
     - clk_core
     - 11.764 - 0.33
     - one cycle for up to 3.2 mm with repeaters
   * - clk_cfg to clk_core and back
     - both
     - one clk_core period
     - 11.4 ns

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV, uncertainty and the fitted
parasitic estimates below, must leave at least +0.3 ns of setup slack on every clk_core endpoint, and
placement repairs to that target. The fitted global-route estimate still missed single worst endpoints
of the extraction by up to 0.5 ns, and the clock trees take part of the slack back, so a placement
that only meets zero leaves the routed database short.

Parasitic estimates
-------------------

Placement and global routing estimate wires with layer resistance and capacitance fitted to the
routed extraction at the slow corner (flow/dint_rc.tcl, made by scripts/fit_parasitics.py, recorded
in runs/parasitics.rst). The kit's platform values read the weak-driver paths of the spine about
1.5 ns too optimistic, and the fitted values bring the worst endpoints within about 0.2 ns of the
extraction on average. The flow's own extraction scales capacitance by 1.12 at the slow corner and
0.88 at the fast corner and keeps resistance nominal, as sign-off does.

Long nets and weak drivers
--------------------------

Repair buffers every signal wire longer than 400 um. A repair buffer (sg13g2_buf_2) drives 400 um of
wire at about 0.5 ns of slew at the slow corner, so no gate sees a spine-length load. Synthesis may not
use sg13g2_nor4_1 and sg13g2_nor4_2, whose four series p-channel devices rise at about 26 ns/pF, and
repair may not use sg13g2_buf_1. The reasons per cell are kept in the flow's setup file.

Hold budget
===========

Hold repair cells must stay under 10% of the standard-cell area in both modes at all three corners. The
expected causes are the SRAM inputs, the paths between clk_core and clk_cfg, port inputs with a 0 ns
minimum delay, and scan links between trees.

The SRAM input hold is 1.05 ns at the slow corner and 0.41 ns at the fast corner. About one delay cell
per driven SRAM input is expected. The banks have 134 driven inputs each (11 address, 60 data, 60 mask
and 3 enables), and the two buffers about 108 together, so about 1,180 cells of sg13g2_dlygate4sd3_1
(16.3 um2) occupy about 19,300 um2, 2.8% of 0.70 mm2 (estimate). The hold-repair area by corner and
cause is measured in runs/.

Hold is repaired for both modes together. Once the clock trees are built, the flow's sessions add the
scan clock on all three clock pins, physically exclusive with the functional clocks and timed for hold
only, so that repair also sees the crossings and scan links that are single-clock paths while
shifting. The routed database is repaired at the slow, typical and fast corners.

Scan
====

Eight chains run from scan_in[7:0] to scan_out[7:0] on the south edge. In shift mode scan_mode holds the
reset synchronizer outputs inactive and the clock gates open, and clk_scan at 25 MHz drives all three
trees. Each chain starts and ends in the clk_core tree and passes through the other trees in turn, with
a lockup latch (sg13g2_dllrq_1) wherever it passes from one tree to another. The latch holds the data
for half a shift cycle, which gives the link between trees half a cycle of hold margin and saves hold
buffers there. No chain ends on the first stage of a synchronizer. The scan ports are declared in
the RTL with scan_out tied low and are stitched by the flow. The eight chains hold 1,468 to 1,471
flops each, 11,751 in all, with three lockup latches per chain (run P4).

While scan_mode is high, every storage register behind a clock gate loads on each clock edge what its
write port presents, whatever the address. A write to one format's ROWS register, for example,
reaches ROWS of all four formats, and no reset pin reaches the registers. Functional operation
with scan_mode high is therefore not defined, and the testbench checks only these two effects.

Verification
============

The interface specification (doc/interface.rst) and the reference model (model/dint_model.py) came
before the RTL. The self-checking testbench (tb/) was written from the specification. It builds every
frame from codeword positions by the format rules, drives the west port, and checks every LLR of every
east beat, exactly once and in order, against the group table. An AXI4 DRAM model behind the master
port checks each slot write and read of the time deinterleaver.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - workload
     - sustained frames of every order with the time deinterleaver bypassed and grp_ready high. It
       prints the accepted share of west cells and the worst frame latency, and gives the activity for
       power.
   * - formats_long, formats_short
     - every layout of tests/cases/formats.svh at both frame sizes, twists, two-part layouts, padding,
       permuted tables, a first beat whose banks wrap
   * - direct
     - DVB-S2X QPSK direct mode at both sizes, direct mode at orders 3 and 4, and an 8PSK frame whose
       parity leaves in accumulator order
   * - stalls
     - random and long grp_ready stalls under seeds 1 and 2 in one run, with the output held while
       grp_valid is high and grp_ready low
   * - tables
     - table tags and waits, the one-table reload stall, rates A, B, A with one table, refusals, a
       half-loaded table; with two tables, rates A, B, A, B, a frame that matches neither table, a tag
       write swept across a frame start, and each configuration reset alone during a load
   * - rate_change
     - frames of one code rate drained while the other table is loaded, then a change of rate at
       three leads of the old frame's last beat; prints rate_change_gap_cycles
   * - tdi_stream
     - the time deinterleaver from a running stream with the row-0 marker through its fill period, a
       small ring that wraps, settings held while running, fast cells and a misplaced marker. The
       later parts discard the frame in progress at rst_mem_n and at a clear and a set of the enable,
       and count a lone frame-start cell sampled from three edges before to three edges after a
       CONTROL write once, by the new tdi_enable. The last part clears the enable at eight phases of
       the core side's prefetch reads and enables again without a reset, and no cell from before a
       clear may be delivered after it.
   * - tdi_faults
     - a frame whose last cell is lost, read and write error responses, AWREADY and read address
       stalls. The later parts fail write bursts read apart and bursts that extend one unreadable
       range, counted in TDI_INVALID_SLOTS, and one burst at a read latency of 2.0 us with no cell
       lost. At that latency twelve failed bursts in a row then make a range of 96 slots while the
       writes wait at the overwrite guard, and no slot may be overwritten before its read has
       returned. In 20 trials the response of a second failed burst is moved in steps of one
       clk_mem edge across the reads of the slots between two bursts and across the last output of
       the first range, and a third failed burst after the range has been read must start a range
       of its own. They then send close cells and stall writes for 16 and 30 us, and a cell that
       comes in time may be lost only while the write buffer is full.
   * - tdi_latency
     - the time deinterleaver at 16 rows in the smallest ring, with a fixed DRAM read latency of 1 us
       and 24 reads accepted, through the fill period with no cell lost
   * - resets
     - each reset alone in mid-traffic with an access in the first cycle after it, overlapping resets,
       scan_mode high, a skew set held through a clk_cfg reset
   * - errors
     - truncation, stray cells, dropped frames, refused and unmapped accesses, single-byte writes,
       direct mode above order 4 refused, two stored frames leaving back to back

The tdi_stream and tdi_faults runs are made of parts. Before each later part the testbench drains
the block, clears CONTROL and resets all three domains, so that every part starts from the state
after power-up and its counters can be compared with the testbench's own counts.

The time deinterleaver clock gates have a bench of their own, tdi_clock_tb in tests/tdi_clock/,
written from the interface specification (sections Enable and disable, AXI4 master port and
Resets). It reuses the configuration master, the DRAM model, the east checker and the reference model
of the testbench, so every east beat and every slot written is checked as in the tdi runs. Its runs
also hold the AXI4 protocol, allow no request or data beat once a clear has reached the memory side,
and require the AXI4 outputs to stay still wherever the time deinterleaver is disabled and idle. The
sign-off command takes it as an extra bench, so it counts for coverage and mutants but is not run by
the bench check.

.. list-table:: Clock gate bench runs
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - enable_cycles
     - two frames through the time deinterleaver, a clear between frames and an idle of 20,000
       cycles, an enable with other settings, then 14 clears each followed by an enable after 0
       to 150 cycles while cells arrive, and a last frame
   * - disable_drain
     - a clear that meets a write burst and reads in flight on a slowed DRAM port, a clear while the
       write address is held, one while the read address is held and a clk_core reset of 2,000
       cycles inside a write burst, each completed with ``axi_wstrb`` low and every response taken,
       then an enable and a frame
   * - resets_idle
     - rst_core_n, rst_mem_n and rst_cfg_n each alone with the time deinterleaver disabled and idle,
       the registers after each, a stray cell in the first cycle after the clk_core reset, an enable
       and a frame after each, and an enable at the end of a rst_mem_n
   * - scan_idle
     - scan_mode high twice for 1,500 cycles with the clocks stopped, with every output held, then
       an enable and a frame
   * - bypass_idle
     - bypassed frames from power-on and after a clear, with the AXI4 outputs held at the values of
       their last transfer
   * - reset_enable
     - enables at one row, each timed in cells from its CONTROL response to the first stored marker:
       from the stopped state, in the first cycle after a clk_core reset of 300 cycles, and after a
       rst_mem_n followed by such a reset, twice. An enable after a reset may take at most one cell
       more than the one from the stopped state. Then an enable at four rows, after which
       TDI_SYNC_DROPS may rise by no more than the unmarked cells before the first stored marker, and
       a frame

In the coverage run of the sign-off command on commit d21ab8a the five runs took 10.4 s together, and
the only mutant of that draw in the gate logic (tdi_sleep_sync's first stage inverted) fails each of
them. Verilator builds of the bench of commit c34a884 on copies of the RTL fail every run with the
enable of tdi_mem_gate or of tdi_core_gate tied low, and with tdi_core's idle term reduced to the
clear enable (requests follow the clear). Copies that tie tdi_mem's idle term high, or drop one of
its parts, pass every run.

The run reset_enable covers the reset value of tdi_sleep. Both clocks run through a clk_core reset,
so the memory side answers the reset's request inside the reset, and an enable written in the first
cycle after it takes as long as one from the stopped state (4 cells to the first stored marker at one
row). With tdi_sleep reset high, or not reset at all, tdi_mem_gate stays shut through the reset and
the memory side answers only after it. The same enable then takes 7 cells, or 15 when a rst_mem_n
has left the memory side lost and the core side has to retry. Verilator builds of the bench of
commit c7adcf4 fail reset_enable on both copies of the RTL and pass every run on the unchanged RTL.
The copy with tdi_mem's idle term tied high still passes every run.

No test is written for tdi_mem's idle term, because no input sequence that the interface
specification allows raises tdi_sleep_view while tdi_mem is busy:

* tdi_sleep rises one cycle after tdi_core enters CORE_OFF with the enable clear. tdi_core reaches
  CORE_OFF only from CORE_RELEASE, once mem_done has fallen.
* mem_done rises at the end of MEM_SETUP and falls as tdi_mem enters MEM_RUN. MEM_SETUP is entered
  from MEM_LOST, or from MEM_DRAIN with no beat left to issue and no write response or read
  outstanding, and it clears the write pointer, the pending bursts, the readable count, the staged
  source and the prefetch pointer. The core side cleared its own pointers at the clear that raised
  the request, so both buffers are empty.
* Every axi_awvalid, axi_wvalid and axi_arvalid belongs to a burst or read that MEM_DRAIN waited
  for, and the AXI4 protocol returns its response only after the address and the last data beat.
  The AXI4 valids and the write-data queue are therefore empty in MEM_RUN.
* What is left are the response and read-data registers, which load only from a response, and the
  interface specification forbids a response while nothing is outstanding (section Enable and
  disable). A clk_mem reset clears every part and leaves tdi_mem in MEM_LOST, which counts as idle.
* tdi_sleep falls at the edge that raises the next request, and both cross through two stages on
  clk_mem, so a request never reaches tdi_mem before tdi_sleep_view has fallen.

A tied-high term therefore differs only when the DRAM controller gives a response in the clk_mem
cycles around the gate's closing, where the specification states no behaviour. A copy of the RTL
with a check at every clk_mem edge found tdi_mem idle at each of the 1,293,257 edges with
tdi_sleep_view high in the twelve testbench runs and the six clock gate runs of commit c7adcf4.

A third bench, frame_timing_tb in tests/frame_timing/, checks two timings at frame boundaries that
the testbench leaves open. It has the same west driver, configuration master and east checker, and
counts as an extra bench in the same way.

.. list-table:: Frame timing bench runs
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - first_beat
     - one frame alone of each short layout of tests/cases/formats.svh and of the long direct and
       order-8 layouts, each after the previous frame has left. Every first beat must be valid at the
       sixth or seventh edge after the frame's last cell (interface specification, section Latency),
       where the workload run allows up to eight
   * - clear_at_start
     - a write that clears FORMAT[1], swept in 24 steps of one clk_core cycle across the first cell
       of a frame of that format, which a start of a disabled format cuts 40 cells later. Each step
       must end either with SLVERR and the frame kept until the cut, or with OKAY and the frame
       dropped, as DROP_FORMAT and TRUNCATED show. Then a frame of the format

The two Murphi models run by ``make model`` check the protocols at their smallest colliding size.
model/murphi/tdi_store.m covers the store and its AXI4 messages with 2 rows, a 4-slot ring, bursts of
two slots and two write bursts outstanding. It runs in three parts. Part 0 covers one reset or
disable in a run and read errors, with one read in flight and two prefetch entries. Part 1 covers
two failed write bursts, the second while the unreadable range is open, with two reads and two
entries. Part 2 covers one failed burst with two reads and three entries, so that a read can queue
its entry behind an empty output. The store model leaves out the two beats of a slot, counters
wider than 3 bits, a second reset or disable in a run, resets with a second read in flight, read
errors together with write errors, a queued read entry during a range extension, a failed burst
after the range has closed, cell spacing and the settings shadow. model/murphi/slots.m covers
frame-slot ownership with the write queues at the RTL's depth of four, two combiners and two banks,
and the output credits. It leaves out six of the eight combiners and banks, beats of four words, frames of more than four words, the
ten-cell spacing of one column's words (so its queues are loaded harder than the RTL's), table
contents other than natural and reversed order, the time deinterleaver and resets. Each model must
finish within five minutes.

RTL freeze
==========

The RTL is frozen at commit c491d81, the last commit that changed rtl/ or design.json. Every later
change to the RTL must name in its commit message the report, review finding or failing test that
calls for it. The first full pass through routing and sign-off (runs/routing.rst) needed no RTL
change. Commit 8c64ac2 changed rtl/format_table.sv for design review R23, so that a format write
that enables direct mode above order 4 is refused. The testbench, the constraints and the flow are
not frozen.

Derivative with two group tables
================================

Release 2.0 is the derivative dint_two_tables, which is release 1.2 with GROUP_TABLES = 2. The
statement of work plans two group tables, one in use while the other is loaded, so that a code-rate
change costs no cycles, and it accepts one. Release 1.x ships one table because that came nearest to
the cell estimate (design review R25), and its east port stalls at every code-rate change while
software reloads the table. The derivative's RTL differs from release 1.2's only in GROUP_TABLES, and
its flow in two settings files, given below with their reasons. Its ports
and registers are those of release 1.2 with table 1 present (interface specification, sections
Group tables and Code-rate changes).

Configurations
--------------

.. list-table:: Configurations and how they are built
   :header-rows: 1
   :widths: 16 36 26 22

   * - configuration
     - source
     - build
     - sign-off configuration
   * - release 1.x (dint)
     - rtl/ as it stands, GROUP_TABLES = 1, with ECO 1's change and the repair of the five west
       port and time deinterleaver faults (runs/tdi_repair.rst)
     - ``make layout`` into build/dint, or ``make signoff``
     - signoff/dint.toml
   * - release 1.2, ECO 1 (X2)
     - at commit 4a5aed6: a copy of rtl/ and the clock gate bench under build/dint/eco1 with
       eco/eco1/rtl.patch and eco/eco1/tests.patch, applied as a functional ECO to F17's database
     - ``make eco1-layout`` at that commit
     - signoff/dint_eco1.toml
   * - release 2.0, dint_two_tables
     - a copy of rtl/ under build/dint_two_tables/src with levels/dint_two_tables/rtl.patch
       (GROUP_TABLES = 2), and its own design.json
     - ``make LEVEL=dint_two_tables source``, then ``synth`` to ``layout`` with the same LEVEL, or
       ``make signoff-two-tables``, into build/dint_two_tables
     - signoff/dint_two_tables.toml with the locked signoff/dint_two_tables.limits.toml

The derivative is built from a patched copy of rtl/, so that make without LEVEL builds release 1.x
from the same RTL. It cannot be an ECO on release 1.x's database, because the second table adds
1,448 registers and about 6,900 other cells that need their own floorplan, placement and clock
trees, so it runs the whole flow from synthesis. Its patch changes only the default of
GROUP_TABLES in dint.sv. Each stage uses the settings of release 1.x
(flow/dint_STAGE.tcl) unless a file flow/dint_two_tables_STAGE.tcl exists, and two such files exist.
The setup file places the write-combining buffer's capture registers at their pins, because at the
derivative's first placement two of them ended 680 um from their pins behind two repeaters and left
clk_mem +0.017 ns of slack. It also widens the bands above and below that buffer to 90 um, because
at 60 um the first global route ended with 65 overflows in the band between bank 0 and the buffer.
The clock ECO file sizes the last cell of each root delay chain (sg13g2_buf_8 or sg13g2_buf_16) for
the wire that it drives, because release 1.2's trim left clk_mem's last cell an sg13g2_buf_2 driving
152 fF at 0.49 ns. The one testbench serves both configurations and finds the table count at
run time.

Outline of the derivative
-------------------------

The floorplan script computes the core from the synthesized cell area at every run (Floorplan,
Outline), so the derivative's outline follows from its first synthesis at the same 54% utilization
and 1.5:1 aspect. The floorplan stage reads the cell area from the cells' abstracts, 1,271,742 um2,
where the synthesis report gives 1,271,454 um2 from the Liberty areas. The outline and every check
of it use the abstract area. The Liberty area would give 8,147 sites, one column (0.48 um) narrower.
The release 1.1 column is the floorplan stage of F17, whose netlist has 1,144,451 um2 of cells by the
abstracts and 1,144,203 um2 by Liberty.

.. list-table:: Outline of the derivative (floorplan stage of its first synthesis)
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - release 2.0
     - release 1.1 (F17)
   * - standard cells at floorplan
     - 1,271,742 um2
     - 1,144,451 um2
   * - cells and macros (4,234,369 um2)
     - 5,506,111 um2
     - 5,378,820 um2
   * - core area at 54%
     - 10,196,502 um2
     - 9,960,778 um2
   * - core, on the site and row grid
     - 3,911.04 by 2,608.20 um (8,148 sites, 690 rows)
     - 3,865.44 by 2,577.96 um
   * - die
     - 3,931.20 by 2,630.88 um, 10,342,515 um2
     - 3,885.60 by 2,600.64 um, 10,105,047 um2
   * - channels between banks
     - 257.28, 257.28 and 258.56 um
     - 242.40, 242.40 and 242.72 um
   * - spine between the bank strips
     - 1,354.80 um
     - 1,324.56 um

The core width is the nearest whole number of sites (0.48 um) to the square root of 1.5 times the
core area, and the height the nearest whole number of rows (3.78 um) to the width over 1.5. The die
adds a core margin of 10.08 um on the west and east and 11.34 um on the north and south. The second
table makes the die 45.60 um wider and 30.24 um higher, 2.3% more area.

The floorplan script places by query from the core it is given (flow/dint_floorplan.tcl), so
nothing in it changes for the derivative. The bank strips stay flush with the north and south core
edges and stretch to the wider core, the channels take the extra width in equal parts on the site
grid, and the last bank stays flush with the east edge, which leaves the third channel 1.28 um wider
than the others. The spine grows with the core height, since the banks keep their 626.7 um. The two
time deinterleaver buffers keep their place under bank 0 beside the north channel and move north
with the strip. The pin regions are computed from the placed banks and buffers, so the west and east
pins spread over the taller spine and the north and south groups stay in their channels.

Second table
------------

The second table is a second instance of the storage in group_table: 180 entries of 8 bits behind
their own clock gate, and a 7-bit tag with its valid bit, 1,448 registers in all. Each table has two
180-to-1 multiplexers, one for the read walk (walk_entry, addressed by the sequencer's walk_group)
and one for register reads. The units are placed without regions, as in release 1.x, so the placer
decides where the storage goes. The second table is expected beside the first, east of centre near
the read sequencer, because the walk lookup into the sequencer's group stage is the only table path
that runs at the beat rate. The register read path, from the access address through a table's
register multiplexer to core_regs at the west end of the spine, has one clk_core period and crosses
the spine once, within the reach of the spine long haul (Timing budgets).

The table select adds one multiplexer stage to the read path. table_read_select, the sequencer's
walk_table register, chooses between the two tables' walk entries, and the result goes through the
natural-order choice into group_stored. walk_group also drives the second table's multiplexer, which
doubles its load. The walk computes the first beats of a frame while the frame is still written, so
the lookup stays ahead of the latency pipeline and the second table adds no edge to the latency
(Latency). walk_table is taken with the walk, and until the frame's first beat has been read the
sequencer compares it at every edge with the table that matches then. When a tag write makes table 0
match a frame that is walked with table 1, the prepared beats are dropped and the walk starts again
with table 0, which can delay the first beat (interface specification, Group tables). After the
first beat walk_table is held to the end of the walk. With two tables the sequencer's match on table
1's tag, the choice of table 0 when both match and table 1's comparison against the next frame's tag
are live logic, where release 1.x's synthesis removes them for a table that is never valid. The
second table's clock gate opens only while its entries are written, so its storage adds almost no
clock power while frames are read.

Die area goal
-------------

The goal in signoff/dint_two_tables.toml brackets the die at 54% utilization by the dies at 55% and
53%, computed from the same cell and macro area with the same aspect, grid and margins.

.. list-table:: Die area goal of the derivative
   :header-rows: 1
   :widths: 16 28 28 28

   * - utilization
     - core (um)
     - die (um)
     - die area (um2)
   * - 55%
     - 3,875.04 by 2,581.74
     - 3,895.20 by 2,604.42
     - 10,144,737
   * - 54%
     - 3,911.04 by 2,608.20
     - 3,931.20 by 2,630.88
     - 10,342,515
   * - 53%
     - 3,947.52 by 2,630.88
     - 3,967.68 by 2,653.56
     - 10,528,477

The goal is therefore a die of 10,140,000 to 10,530,000 um2. It holds the derivative to the outline
of its own first synthesis. A later netlist stays inside it while the cell area stays within about
100,000 um2 of the first synthesis, either way, since the bounds lie about 1.8% of the cell and
macro area below and above it.

Size
----

The plan estimated about 31,000 cells for the block with two tables, the locked limits set a
ceiling of 62,000 cells, and the size check of the sign-off command allows 93,000 synthesized cells,
1.5 times the ceiling. The trial synthesis of commit c72ae13, without the time deinterleaver, put two
tables 8,998 cells above one (runs/size.rst).

.. list-table:: Size of the derivative against release 1.x
   :header-rows: 1
   :widths: 40 18 20 22

   * - netlist
     - cells
     - cell area (um2)
     - derivative minus it
   * - release 1.1, GROUP_TABLES = 1
     - 78,930
     - 1,144,203
     - +7,687 cells, +127,251 um2
   * - ECO 1's patched copy, GROUP_TABLES = 1
     - 78,261
     - 1,140,059
     - +8,356 cells, +131,395 um2
   * - derivative, first synthesis at commit 10a369e
     - 86,617
     - 1,271,454
     -

ECO 1's copy differs from the derivative's RTL only in GROUP_TABLES, so the +8,356 cells against it
are the second table's measured size, close to the trial's 8,998. Against the netlist of release 1.x
at RTL freeze (commit c491d81, 78,179 logic cells and 1,141,274 um2), from which release 1.x's die
area goal was derived, the cell area grows by 130,180 um2. Release 1.1's outline comes from its own
later netlist (Outline of the derivative). The derivative stays under the 93,000 cells of the size
check and, like release 1.x, above the planned ceiling (design review R25). Where the added cells
lie is recorded in runs/size.rst.

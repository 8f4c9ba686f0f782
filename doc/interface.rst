Zipaquira-DINT interface specification
======================================

Zipaquira-DINT takes the soft bits of one demodulated cell per clk_core cycle on its west edge and
delivers each forward error correction frame on its east edge as 360-LLR circulant groups, 40 LLRs per
beat, in the order that the layered LDPC decoder reads. Between the two it can pass the cells through a
convolutional time deinterleaver held in external DRAM. This document states what is seen at the ports
and registers, fully enough to verify the block from it. The plan (doc/plan.rst) derives the sizes and
describes the implementation.

Terms
-----

LLR
   A 6-bit two's complement log-likelihood ratio.
Cell
   Up to eight LLRs that arrive together on the west port.
Frame
   One LDPC codeword of N = 64,800 (long) or 16,200 (short) LLRs.
Position
   The index p of an LLR in the frame, 0 to N - 1, in the order the decoder expects before the group
   table is applied. A position is also written as the pair (word, offset) = (p div 10, p mod 10).
Group
   360 consecutive positions, 36 words. A long frame has 180 groups and a short one 45.
Beat
   40 LLRs, four words. A group is nine beats.
Format
   A programmed description of how the LLRs of a cell map onto positions (one of four, chosen per
   frame).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Relation
     - Logic on it
   * - ``clk_core``
     - 85 MHz (11.764 ns)
     - main clock
     - west and east ports, write and read sides, formats, group tables, counters, core side of the
       time deinterleaver
   * - ``clk_cfg``
     - 42.5 MHz (23.528 ns)
     - same source as clk_core, rising edges aligned with every other clk_core rising edge
     - AXI4-Lite slave and the configuration registers
   * - ``clk_mem``
     - 125 MHz (8.0 ns)
     - asynchronous to both
     - AXI4 master and the DRAM side of the time deinterleaver

In scan shift one 25 MHz test clock drives all three clock pins.

West port
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``llr_valid``
     - 1
     - in
     - a cell is present in this clk_core cycle
   * - ``llr_data``
     - 48
     - in
     - lane j of the cell at bits 6j+5 to 6j, j = 0 to 7; lanes at or above the format's order are
       ignored
   * - ``llr_sof``
     - 1
     - in
     - the cell is the first of a frame
   * - ``llr_mode``
     - 8
     - in
     - bits 1:0 format index, bits 6:2 code-rate identifier, bit 7 time deinterleaver row-0 marker

The west port has no ready signal. With the time deinterleaver off, one cell can be presented in every
cycle at every order, including while the previous frame drains on the east port. With it on, the
cells must be at least four cycles apart. ``llr_mode`` and ``llr_sof`` are read only when
``llr_valid`` is high. The frame's tag is ``llr_mode[6:0]`` of its first cell and selects its group
table. ``llr_mode[1:0]`` of the first cell selects the format, and the other cells' ``llr_mode`` is
not read except for bit 7.

Frame acceptance
~~~~~~~~~~~~~~~~

A cell with ``llr_sof`` high starts a frame. The frame is accepted when its format is enabled and one of
the two frame slots is free. It is complete at its C-th cell, where C = ROWS1 + ROWS2 of its format.
A frame discarded because its format is disabled lasts until the next frame start, and its cells are
not stray cells. The following outcomes are counted in the registers of the same name.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - the format of the first cell is not enabled
     - the whole frame is discarded
     - DROP_FORMAT
   * - both frame slots are held (one being written and one waiting or being read)
     - the whole frame is discarded; earlier frames are unaffected
     - DROP_NO_SLOT
   * - a cell with ``llr_sof`` arrives before the frame in progress is complete
     - the frame in progress is discarded and the new cell starts a frame in its slot
     - TRUNCATED
   * - a cell with ``llr_sof`` low outside an accepted or discarded frame (for example after the C-th
       cell)
     - the cell is discarded
     - STRAY_CELLS
   * - the frame holds a cell that the time deinterleaver could not deliver
     - the frame is discarded when it is complete
     - BAD_FRAMES

The cells of a discarded frame count once, as that frame's drop. A slot is held from a frame's first
cell until the second edge after its last beat has been read from the banks, so a frame start that
takes effect at that edge finds the slot held, and one at the next edge finds it free. STATUS shows
the slot being read (bits 7:6) until then. With the decoder ready, a frame drains faster than the next
one arrives at every order, so no frame is discarded for want of a slot.

Write formats
-------------

Each of the four formats is a set of registers (`Register map`_). A format describes one bit
interleaver layout. The order m (2 to 8) is the number of LLRs per cell. The frame is written by m
columns, and column c takes lane LANE_MAP[c] of every cell.

Part 1 covers cells 0 to ROWS1 - 1. Column c owns the segment of positions from START1[c] to the start
of the next segment (START1[c + 1], or END1 for the last column). Its first LLR goes to FIRST[c], and
each further LLR to the next position, wrapping from the end of the segment to START1[c]. FIRST[c]
minus START1[c] is the column twist.

Part 2 covers cells ROWS1 to ROWS1 + ROWS2 - 1 (none when ROWS2 is 0). Column c owns the segment from
START2[c] to START2[c + 1] (N for the last column), and the LLR of cell ROWS1 + t goes to
START2[c] + t.

The segments must lie in ascending order with START1[0] = 0 and END1 = START2[0] when part 2 is used,
and every segment must be longer than 80 positions (one row of eight words).
Positions at or above N are padding (a 128APSK frame of 64,800 LLRs at order 7 has 9,258 cells and
six padding LLRs) and are discarded.

In direct mode (FORMAT.direct), for layouts that are not bit interleaved such as DVB-S2X QPSK, lane j
of cell t goes to position m·t + j, and ROWS1 is N / m rounded up. Direct mode is specified for
orders up to 4, because at higher orders one word fills in less than three cycles and the write queue
of its combiner overflows. A FORMAT write that sets enable together with direct and an order above 4
is therefore refused (`Access outcomes`_).

The skew registers do not change the output. They choose the bank of each stored word, and a set that
suits the layout keeps the write queues short and the latency within its bound (doc/plan.rst, section
Bank mapping). A format whose registers break the ordering rules above gives an undefined output order
but never stops the block.

East port
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``grp_valid``
     - 1
     - out
     - a beat is presented
   * - ``grp_ready``
     - 1
     - in
     - the decoder takes the beat at this clk_core edge
   * - ``grp_data``
     - 240
     - out
     - LLR i of the beat at bits 6i+5 to 6i, i = 0 to 39
   * - ``grp_index``
     - 8
     - out
     - output group k of the beat, 0 to 179
   * - ``grp_first``
     - 1
     - out
     - first beat of a frame
   * - ``grp_last``
     - 1
     - out
     - last beat of a frame

A beat is transferred at a clk_core edge at which ``grp_valid`` and ``grp_ready`` are both high. While
``grp_valid`` is high and ``grp_ready`` low, every output holds its value. ``grp_valid`` does not wait
for ``grp_ready``.

Frames leave in the order in which they were completed. A frame of G groups (45 or 180) leaves as
9G beats. Beat b of output group k carries, as LLR i, the LLR at position 360·T[k] + 40·b + i, where T
is the frame's group table (`Group tables`_). Every LLR of an accepted frame is delivered exactly once.
The block passes parity-interleaved order through unchanged. A DVB-S2X frame has no parity
interleaver, so its parity part leaves in accumulator order and the decoder applies its own parity
permutation.

Latency
~~~~~~~

A beat is valid at edge X when ``grp_valid`` rises with it at X, so it can first be transferred at X +
1. With the time deinterleaver bypassed, the previous frame fully delivered and ``grp_ready`` high,
the first beat of a frame is valid at most eight clk_core edges after the edge that accepts the
frame's last cell on the west port. With a skew set from the bank check, the first beat is valid at
the sixth or seventh edge. The bound does not hold for a frame whose table changes shortly before its
first beat is read (`Group tables`_).

A frame that is complete and has its table before the previous frame's last beat is transferred does
not wait for the east port to empty. Provided grp_ready is high and no frame is being written, its
first beat is valid at the later of two edges: the edge after the previous last beat is transferred,
and the edge at which it would be valid with the previous frame already delivered (the sixth or
seventh edge after its own last cell, as above). It therefore follows that beat with ``grp_valid`` low
for one edge between them when its last cell was accepted at least its own latency less one edges
before the beat. A frame whose last cell is accepted while the previous frame's last beats are still
being read from the banks can be later than this by up to two edges, because each of its last words
waits one edge behind a read of its bank, and at most two such words lie ahead of its first beat in
one bank.

Drain while the next frame is written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is stored as words of ten positions, word w holding positions 10w to 10w + 9, in eight
banks. Word w lies in bank (w mod 8 + s) mod 8, where s is the skew of its row (Zipaquira-DINT plan,
section Bank mapping). In direct mode s is SKEW1 bits 2:0 for every word. Beat b of output group k
reads words 36·T[k] + 4b to 36·T[k] + 4b + 3, which lie in four banks, from the bank of the first
word upward modulo 8.

The beats of a frame are read from the banks in order. With grp_ready high throughout the frame,
each beat after the first is read at the edge after the previous one, except where a word of the
next frame makes it wait as described below, and a beat read at edge e is valid on the east port
from edge e + 4. The east port therefore pauses exactly where the reads wait.

The next frame is written into the same banks while the previous one drains. In direct mode, word w
is complete with the cell that carries position 10w + 9. It is presented to its bank at the second
edge after the edge that samples that cell, or at the edge after the frame's previous word is
written if that is later. A presented word is written at the edge at which it is presented unless a
beat is read from its bank at that edge. The read then goes first and the word is written at the
next edge. The next beat is not read at that edge if it needs the same bank, so it and every later
beat of the frame are read one edge later. For the other layouts the edges at which words are
presented, and with them these pauses, are not specified.

Group tables
------------

A group table holds 180 entries T[k] and a tag. The block has GROUP_TABLES tables, a parameter that
is 1 in release 1.x and 2 in the derivative of release 2.0 (dint_two_tables). Table 1 exists only with
two tables. With one, its addresses return DECERR and its bits in STATUS and TABLE_TAGS read zero, so
software can tell the two configurations apart by reading TAG[1].

A frame whose code-rate identifier (``llr_mode[6:2]``) is zero uses the natural order T[k] = k and
reads no table. Any other frame is read with a table whose tag is valid and equal to the frame's tag.
The tag includes the format index, so frames of one code rate in two formats need two tables. While
no table matches, the east port holds that frame and every later one (``grp_valid`` stays low) and
TABLE_WAIT_CYCLES counts the cycles in which the complete frame waits.

The table of a frame is fixed at the edge at which its first beat is read from the banks. The frame
is read with table 0 if table 0 holds its tag before that edge, and with table 1 otherwise. A tag
write that takes effect at that edge is not seen, and one that takes effect later does not change the
table. The read side prepares the first beats while the frame is still written, with the table that
matches at that time. A write that takes effect at edge w and makes table 0 hold the tag of a frame
that table 1 already matches therefore drops the prepared beats, if the frame's first beat has not
been read at w or earlier, and the first beat is then read at edge w + 6 at the earliest. A frame
whose first beat would otherwise have been read before w + 6 is late by the difference, at most five
edges, and the latency bound does not hold for it. Both tables can hold the same tag, but software
must then give them the same entries, and it should make a table hold a tag that the other table
holds only while no frame of that tag is stored.

Tables in use
~~~~~~~~~~~~~

A tag write that takes effect at edge w is refused when the table is in use at w. A table is in use
at w when its tag is valid and either of the following holds. STATUS shows the state of each table
(bits 11:10), and TABLE_TAGS its tag.

* Its tag equals the tag of the next frame to be read. For a write at w, that is the oldest frame
  held whose first beat was not read from the banks before edge w - 1. A frame is held
  from the edge at which its frame start takes effect (`Access outcomes`_), so a write that takes
  effect at that edge is refused, and it stays the next frame up to the edge after the one at which
  its first beat is read.
* A frame is read with it, and the frame's fourth-last beat (beat 9G - 4 of its 9G beats) is read
  from the banks at w or later. With grp_ready high and no read of the last beats waiting for a
  bank, that beat is read seven edges before the frame's last beat is valid on the east port. A
  write that takes effect at the edge after it is no longer refused on that frame's account.

The slot of a frame is released (`Frame acceptance`_) no later than the edge after the next frame's
first beat is read, so once a frame's first beat has been read, the frame ahead of it is never the
next frame again. A later frame with the same tag does not hold the table. When both tables hold the
tag of the next frame, both are in use while it is the next frame, and after that only the table it
is read with. A valid tag whose code-rate identifier is zero can be stored, and no frame reads that
table, but it is in use like any other while the next frame carries that tag.

Loading a table
~~~~~~~~~~~~~~~

A table is loaded in three steps. Its tag register is written with the valid bit low, then the
entries, then the tag register with the valid bit high and the tag. The first step is refused with
SLVERR while the table is in use, and an entry write is refused while the tag is valid, whether the
table is in use or not. A table whose tag is invalid is never in use, so once the first step has
been accepted, neither the entries nor the final tag write can be refused. A tag write to a table
that is not in use is accepted whatever the valid bit before and after, so a tag can also be changed
or made valid without the first step, over the entries of the last load. Reads of a table's entries
and tag are never refused, in use or not.

To load a new code rate, software reads STATUS and takes a table whose in-use bit is clear. It must
choose one whose tag no stored or arriving frame needs, because only the next frame to be read holds
a table, and a later frame whose table has been overwritten waits on the east port until a table
with its tag is loaded. No register shows the tag of a stored frame, so software must take the tags
of the frames sent from the unit that drives ``llr_mode``, and a write that takes effect at the edge
that samples a frame's first cell, or earlier, does not see that frame. While a frame waits for a
table, STATUS shows its slot complete and no slot being read, TABLE_WAIT_CYCLES counts, and every
frame start that finds both slots held is discarded. Software then loads the waiting frame's tag
from its own record of the tags sent, or resets clk_core, which loses the stored frames. STATUS is
only a snapshot. The refusal of the first step is what keeps a table in use from changing, and a
refused first step leaves the table as it was, so software repeats it later or takes the other
table.

With two tables, software loads the next code rate's table while frames of the current rate are read
with the other one, and a code-rate change costs no cycles (`Code-rate changes`_). Frames of rates A,
B, A, B need no reload
at all once the two tables hold A and B. With one table, a frame of another code rate waits on the
east port until the table has been reloaded. With rates A, B, A in a row, software can reload the
table for B as soon as the first A frame has been read, and the second A frame then waits on the east
port until the table is loaded for A again.

For a short frame only entries 0 to 44 are read. Entries 0 to G - 1 must be a permutation of 0 to
G - 1, where G is the group count of the frame length that the format in the tag has when the frame
is written. The block does not check this. A frame whose table breaks the rule still leaves as 9G
beats with ``grp_index``, ``grp_first`` and ``grp_last`` as usual, an entry of G or more gives beats
whose LLRs are not specified, the frame's LLRs are then not each delivered once, and nothing is
counted. Later frames are not affected. The tag holds the format index but not the frame length, so
after a change of FORMAT[f].short software loads every table whose tag names format f again. Table
writes that meet a frame start or a reset have the outcomes given in `Access outcomes`_
and `Resets`_.

Code-rate changes
~~~~~~~~~~~~~~~~~

The figure rate_change_gap_cycles is the number of clk_core edges that a code-rate change costs on the
east port. It is taken over every pair of frames that leave one after the other with different tags,
an earlier frame A and a later frame B, for which

* With two tables, B's table is valid when B's frame start takes effect. With one table, B's load
  starts as soon as A no longer holds the table, the first step is repeated until it is accepted,
  and the pair counts whatever the load takes.
* ``grp_ready`` is high from the edge that accepts B's last cell until B's first beat is valid, and
  no later frame is written in that time.

For such a pair the loss is L = V - max(P + 1, C + λ). V is the edge at which B's first beat is
valid, P the edge at which A's last beat is transferred, and C the edge that accepts B's last cell on
the west port. λ is B's reference latency, measured in the same run on a frame of B's tag and format,
read with the table that B is read with, that follows a delivered frame of the same tag with
``grp_ready`` high. It is the number of edges from that frame's last cell to its first valid beat.
The reference frame has no table switch and the same bank writes at its end as B, so by the rules of
`Latency`_ max(P + 1, C + λ) is the edge at which B's first beat would be valid if A had B's tag. A
design that loses d edges at every switch of table reads L = d, whichever term is the larger. The
figure is the largest L over the pairs of a run.

The run that measures the figure has pairs of both kinds. In some, ``grp_ready`` is low while A
drains, so that C + λ is not later than P + 1 and B must follow A's last beat at once. In the others
C + λ is the later term.

With two tables, L is 0 for every pair. With one table, the figure measures the reload stall,
which depends on how soon software has rewritten the 180 entries and the tag once A has released the
table. The testbench measures the figure in its run rate_change and prints it there as the line
``FIGURE rate_change_gap_cycles N``.

Time deinterleaver
------------------

With CONTROL.tdi_enable set, the cells on the west port are in time-interleaved order and carry the
frame start and format of their place in the deinterleaved stream. The block deinterleaves them with a
convolutional deinterleaver of R = TDI_ROWS rows (1 to 1,024) and then treats them as if they had
arrived on the west port in that order.

Synchronisation
~~~~~~~~~~~~~~~

After the enable and after any reset of the time deinterleaver, cells are discarded until it has
synchronised. It synchronises on the first cell with ``llr_mode[7]`` high that arrives once its start
handshake has ended. That cell is input cell 0 and lies on row 0, and input cell i lies on row i mod
R. A later marked cell whose row is not 0 is counted in TDI_SYNC_ERRORS and does not move the rows.

While CONTROL.tdi_enable is set, every discarded cell is counted in TDI_SYNC_DROPS, including a
marked cell that arrives before the start handshake has ended. At the nominal clock rates the
handshake ends within about 30 clk_core edges of the edge that sets the enable, or within about 55
after a reset of the memory side alone, because the core side then raises its request twice. A reset
of the
memory side alone (``rst_mem_n``) leaves the enable set, and the core side sees it through a
two-stage synchronizer and starts a new handshake. A cell taken at the first clk_core edge after
``rst_mem_n`` falls is lost with the buffers and is not counted, and every later cell is discarded
and counted until the time deinterleaver has synchronised again. A reset of the core side clears
CONTROL, so nothing is counted until the enable is set again.

Deinterleaving rule
~~~~~~~~~~~~~~~~~~~

Output cell n is input cell s(n) = n - (R - 1 - (n mod R))·R. An output whose source s(n) is negative
(before the synchronising cell) is delivered as an empty cell, and so is one whose DRAM read returned
an error response (counted in TDI_READ_ERRORS). An empty cell counts as a cell of its frame, which is
then discarded (BAD_FRAMES). An empty cell has no frame start, so cells that follow a lost frame start
are stray cells until the next one.

DRAM layout
~~~~~~~~~~~

Each input cell is stored as one 64-bit slot at byte address TDI_BASE + 8·(i mod 2^TDI_RING). The
slot holds the LLRs in bits 47:0, the frame start in bit 48, ``llr_mode[6:0]`` in bits 55:49 and a
valid bit in bit 56; bits 63:57 are zero. The low 32-bit word is at the lower address. The ring must
hold at least R·(R - 1) + 256 slots (2^20 slots, 8 MiB, at R = 1,024).

Losses and overload
~~~~~~~~~~~~~~~~~~~

A cell that cannot be stored, because it came less than four cycles after the previous cell or because
the 256-slot write buffer is full, is counted in TDI_CELLS_LOST and its slot is written with the valid
bit low, so that every later cell keeps its row. The slots of lost cells enter the write buffer ahead
of every later cell, one per clk_core cycle while the buffer has room, so a cell that comes four or
more cycles after the previous cell is lost only while the buffer is full. The write buffer fills when
the AXI4 port is stalled for more than about 12 us, or when writes are held back. A write is held back
while it would overwrite a slot that has not yet been read. A slot leaves the write buffer when its
write beats are issued. Every empty cell delivered, those of the fill period, read errors and
unreadable slots included, is counted in TDI_INVALID_SLOTS.

Enable and disable
~~~~~~~~~~~~~~~~~~

Setting CONTROL.tdi_enable starts the time deinterleaver with the TDI_ROWS, TDI_BASE and TDI_RING
values of that moment, which are held until it stops. Clearing it stops the time deinterleaver at
once, and the contents of the DRAM ring are not read again. Writes to TDI_ROWS, TDI_BASE and
TDI_RING while the time deinterleaver runs take effect at the next enable.

A write that changes the enable moves frame assembly from one cell stream to the other at the edge
at which it takes effect (`AXI4-Lite slave port`_). The frame in progress at that edge is discarded
and counted in TRUNCATED, whether its cells came from the west port or from the time deinterleaver.
Cells of the new stream that come before its first frame start are stray cells. A write that leaves
the enable unchanged affects neither stream.

While the time deinterleaver is disabled and idle, its clocks are stopped to save power: the clk_core
registers of its core side and both buffer ports, and the whole clk_mem domain except its reset and
one enable synchronizer. This is invisible to software, with no status bit and no register to set.

.. list-table:: Time deinterleaver clock gates
   :header-rows: 1
   :widths: 22 78

   * - event
     - gates
   * - CONTROL.tdi_enable set
     - The core side's clock runs from the next clk_core edge. The clk_mem domain runs within three
       clk_mem edges after the core side has started its handshake, before the handshake can be
       answered, so the enable takes as long as before.
   * - CONTROL.tdi_enable cleared
     - The core side asks the memory side to drain and clear. Once that handshake has ended (a write
       burst in progress completed with ``axi_wstrb`` low, every outstanding write response and read
       taken), the core side's clock stops at the next clk_core edge, and the clk_mem domain stops
       about three clk_mem edges later, when its AXI4 channels are idle and both buffers are empty.
   * - ``rst_core_n`` alone
     - Both clocks run, since a core side leaving reset starts a handshake. When it has ended, and
       CONTROL.tdi_enable is clear after the reset, both stop again as after a clear of the enable.
   * - ``rst_mem_n`` alone
     - The clk_mem domain runs during its reset and for about three clk_mem edges after, then stops
       again while the enable is clear. The memory side stays lost, so the next enable
       resynchronises as after any reset of that side. The core side's clock stays stopped.
   * - ``rst_cfg_n`` alone
     - No effect. TDI_ROWS, TDI_BASE and TDI_RING are read only at the next enable.
   * - ``scan_mode`` high
     - Both clocks run. The registers behind the gates hold their values unless a clock edge changes
       them, and with the enable clear no edge does.

While the clk_mem domain is stopped, the AXI4 port shows ``axi_awvalid``, ``axi_wvalid`` and
``axi_arvalid`` low, ``axi_bready`` and ``axi_rready`` high, and the address and data outputs at the
values of their last transfer. The DRAM controller must give no response while nothing is
outstanding.

AXI4 master port
----------------

The port runs on clk_mem with 32-bit data and no ID signals, so every response returns in order.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
     - Use
   * - write address
     - ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``,
       ``axi_awvalid``, ``axi_awready``
     - INCR bursts of up to 16 beats (8 slots) at consecutive ring addresses, size 4 bytes; a burst
       never crosses the ring's end
   * - write data
     - ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``
     - slot words, low word first
   * - write response
     - ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``
     - a slot is readable once the response of its burst has arrived. An error response makes the
       slots of that burst unreadable, and they are delivered as empty cells. The unreadable slots
       are held as one range, which counts as read once the output of every slot in it has been
       issued (input cell i is the source of output i + (R - 1 - i mod R)·R). A later error response
       then starts a new range. An error response before that extends the range over the slots
       written between the two bursts whose reads have not been issued when it arrives, and they
       are delivered as empty cells too, except that the one output prepared ahead at that edge
       may still read its slot
   * - read address
     - ``axi_araddr[31:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``,
       ``axi_arvalid``, ``axi_arready``
     - one slot per read: two beats, INCR, size 4 bytes
   * - read data
     - ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rlast``, ``axi_rvalid``, ``axi_rready``
     - an error response on either beat makes the cell empty

``axi_bready`` and ``axi_rready`` rise at the third clk_mem edge after ``rst_mem_n`` rises and stay
high until the next reset, because room in the prefetch buffer is reserved when a read is issued.
Write bursts cover eight aligned slots, or fewer once the oldest waiting slot is 64 clk_mem cycles
old. A lost cell's slot is written whole, with zero data and the valid bit low. Each read fetches one
slot, so the DRAM controller must sustain a read every 5.9 clk_mem cycles (one cell every four
clk_core cycles) with the reads it accepts outstanding. At one cell every four clk_core cycles the
port carries 42.5 Mword/s each way.

The block keeps up to 256 reads in flight, one for each slot of the prefetch buffer. At a read
latency of L clk_mem cycles the controller must accept about L / 5.9 + 2 reads outstanding, which is
24 at 1 us (125 cycles). With that many accepted, the block tolerates a read latency of up to 2.0 us
(250 cycles) at 16 rows in the smallest ring, with write error responses as well. In the fill period
an empty cell is placed only once every earlier read has returned, so each row cycle waits one read
latency. An empty cell of an unreadable range does not wait for earlier reads. Beyond 2.0 us the waits
put the read side further behind the write side than the spare room of the ring allows, writes are
held back, and cells are lost (runs/tdi_read_latency.rst).

AXI4-Lite slave port
--------------------

The port runs on clk_cfg with 12-bit byte addresses and 32-bit data: ``cfg_awaddr[11:0]``,
``cfg_awvalid``, ``cfg_awready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``, ``cfg_wvalid``,
``cfg_wready``, ``cfg_bresp[1:0]``, ``cfg_bvalid``, ``cfg_bready``, ``cfg_araddr[11:0]``,
``cfg_arvalid``, ``cfg_arready``, ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``, ``cfg_rvalid``,
``cfg_rready``. The slave serves one access at a time. An access is in progress until the edge at
which its response is transferred. Byte strobes are honoured, and address bits 1:0 are ignored.
Responses are OKAY (0), SLVERR (2) for a refused access and DECERR (3) for an address that holds no
register. A refused or failed write leaves every register unchanged, except for the write that meets
the edge at which a clk_core reset takes effect (`Table loads and resets`_). A write starts when its
address and data are both valid, and ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` rise one
clk_cfg cycle after the request is seen. Values outside a field's stated range are stored as written.
A write to a clk_core register, CONTROL, a format or a table, takes effect (or is refused) at the
clk_core edge one clk_core cycle before the edge at which ``cfg_bvalid`` rises. A cell that the west
port samples at that edge already sees the new value of CONTROL.tdi_enable, so it goes only to the
time deinterleaver after a set and only around it after a clear.

A write is accepted at the clk_cfg edge at which ``cfg_awvalid``, ``cfg_awready``, ``cfg_wvalid`` and
``cfg_wready`` are all high, and a read at the edge at which ``cfg_arvalid`` and ``cfg_arready`` are
both high. The response valid, ``cfg_bvalid`` or ``cfg_rvalid``, is high from a fixed clk_cfg edge
after the accepting edge, which depends only on the kind of access. Reads and writes are timed alike.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Response valid from the clk_cfg edge after acceptance
   * - ID, TDI_ROWS, TDI_BASE or TDI_RING
     - OKAY, or SLVERR for a write to ID
     - first
   * - a write to STATUS, TABLE_TAGS or a counter
     - SLVERR
     - first
   * - an address that holds no register
     - DECERR
     - first
   * - an access to a clk_core register that is refused because clk_core is in reset when the
       access is presented (`First access after a clk_core reset`_). An access presented at the
       edge at which the reset takes effect is in progress when it comes.
     - SLVERR, and a read returns zero
     - first
   * - any other access to a clk_core register, reads of STATUS, TABLE_TAGS and the counters included
     - OKAY, or the register's own refusal
     - second

A write to a clk_core register therefore takes effect at the clk_core edge between the first and
the second clk_cfg edge after it is accepted.

Register map
------------

Counters are 16 bits wide, stop at 65,535 and are cleared by rst_core_n. Positions are written as
word in bits 12:0 and offset (0 to 9) in bits 19:16. Bits not listed read as zero and are ignored on
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x44494E54
   * - 0x004
     - CONTROL
     - RW
     - 0 tdi_enable
   * - 0x008
     - STATUS
     - RO
     - 0 tdi_active, 1 tdi_synced, 3:2 slot being written, 5:4 slot complete and not yet being
       read, 7:6 slot being read, 9:8 tag valid of tables 1 and 0, 11:10 tables 1 and 0 in use,
       15:12 format enabled, 19:16 format in use
   * - 0x00C
     - TDI_ROWS
     - RW
     - 10:0 rows R, 1 to 1,024
   * - 0x010
     - TDI_BASE
     - RW
     - 31:0 byte address of the ring, a multiple of 8·2^TDI_RING
   * - 0x014
     - TDI_RING
     - RW
     - 4:0 log2 of the ring's slot count, 8 to 20
   * - 0x018
     - TABLE_TAGS
     - RO
     - 6:0 tag of table 0, 14:8 tag of table 1
   * - 0x040
     - FRAMES_DELIVERED
     - RO
     - frames whose last beat has left the east port
   * - 0x044
     - DROP_NO_SLOT
     - RO
     - counter
   * - 0x048
     - DROP_FORMAT
     - RO
     - counter
   * - 0x04C
     - TRUNCATED
     - RO
     - counter
   * - 0x050
     - STRAY_CELLS
     - RO
     - counter
   * - 0x054
     - BAD_FRAMES
     - RO
     - counter
   * - 0x058
     - QUEUE_OVERFLOW
     - RO
     - words lost because a write queue was full (zero with a skew set from the bank check)
   * - 0x05C
     - TDI_CELLS_LOST
     - RO
     - counter
   * - 0x060
     - TDI_SYNC_DROPS
     - RO
     - counter
   * - 0x064
     - TDI_SYNC_ERRORS
     - RO
     - counter
   * - 0x068
     - TDI_READ_ERRORS
     - RO
     - counter
   * - 0x06C
     - TDI_INVALID_SLOTS
     - RO
     - counter
   * - 0x070
     - TABLE_WAIT_CYCLES
     - RO
     - counter
   * - 0x200 + 0x80·f
     - FORMAT[f]
     - RW
     - 0 enable, 1 direct, 2 short (N = 16,200), 7:4 order m, 31:8 LANE_MAP (3 bits per column c at
       bits 8+3c to 10+3c)
   * - 0x204 + 0x80·f
     - ROWS[f]
     - RW
     - 14:0 ROWS1, 25:16 ROWS2
   * - 0x208 + 0x80·f
     - END1[f]
     - RW
     - position where part 1 ends (m·ROWS1, which may exceed N)
   * - 0x20C + 0x80·f
     - SKEW1[f]
     - RW
     - 3 bits per column c at bits 3c to 3c+2
   * - 0x210 + 0x80·f
     - SKEW2[f]
     - RW
     - as SKEW1, for part 2
   * - 0x220 + 0x80·f + 4c
     - FIRST[f][c]
     - RW
     - first position of column c
   * - 0x240 + 0x80·f + 4c
     - START1[f][c]
     - RW
     - start of column c's part-1 segment
   * - 0x260 + 0x80·f + 4c
     - START2[f][c]
     - RW
     - start of column c's part-2 segment
   * - 0x800 + 0x400·t + 4k
     - ENTRY[t][k]
     - RW
     - 7:0 stored group of output group k, k = 0 to 179
   * - 0xB00 + 0x400·t
     - TAG[t]
     - RW
     - 6:0 tag, 31 valid

ID, TDI_ROWS, TDI_BASE and TDI_RING belong to the clk_cfg domain, and every other register to
clk_core. Table
t exists only for t below GROUP_TABLES. Every other address, and the words of a format or table area
that no row above names, return DECERR.

Access outcomes
---------------

Wherever two requests can meet on one register, table, slot or bank, the outcome is fixed as follows.
A register write takes effect at the clk_core edge one clk_core cycle before ``cfg_bvalid`` rises
(`AXI4-Lite slave port`_). With the time deinterleaver bypassed, a frame start takes effect at the
clk_core edge after the one at which the west port samples the frame's first cell. A write and a
frame start meet when they take effect at the same edge. A write that takes effect one edge earlier,
at the edge that samples the first cell, does not see the frame. With the time deinterleaver on,
frame starts are not tied to west port edges, and either order can occur. The slave serves one
access at a time, so two register writes never meet, and an entry write and a tag write follow each
other in the order of their accesses. A write to TAG[t] while table t is in use is refused before
any of the rows below that describe a tag write meeting a frame start applies.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a write to any FORMAT[f] register other than FORMAT while FORMAT[f].enable is set
     - SLVERR
   * - a write to FORMAT[f] that clears enable while a stored frame uses format f
     - SLVERR; a format is in use from a frame's first cell until the second edge after its last beat
       has been read from the banks
   * - a write to FORMAT[f] that keeps enable set, whether or not it changes a field
     - SLVERR
   * - a write to FORMAT[f] that sets enable, meeting the start of a frame of format f
     - the frame start takes effect first, and the frame is discarded (DROP_FORMAT)
   * - a write to FORMAT[f] that sets enable and direct with an order above 4
     - SLVERR. Direct mode with an order above 4 can still be stored while enable stays clear.
   * - a write to ENTRY[t][k] while TAG[t].valid is set
     - SLVERR, whether table t is in use or not and whatever frame start it meets
   * - a write to ENTRY[t][k] while TAG[t].valid is clear
     - OKAY, whatever frame start it meets. No frame reads a table without a valid tag.
   * - a write to TAG[t] while table t is in use (`Tables in use`_)
     - SLVERR. Tag and valid bit keep their values, so the entry writes of a load that follow are
       refused too.
   * - a write to TAG[t] while table t is not in use
     - OKAY, whatever the valid bit before and after
   * - a write to an RO register
     - SLVERR
   * - an access to a clk_core register while rst_core_n holds clk_core in reset, or one in progress
       when that reset comes
     - SLVERR, and a read returns zero. The edges are given in `First access after a clk_core
       reset`_ and `Table loads and resets`_.
   * - a write and a read presented in the same clk_cfg cycle
     - the write is served first, so a read of the same register returns the new value
   * - a write to TAG[t], which holds a valid tag, meeting the start of a frame of that tag that
       becomes the next to be read
     - The frame start takes effect first, so table t is in use and the write is refused with
       SLVERR, both when it clears the valid bit and when it changes the tag.
   * - a write to TAG[t], whose valid bit is clear, that sets the valid bit and the tag of a frame
       whose start it meets
     - OKAY. The table is in use from that edge on, and the frame is read with it unless table 0
       also holds its tag.
   * - a write to TAG[t] meeting the start of a frame that does not become the next to be read,
       because another frame is stored ahead of it
     - Judged by the frame ahead and the frame being read alone. If the write removes the only table
       with the later frame's tag, that frame waits on the east port until one is loaded.
   * - a write to TAG[t] meeting the start of a frame of another tag
     - as without the frame start
   * - a write to TAG[0], while table 0 is not in use, that makes table 0 valid with the tag of a
       frame that table 1 already matches
     - OKAY. The frame is read with table 0 if its first beat is read after the edge at which the
       write takes effect, and with table 1 otherwise. Its first beat can be late (`Group
       tables`_).
   * - two columns completing parts of one stored word in the same cycle
     - both parts are written; the bank port merges them into one masked write
   * - a write of a new frame and a read of the previous frame in one bank in the same cycle
     - the read is done first and the word is written at the next edge, at which no beat reads that
       bank. The east port may pause but no cell is lost (`Drain while the next frame is written`_).
   * - a frame start while both slots are held
     - the new frame is discarded (DROP_NO_SLOT)
   * - a frame start while the previous frame waits for a table
     - the new frame is written into the free slot, if any, and waits behind it

Resets
------

Each clock domain has its own active-low reset pin. The clk_core and clk_cfg resets take effect and
end at edges of their clocks, and the clk_mem reset takes effect at once and ends at a clk_mem edge. A
reset returns only its own domain's registers, except that the time deinterleaver is one unit which
either rst_core_n or rst_mem_n resets whole.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Own domain
     - What the other domains see
   * - ``rst_core_n``
     - frames being written or read are lost, both slots free, table tags invalid, formats disabled,
       CONTROL and counters zero; west cells are discarded and ``grp_valid`` is low during the reset.
       Table entries and the format fields other than enable are not reset.
     - AXI4-Lite accesses to clk_core registers end with SLVERR, and clk_cfg registers keep their
       values. CONTROL is cleared, so the time deinterleaver stops. The AXI4 port completes a write
       burst in progress with ``axi_wstrb`` low, takes every outstanding response, and then idles
       until the time deinterleaver is enabled again
   * - ``rst_cfg_n``
     - TDI_ROWS, TDI_BASE and TDI_RING return to their reset values (1,024, 0 and 20) and the
       AXI4-Lite slave idles, with no ready or valid high during the reset
     - frames in flight complete unchanged. CONTROL, formats, tables and counters keep their values,
       and a running time deinterleaver goes on with the settings it took when it started
   * - ``rst_mem_n``
     - the AXI4 port drops every transaction at once; the DRAM controller's AXI4 port must be reset
       with it
     - the time deinterleaver restarts and must resynchronise on a row-0 marker (`Synchronisation`_).
       The frame being assembled from deinterleaved cells when the core side sees the reset is
       discarded and counted in TRUNCATED, and deinterleaved cells before the first frame start
       after the resynchronisation are stray cells. Frames already complete are delivered.

A domain's reset ends at the second rising edge of its clock after the reset pin rises, because each
domain's reset passes through a two-stage synchronizer. A transfer presented at that edge or earlier
is not accepted, and one presented at the third edge is taken. The west and east ports transfer at
that edge, and the AXI4-Lite slave sees the request there and accepts it one clk_cfg cycle later, as
after any idle cycle. The west port discards cells while clk_core is in reset. No port accepts a
transfer while the logic behind it is in reset. Every port works normally from the first cycle after
its domain's reset ends.

The clk_core and clk_cfg resets take effect at the second rising edge of their clock after the reset
pin falls.

Table loads and resets
~~~~~~~~~~~~~~~~~~~~~~

rst_core_n alone clears both tags and their valid bits, so TABLE_TAGS reads zero, and it frees both
slots. After it no table is in use and no table write is refused. The entries are not cleared and
read back as last written. An access in progress when the reset takes effect ends with SLVERR. A
write that takes effect at the very edge at which the reset does is answered SLVERR as well, and
the registers that the reset clears lose it. An entry or a format field keeps the written value if
the write would have been accepted without the reset. A write that its own rule refuses, such as an
entry write under a valid tag or a ROWS[f] write while FORMAT[f].enable is set, stores nothing.
A table load that a clk_core reset interrupts must therefore be repeated from its first step, and
after any clk_core reset software loads the tables and formats again before it relies on them.

rst_cfg_n alone leaves the tables, their tags and the frames that hold them as they are, so refusals
go on as before, and a frame being read keeps its table. An access whose response has not been
transferred when the clk_cfg reset takes effect gets no response. A master that is not reset with
``rst_cfg_n`` would wait for that response for good, so ``rst_cfg_n`` must be asserted together with
a reset of the AXI4-Lite master's port, or only while no access to the block is outstanding. A table
write in it has either taken effect completely or not at all, and software reads the register back
or repeats the write. A repeated write stores the same value, although a repeated tag write can now
be refused because the table has come into use in the meantime. The slave takes no transfer until
its reset ends. An access presented at the third clk_cfg edge after ``rst_cfg_n`` rises, or held
from earlier, is seen at that edge, accepted one clk_cfg cycle later and answered as usual.

First access after a clk_core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clk_core reset ends at the second clk_core edge after ``rst_core_n`` rises, and the clk_core
registers answer an access presented after the third. The slave presents an access to clk_core at
the second clk_cfg edge after the edge at which it first sees the access's valid signals with no
access in progress (the access is presented at that edge). If the third clk_core edge after
``rst_core_n`` rises is not earlier than that second clk_cfg edge, the access ends with SLVERR
instead. Because clk_cfg and clk_core are edge-aligned, the outcome is fixed by the clk_cfg edge at
which the access is presented. Here c1 is the first clk_cfg edge after ``rst_core_n`` rises and c0
the last one before.

.. list-table::
   :header-rows: 1

   * - Access to a clk_core register presented at
     - Response
   * - c1 or later
     - OKAY, or the register's own refusal
   * - c0, with ``rst_core_n`` risen before the clk_core edge between c0 and c1
     - OKAY, or the register's own refusal
   * - c0, with ``rst_core_n`` risen after the clk_core edge between c0 and c1
     - SLVERR, and a read returns zero
   * - before c0
     - SLVERR, and a read returns zero

An access in the first clk_cfg cycle after the clk_core reset has ended is therefore always served.


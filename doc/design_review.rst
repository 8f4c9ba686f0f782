============================
Zipaquira-DINT design review
============================

The plan was reviewed against the statement of work before design work began, by reading concrete
cases through it and recomputing its budgets. Only faults that could be shown with a failing case
were kept. Findings R1 to R12 concern the plan as first written. R13 to R16 are later changes to the
architecture, each with the case that required it. R17 to R20 come from a second reading of the plan
and were fixed in the unit definitions that refine it. R27 and R28 are two more cases of that
reading, worked through the design as built, which holds in both. R21 to R26 were found by the first
runs of the design, the testbench, the models and the flow, and changed the architecture or its
limits. R29 to R36 come from a reading of the time deinterleaver's clock gates, added for release
1.1, against the statement of work and the changed sections of the plan and the interface
specification alone. D1 to D14 come from a reading of the derivative's plan and its interface
sections against the statement of work alone, by a reviewer who had no part in the derivative, and
were checked against the derivative's copy of the RTL.

A finding is high when it loses or corrupts data in normal operation or misses a limit of the
specification, medium when it fails only at a reset, a limit case or a timing margin, and low when its
fix is local and the failing case is rare.

The covering tests are runs of the self-checking testbench (workload, formats_long, formats_short,
direct, stalls, tables, rate_change, tdi_stream, tdi_faults, tdi_latency, resets, errors), the
Murphi models of the TDI store (model/murphi/tdi_store.m) and of the frame slots with the bank write
queues (model/murphi/slots.m), the exhaustive bank check (model/bank_check.py), the extra benches of
the sign-off configurations, and the runs recorded in runs/.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - A DVB-S2X QPSK frame is not bit-interleaved, yet the column split sends lane 1 of cell 1
       (codeword bit 3) to position 32,401. Groups 0 and 90 both come out wrong.
     - high
     - Direct mode in the crossbar. Lane j of cell t goes to position m x t + j, and all lanes feed
       combiner 0.
     - Testbench run direct, long and short QPSK frames checked against the model
   * - R2
     - DVB-S2X has no parity interleaver. For 8PSK rate 3/5 (q = 72) group 108 leaves as p0, p1, ...
       where the circulant group of the decoder is p0, p72, p144, ... The group table cannot transpose
       within the parity part.
     - high
     - None in the block, because the transpose needs up to 135 by 360 LLRs of storage per column.
       The interface specification and the integration notes state that DVB-S2X parity leaves in
       accumulator order and that the decoder applies its parity permutation.
     - Testbench run direct, with an 8PSK frame whose checker expects parity in accumulator order
   * - R3
     - The TDI read rule fails at start-up and at wrap. At 1,024 rows output 0 needs input
       -1,047,552. A ring of 2^19 slots overwrites a row-0 cell half-way through its delay. A
       re-enable reads stale acknowledged slots, and an error response delivers garbage.
     - high
     - A ring of 2^20 slots. Reads only of slots written since the TDI started and acknowledged.
       Earlier sources and error responses give slots with valid low, and their frames are dropped and
       counted.
     - tdi_store.m (start, wrap, re-enable, error responses). Testbench runs tdi_stream (fill period,
       small wrapping ring) and tdi_faults (read and write error responses).
   * - R4
     - In a short frame at order 8, word 202 is split between column 0 (positions 2,020 to 2,024) and
       column 1 (2,025 to 2,029). With a twist of 5 on column 1 both halves close at cell 2,024 in one
       bank.
     - low
     - The bank port merges two masked writes to one address in one cycle.
     - Bank check with same-word pairs. Testbench run formats_short, short frame at order 8 with that twist.
   * - R5
     - A reset of one TDI side breaks the buffers and bursts. rst_core_n alone returns the prefetch
       read pointer from 36 to 0 while the write pointer stays at 40, and 36 cells are delivered
       twice. rst_mem_n alone leaves a 16-beat burst after five beats, and the next burst completes
       it.
     - high
     - The TDI is one reset unit. Either reset clears both sides and both buffer pointers. After a
       core reset tdi_mem finishes the burst with WSTRB low and absorbs the outstanding responses
       (refined by R20).
     - Testbench run resets, rst_core_n and rst_mem_n alone in mid-burst with the TDI on and an access
       in the first cycle after each. tdi_store.m.
   * - R6
     - One lost TDI input cell misaligns the deinterleaver for good. If AWREADY stays low for more
       than 12 us or two cells arrive on consecutive cycles, each later cell takes the delay of a
       neighbouring row.
     - high
     - A cell that cannot enter is counted and its slot is written with valid low, so only the
       affected frames are lost. The integration notes give the longest AXI4 stall tolerated.
     - Testbench runs tdi_faults (AWREADY low past the buffer depth) and tdi_stream (cells on
       consecutive cycles), both checking that later frames are correct
   * - R7
     - Group tables follow frame order, not code rate. With rates A, B, A, B and a stall that drops
       frame N+2, frame N+3 (rate B) drains through the table of rate A, and each later frame stays
       one table behind. With one table, software cannot tell when a reload is safe.
     - high
     - Each table carries a code-rate tag written last. A frame takes the table whose tag matches, and
       the east port stalls while none matches. A write to a table in use is refused with SLVERR, and
       STATUS shows which table is free.
     - Testbench run tables, with alternating rates, a long grp_ready stall, a dropped frame, the
       reload stall with one table and a write to a table in use
   * - R8
     - A reset of one side of the 1:2 pair reaches the other untimed. rst_cfg_n clears the TDI enable
       and depth at an arbitrary point of a clk_core cycle in mid-frame. A clk_cfg counter of a
       clk_core drop level reads 4,050 for 8,100 drops.
     - medium
     - The clk_core and clk_cfg resets assert and release on clock edges. Formats and tables are held
       in clk_core and are not touched by rst_cfg_n. The TDI takes its configuration at enable.
       Counters of clk_core events run on clk_core.
     - Testbench run resets, with rst_cfg_n alone in mid-frame (the frame completes unchanged) and a
       drop counter check
   * - R9
     - In shift mode clk_scan spans three trees, but only clk_core and clk_cfg are balanced. The clk_mem
       tree is about 1.6 ns against 2.95 ns for clk_core, so clk_scan has about 1.35 ns of skew, and a
       chain that ends in clk_mem places scan_out about 1 ns from the mean.
     - high
     - clk_mem insertion is balanced to clk_core within 0.3 ns. Each chain starts and ends in the
       clk_core tree, and the lockup latches stay.
     - Clock-tree runs in runs/ (skew and insertion in both modes), shift-mode timing at sign-off,
       scan flush simulation
   * - R10
     - A registered grp_ready cannot hold the output register. With grp_valid high and grp_ready low
       in cycle n, the register still sees the ready of cycle n-1 and loads beat B, so beat A is lost.
       With the other ordering beat A is delivered twice.
     - high
     - grp_ready enables the output register directly through a buffer tree (about 1.5 ns of a 5.9 ns
       budget). A registered copy is used only upstream, behind the output FIFO.
     - Testbench run stalls, with random and long grp_ready stalls and an exactly-once check of each
       LLR, and an assertion that the output holds while stalled
   * - R11
     - clk_core insertion has no margin. The south pin, the 627 um channel and the tree to the spine
       corners make about 3.69 mm, which gives about 2.95 ns with stock buffer spacing and 3.25 ns
       behind a clock gate, against 3.0 ns.
     - medium
     - Insertion planned at about 2.2 ns with a trunk of sg13g2_buf_16 at about 600 um from the
       south-centre pin.
     - Insertion figures of the first clock-tree run and each later run in runs/
   * - R12
     - The write-combining buffer is read on clk_mem. 8.0 - 0.33 - 1.05 x 6.6 - 0.15 leaves about
       0.6 ns, and a 1 mm load on B_DOUT uses it up.
     - medium
     - B_DOUT is captured in clk_mem registers at the buffer pins, and the buffers sit near the north
       channel.
     - Slow-corner timing of that path in the placed and routed runs in runs/

Changes to the architecture
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R13
     - The plan gives each bank one write queue. At the last cell of a frame each column closes its
       partial word, and up to eight of these words can target one bank in one cycle, more than a
       per-bank queue can take.
     - high
     - Each combiner holds a four-entry queue, and each bank port picks among the queue heads
       for its bank, writes before reads. A merge of two masked writes pops both queues.
     - Bank check (queue depth, writes ahead of the first beat). slots.m. Testbench run workload.
   * - R14
     - The plan keeps one skew set per mode but gives no way to choose a column layout per frame. A
       stream that mixes two layouts, such as long 256QAM and short QPSK frames, cannot be written.
     - medium
     - Four write formats programmed by software, selected per frame by llr_mode[1:0]. Format
       registers are refused while their format is enabled or in use.
     - Testbench runs formats_long and formats_short (layouts changing from frame to frame) and errors (refused writes,
       disabled format)
   * - R15
     - The plan uses llr_mode both to select the column layout and as the table tag, without a field
       layout, and the TDI has no way to mark row 0.
     - medium
     - llr_mode[1:0] is the format, [6:2] the code-rate identifier and [7] the TDI row-0 marker. The
       frame tag is llr_mode[6:0] of the start cell.
     - Testbench runs tables and tdi_stream
   * - R16
     - A frame in natural order (DVB-S2X) needs an identity table, which takes one of the two tables.
       A stream with natural-order frames and two code rates then needs three tables and stalls at
       each change of rate.
     - low
     - Code-rate identifier 0 means the natural group order and needs no table.
     - Testbench runs tables and workload

Second reading of the plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R17
     - The TDI cannot learn which row a cell belongs to. With 1,024 rows and 64QAM frames of 10,800
       cells, a restart after rst_mem_n meets the stream at row 560, and frame starts do not mark
       row 0 either. Every cell then takes the wrong delay.
     - high
     - Row-0 marker in llr_mode[7]. Cells are discarded until it arrives, and a marker on another row
       is counted as a synchronisation error.
     - Testbench runs tdi_stream and resets. tdi_store.m.
   * - R18
     - One segment per column does not match the ATSC 3.0 type A block interleaver. At 256QAM in a
       long frame part 1 has 7,920 rows and part 2 180 rows, so column 1 starts at 7,920 and not at
       8,100.
     - high
     - A second segment per column (START2) with a separate skew, included in the bank check.
     - Bank check (two-part layouts). Testbench runs formats_long and formats_short.
   * - R19
     - The DRAM ring can overwrite unread cells. With 16 rows and a ring of 256 slots, R(R - 1) = 240
       leaves 16 slots of margin, and a 2 us read stall (about 42 cells) overwrites slots that have
       not been read.
     - high
     - The ring holds at least R(R - 1) + 256 slots, and a write burst is held back while it would
       overwrite an unread slot.
     - tdi_store.m. Testbench runs tdi_stream (small ring) and tdi_faults (read stall reaching the
       overwrite guard).
   * - R20
     - rst_mem_n clears the counts that tdi_mem needs to finish its AXI4 transactions, so the drain of
       R5 cannot work after a memory reset.
     - high
     - rst_mem_n always comes with a reset of the DRAM controller's AXI4 port and clears the counts.
       The drain applies only after rst_core_n alone.
     - Testbench run resets. tdi_store.m.
   * - R27
     - A table keeps its old valid tag while it is overwritten. Table 1 holds tag B and is free.
       Software loads rate C into it and has written entries 0 to 89 while the tag, written last,
       still reads B. A frame of rate B then becomes ready to drain, matches table 1, and is read
       with a table that is half C and half B.
     - high
     - None needed. An entry write is refused with SLVERR while the table's tag is valid, so a load
       must first write the tag with the valid bit low, and a table without a valid tag matches no
       frame. The frame of rate B waits on the east port until the whole table is loaded and its
       tag written again. The shipped block has one table, and the same holds for it.
     - Testbench run tables: entries 0 to 89 of rate C written under the valid tag B of the last
       table are refused and the frame of rate B reads the whole table, and with the tag
       invalidated and 90 entries of C written, the frame of rate B waits until the table is whole.
   * - R28
     - A stored frame is read with another bank skew than it was written with. Frame 1 (256QAM) is
       written to slot 0 with skew1[1] = 3. rst_cfg_n is pulsed during it and the skews return to 0,
       frame 2 starts in the cycle after frame 1's last cell with skew 0, and frame 1 drains with
       skew 0, so the words of column 1 come from the wrong banks. A skew write between the two
       frames fails in the same way.
     - high
     - None needed. The skews are fields of a write format, held in clk_core and not cleared by
       rst_cfg_n. A format is in use from a frame's first cell until its last beat has been read,
       and in that time every write to its skew registers, and the write that would disable it, is
       refused with SLVERR.
     - Testbench run resets: a clk_cfg reset during a long two-part 256QAM frame, refused writes to
       both skew words before and after the next frame starts, a next frame of zero skews in the
       cycle after the last cell, and both frames checked beat by beat.

Findings from the first runs
============================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R21
     - With writes winning every bank, a long order-8 frame drained at 0.68 beats per cycle while
       short order-8 frames arrived behind it, so the third frame found no free slot and 12.3% of
       the offered cells were lost.
     - high
     - Reads win at each bank, and a queue head that lost to a read is owed the bank in the next
       cycle. The drain rate is at least 0.957 for every pair of layouts.
     - Testbench run workload (100% accepted). Bank check (all ordered pairs). slots.m.
   * - R22
     - With one table and rates A, B, A in a row, the second A frame held the table, the reload for
       B was refused, and B waited on the east port for good.
     - high
     - A table is held only by the next frame to be read and by the frame being read.
     - Testbench run tables (one-table case A, B, A).
   * - R23
     - In direct mode at order 6 and 8, one combiner closes a word in under three cycles while reads
       take its banks, and its queue grows to 48 entries and more.
     - medium
     - Direct mode is specified up to order 4, the highest any standard needs being 2. A FORMAT
       write that enables direct mode above order 4 is refused with SLVERR.
     - Bank check (direct layouts). Testbench runs direct and errors (the refused write).
   * - R24
     - A lost cell's slot was written to DRAM with a stale low word, because only the high word
       went into the write-combining buffer while the memory side sent both beats.
     - low
     - The slot of a lost cell is written whole, with zero data and the valid bit low.
     - Testbench runs tdi_stream and tdi_faults (DRAM model checks every slot).
   * - R25
     - The plan estimated about 31,000 cells. The first synthesis gave 79,212 logic cells with two
       tables and 70,214 with one, without the time deinterleaver, and 78,209 with it and one table.
       The four write formats, the eight four-entry write queues, the output FIFO and the group
       tables account for most of it.
     - medium
     - One group table is shipped (nearest to the estimate), which the statement of work allows.
       The other sizes follow from the function and stay. The die follows the measured area.
     - Synthesis runs recorded in runs/.
   * - R26
     - Five output credits returned when a beat enters the output register let a sixth beat reach
       a full output FIFO while the output register is held.
     - high
     - The beat aligner holds its beat while the FIFO is full, so the five credits cover the four
       FIFO entries and the aligner register. An assertion checks that no beat is overwritten.
     - slots.m. Testbench runs stalls.

Clock gates of the time deinterleaver
=====================================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R29
     - The plan placed CONTROL in clk_cfg and had rst_cfg_n clear it, while the interface and the
       gate enable have it in clk_core. Read by the plan, rst_cfg_n alone would stop a running TDI
       and rst_core_n alone would let it restart after its handshake.
     - medium
     - Documents. CONTROL is a clk_core register, cleared by rst_core_n and kept by rst_cfg_n, as
       the RTL has it since release 1.0. The plan's Clocks and Resets sections now say so.
     - Testbench runs resets (locked bench) and tdi_clock resets_closed
   * - R30
     - scan_mode holds both gates open in capture as well as shift, so a stuck-at fault on a gate's
       enable (closed for good, for example) passes every scan pattern and hangs the TDI in mission
       mode. One that keeps a gate open costs power and nothing else.
     - medium
     - None in release 1.1, which opens its gates with scan_mode as the group table's gates do and
       does not include capture or ATPG. A release with ATPG drives the gates' test pin from scan_en
       or adds an observation register per gate. The plan states the limit.
     - None (capture and ATPG are open items of the release)
   * - R31
     - The gate table gave only the state term, so a tdi_core whose reset needed a gated edge would
       never leave CORE_OFF under rst_core_n with the gates closed.
     - medium
     - Documents. The reset registers behind the gates clear asynchronously from the synchronizers
       on the ungated clocks. rst_core_n opens tdi_core_gate through the reset state CORE_REQUEST
       and tdi_mem_gate through tdi_sleep, and rst_mem_n opens tdi_mem_gate through tdi_sleep_sync.
     - Testbench tdi_clock run resets_closed
   * - R32
     - rst_mem_n while the gates are closed does not reach the core side, which sees the loss only
       at the next enable.
     - low
     - None needed. The core side ignored the loss in CORE_OFF in release 1.0 as well, and no
       register shows it. The interface and the plan now say when the core side acts on it.
     - Testbench tdi_clock run resets_closed
   * - R33
     - The interface said the enable takes as long as before. The memory side's request synchronizer
       starts only at its first gated edge, so the start is answered about two clk_mem cycles
       (16 ns) later.
     - low
     - Documents corrected to the third or fourth clk_mem edge and 16 ns.
     - Testbench tdi_clock run toggle
   * - R34
     - The interface said the registers behind the gates keep their values while scan_mode is high.
       A shift loads every register with scan data.
     - low
     - Documents. The row now covers scan_mode high with scan_en low, and says that each domain must
       be reset after a scan test.
     - Testbench tdi_clock run scan_closed; own scan shift check
   * - R35
     - The plan placed tdi_mem_gate next to the clk_mem pin buffer, which the flow adds only after
       routing, so the gate would drive the whole pin wire.
     - low
     - Documents. The gate drives the clk_mem tree, which the clock tree stage builds below it, and
       the pin wire and two synchronizers before it keep toggling.
     - Clock tree stage (runs/clock_power.rst)
   * - R36
     - The idle term, read as written, compared clk_mem pointers with registers of clk_core.
     - low
     - Documents. tdi_mem compares its own pointers with its synchronized views of the core side's.
     - Sign-off crossing check

The same reading worked through these cases, which hold: an enable while both gates are closed, a
disable during a write burst or with reads outstanding, an enable toggled at the clk_cfg rate, a
re-enable that leaves tdi_sleep high for one cycle, a gate that cannot close on a live handshake,
every synchronizer frozen behind a stopped gate, both resets in either order of release, an access
in the first cycle after rst_core_n, and the enable terms, which change only in the high phase of
their gate's clock.

Figures checked without a fault
===============================

The outline (3,702 by 2,468 um with 188 um channels), the pin counts per edge, the bank read slack
(about 1.9 ns), the port budgets, the SRAM input hold (about one delay cell per pin, 2.8% of cell
area), the AXI4 load (34%), the buffer cover of an AXI4 stall (about 12 us), the eight-cycle latency
(six edges and two of margin) and the IR drop were recomputed without finding a fault.
With zero twist, skew sets exist that keep the concurrent writes of each order in different banks at
both frame sizes. These figures come from arithmetic and short scripts, not from runs of the design.

Derivative with two group tables
================================

Edges are clk_core edges. C is the edge that accepts a frame's last cell, and a beat read from the
banks at edge e is valid on the east port from e + 4 with grp_ready high. The edges given in the
fixes were read from the derivative's RTL and seen in a simulation of its copy with the same
testbench, outside the runs of design.json.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - D1
     - Table 1 holds tag A and frame F of tag A is written. The write that makes table 0 valid with A
       takes effect at C - 1, before F's first beat is read. The plan held the walk's table select
       for the whole walk, so F would still be read from table 1, while the specification chose table
       0 and released table 1, which software could then reload under F. The specification also kept
       only table 0 in use for a frame that was read with table 1.
     - medium
     - Documents. The sequencer compares the walk's table with the matching one at every edge until
       the first beat is read and restarts the walk with table 0 when they differ, so no frame mixes
       tables. The choice is fixed at the edge of the first beat's read, and a write at that edge is
       not seen. After a write at w the first beat is read at w + 6 at the earliest, up to five edges
       late, and the latency bound does not hold for that frame. Only the table a frame is read with
       stays in use for it. Software gives a table the other's tag only while no frame of that tag is
       stored.
     - None in the bench, which makes no table valid near a first beat. In the simulation above a
       write at C, C + 1 or C + 2 gave table 0 with the first beat read at w + 6, and a write at the
       edge of the first beat's read gave table 1.
   * - D2
     - TAG[1] = 0 takes effect at the edge that samples the first cell of frame F of tag X, does not
       see F and is accepted, so table 1 loses X. F then waits on the east port, every later frame
       start finds both slots held and is dropped, and no register gives the tag of a stored frame.
       A code rate that software did not expect has the same effect.
     - high
     - None in this release, because a register with the tag of each stored frame, or a wider in-use
       rule, needs an RTL change. Software takes each frame's tag from the unit that drives
       llr_mode, changes a tag only when no frame of it is stored or to come, and on a table wait
       loads the waiting frame's tag from its own record or resets clk_core (interface
       specification, Loading a table; integration notes, Demapper and software).
     - Testbench run tables: a frame of a tag that no table holds waits with grp_valid low while
       TABLE_WAIT_CYCLES counts, the frame behind it waits too, and both leave once the tag is
       loaded. The tag write swept across a frame start.
   * - D3
     - With grp_ready high throughout, B is complete only after A's last beat, so C + λ is always
       the larger term. λ taken after a delivered frame of another tag, or as 7 from the stated
       range, absorbs a stall of one edge at each table switch, and rate_change_gap_cycles reads 0 for a
       design that loses a cycle at every code-rate change.
     - high
     - Documents. λ is measured in the same run on a frame of B's tag and format, read with B's
       table, that follows a delivered frame of the same tag, so the reference has no switch and a
       stall of d edges reads d. The run needs pairs with grp_ready low during A's drain, where P + 1
       is the larger term, and pairs where C + λ is. With two tables only pairs whose table is valid
       at B's frame start count.
     - Testbench run rate_change (runs/rate_change.rst), with B complete 24 edges and its latency
       less one edge before A's last beat (P + 1 the larger) and 2 edges before (C + λ the larger).
       λ is taken on the second of two frames of B's tag with the table B is read with, and the run
       fails if B's table was not valid before B's frame start.
   * - D4
     - Table 0 holds A while frame R of tag A drains and frame F of tag B follows. A TAG[0] write
       near R's last beats was refused or accepted depending on how far the walk looks ahead, and R
       was said to become the next frame again for a few cycles after F's first beat, so a write at
       those edges had no fixed outcome.
     - medium
     - Documents. A frame is the next frame from the edge at which its frame start takes effect to
       the edge after its first beat is read. The table it is read with stays in use up to the edge
       at which its fourth-last beat is read, seven edges before its last beat is valid. Its slot is
       released at the second edge after its last beat is read, no later than the edge after the
       next frame's first beat is read, so the earlier frame never becomes the next frame again.
     - Testbench run tables for the start (tag write from two edges before to two edges after a frame
       start). None for the two end edges, which only the simulation above has checked.
   * - D5
     - TAG[0] is valid and ENTRY[0][5] holds 17. A write of 99 to it, which its own rule refuses,
       takes effect at the edge at which a clk_core reset does. The exception for that edge said that
       an entry keeps the written value, so the entry could read 99 or 17 after the reset. The same
       held for format fields written while the format is enabled.
     - medium
     - Documents. The table and format stores write only what their own rule accepts, so at the
       reset edge a write that its rule refuses stores nothing, and one that it would accept keeps
       its value.
     - Testbench run tables: an entry write under a valid tag that takes effect at the reset's
       edge stores nothing, and one with the tag invalid keeps its value.
   * - D6
     - FORMAT[1] is changed from long to short while table 0 keeps its valid tag of rate 5 and format
       1 with the long frame's entries (T[0] = 150). A short frame of that tag reads words 5,400 on,
       outside its 1,620 words, and the outcome was not given.
     - medium
     - None in the block, which does not check entries. The specification requires entries 0 to
       G - 1 to be a permutation of the frame's groups and gives the outcome otherwise: 9G beats with
       the usual index, first and last, LLRs not specified for an entry of G or more, nothing counted
       and later frames unaffected. Software loads a format's tables again after changing its short
       bit.
     - None. The bench loads only permutations, and the outcome of a bad table is not checked.
   * - D7
     - rst_cfg_n alone takes effect after a write has been accepted and before cfg_bvalid rises. The
       access gets no response, and the AXI4-Lite master, which is not on rst_cfg_n, waits for it
       for good.
     - medium
     - None in the block, because an answer from a slave in reset would need an RTL change. rst_cfg_n
       is asserted together with a reset of the master's port, or only while no access to the block
       is outstanding (interface specification, Table loads and resets; integration notes, Demapper
       and software).
     - Testbench run tables: clk_cfg resets between the entry writes of a load, with no access
       outstanding, as the rule requires.
   * - D8
     - Release 1.1's cell area appeared as 1,144,451, 1,144,203 and 1,141,274 um2, the last said to
       give its outline. That figure gives 8,050 sites and 681 rows, not F17's 3,865.44 by
       2,577.96 um.
     - low
     - Documents. F17's outline comes from 1,144,451 um2, the abstract area of release 1.1's netlist
       (1,144,203 um2 by Liberty). 1,141,274 um2 is the netlist at RTL freeze (commit c491d81), from
       which only release 1.x's die area goal was derived.
     - runs/size.rst
   * - D9
     - The size table gave 1,271,454 - 1,140,059 as +131,396 um2.
     - low
     - Corrected to +131,395 um2 in the plan and in runs/size.rst.
     - runs/size.rst
   * - D10
     - The floorplan reads 1,271,742 um2 from the abstracts and makes 8,148 sites. A check that
       recomputes the outline from the synthesis report's 1,271,454 um2 gets 8,147 sites, one column
       narrower.
     - low
     - Documents. The outline and every check of it use the abstract area.
     - Floorplan of the derivative's first synthesis (runs/derivative.rst)
   * - D11
     - The clk_core registers were said to answer from the third edge after rst_core_n rises, but an
       access presented at that edge is refused. A request seen at the third clk_cfg edge after
       rst_cfg_n rises was said to be taken there, but the slave accepts it one cycle later.
     - low
     - Documents. The registers answer an access presented after the third edge, and the slave sees
       a request at the third edge and accepts it at the fourth.
     - Testbench runs resets (STATUS reads presented at c-1, at c0 both ways and at c1 to c3 after
       rst_core_n rises) and tables (an entry write presented at the second and third clk_cfg edge
       after rst_cfg_n rises, its address accepted at the fourth)
   * - D12
     - The next frame held its table from its first cell on, while a tag write at the edge that
       samples the first cell does not see the frame. For that edge Tables in use gave SLVERR and
       Access outcomes OKAY.
     - low
     - Documents. The frame holds the table from the edge at which its frame start takes effect.
     - Testbench run tables (tag write swept across a frame start)
   * - D13
     - Table 0 holds Y and is in use for the frame being read, and table 1 matches the next frame of
       tag X. A write that makes table 0 valid with X was SLVERR by the in-use row and OKAY by the
       row for a tag that table 1 already matches.
     - low
     - Documents. The in-use refusal comes before every row for a tag write that meets a frame
       start, and the row for table 0 applies only while table 0 is not in use.
     - Testbench run tables refuses tag writes to both tables while one is read and the other holds
       the next frame's tag, the write of X to table 0 among them.
   * - D14
     - The plan said that the derivative adds the second table and changes nothing else, but it has
       its own setup file and clock ECO file.
     - low
     - Documents. The RTL differs from release 1.2 only in GROUP_TABLES, and the plan gives each
       flow file with its reason.
     - runs/derivative.rst (passes D1 and D2)

The same reading found these figures correct: the derivative's outline at 54% and 1.5:1, its channels
and spine, the bank width, the pins per edge, the walk lookup and register read paths at the slow
corner with assumed cell delays, the die area goal and its bounds, and the size against release 1.x.
It also worked through the code-rate sequences A, B, A, B and a table loaded while a frame drains,
a tag write at a frame start, both tables with one tag, a refused first step, and both resets in the
middle of a load, and these hold apart from the cases above.

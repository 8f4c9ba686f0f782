Mutation runs
=============

`signoff run signoff/dint.toml --only mutants` draws 30 mutants over all modules and 20 in control
logic. The first run on the complete RTL (commit c491d81, about 510 s on 8 cores) passed its bars
with 26 of 30 and 17 of 20 caught, and left seven survivors:

::

   survivor 9 (all): rtl/cfg_slave.sv:110: slave.cfg_rresp is never reset
   survivor 10 (all): rtl/cell_input.sv:205: west.frame_dropping is never reset
   survivor 19 (all): rtl/clock_gate.sv:8: formats.profile[0].store_gate.test_enable stuck at 0
   survivor 29 (all): rtl/word_combiner.sv:155: 'entry[i][SLOT_BIT] == cancel_slot' stuck at 0
   survivor 105 (control): rtl/read_sequencer.sv:71: 'read_frame_slot == active_slot' inverted
   survivor 108 (control): rtl/format_table.sv:184: fmt_wr_strb[2] stuck at 1 (START1)
   survivor 110 (control): rtl/word_combiner.sv:84: 'distance == j' stuck at 1

The bench gained a test for each (commits 82d4b1b and e15e0bc): a clk_core reset during a dropped
frame followed by stray cells, scan_mode high with the format clock gates open, a frame cut while its
words wait for a bank and overwritten through another column by the frame that takes its slot,
single-byte writes to every format word, and direct mode at orders 3 and 4. The run after them
(commit e15e0bc) caught 29 of 30 and 19 of 20. Two survivors remain:

* Survivor 9 changes cfg_rresp only while cfg_rvalid is low. The AXI4-Lite slave drives
  cfg_rvalid low from reset, and the AMBA AXI and ACE Protocol Specification lets every other signal
  take any value during and after reset (section A3.1.2, Reset) and makes the payload of a channel
  valid only while its VALID is high (section A3.2.1, Handshake process). A master therefore never
  samples cfg_rresp while the mutant differs, the interface specification gives the signal no value
  there, and the register needs no reset. No test is written for it.
* Survivor 105 inverts the compare of the slot at the head of the read order with the slot being
  read, in the read sequencer's frame-present term. It is not redundant. With the compare inverted,
  the frame behind the one being read is not seen until the read is done, so its walk starts late and
  a stored frame leaves six edges after the previous one instead of in the next cycle. The errors
  run now stores two frames with grp_ready low and checks that the second one's first beat is valid
  at the edge after the first one's last beat, as the interface specification states (East port,
  Latency). A Verilator build of the bench with the compare inverted by hand fails there:

  ::

     ERROR at 1072165.1 ns, core edge 91139: frame 39 was valid at edge 90694, after frame 38 left at edge 90688

  and the unchanged RTL passes it (``frame 39 followed frame 38 without an idle cycle``). No
  equivalence check was run, because the test shows a difference at the ports.

The run on commit 5a83c05 (``signoff run signoff/dint.toml --only design,bench,coverage,mutants``,
677 s for the mutants on five threads) caught 29 of 30 and 20 of 20. The draw moved with the new
tests, and the slot compare is now mutant 106:

::

   106,control,caught,test=errors,"rtl/read_sequencer.sv:71: 'read_frame_slot == active_slot' inverted, in the logic of sequencer.frame_present"
   9,all,survived,,rtl/cfg_slave.sv:110: slave.cfg_rresp is never reset

Survivor 9 is the only one left. Mutant 96 of the control draw (the clear condition of a prefetch
read stage in tdi_core) was proved to change no output and was replaced.

Seed 2 draw
-----------

``signoff run signoff/dint.toml --only design,bench,coverage,mutants --seed 2 -j 3`` draws another 30
mutants over all modules and 20 in control logic. On commit db73ff0 it caught 22 of 30 and 17 of 20
(761 s for the mutants on three threads), below the bar of 26 of 30, and left eleven survivors:

::

   10,all,survived,,"rtl/cell_input.sv:174: formats.wr_fmt_enable stuck at 1 in 'starting && wr_fmt_enable', in the logic of west.frame_cell"
   14,all,survived,,"rtl/frame_slots.sv:137: slots.write_pointer stuck at 0 in 'write_accept && write_pointer == 1'(s)', in the logic of core_registers.format_in_use"
   23,all,survived,,"rtl/bank_port.sv:69: banks[7].port.write_owed stuck at 0 in 'head_present && write_owed', in the logic of banks[7].port.write_busy"
   25,all,survived,,"rtl/word_combiner.sv:112: columns.column[0].combiner.to_next[2] inverted in 'to_next != '0', in the logic of columns.column[0].combiner.push_next (Yosys's $reduce_bool, pin A, bit 2 of 10)"
   26,all,survived,,"rtl/bank_port.sv:74: '|upper_target' stuck at 0, in the logic of banks[4].port.candidates"
   28,all,survived,,"rtl/bank_port.sv:69: banks[1].port.write_owed stuck at 0 in 'head_present && write_owed', in the logic of banks[1].port.write_busy"
   29,all,survived,,"rtl/word_combiner.sv:90: columns.column[2].combiner.in_next_drop stuck at 0 in '!in_next_drop', in the logic of columns.column[2].combiner.to_next"
   30,all,survived,,"rtl/word_combiner.sv:112: 'in_valid && in_next_close' inverted, in the logic of columns.column[3].combiner.push_next"
   101,control,survived,,"rtl/core_regs.sv:177: core_registers.counter[75] stuck at 1 in 'counter[i] + 16'd1', in the logic of core_registers.counter (Yosys's $add, pin A, bit 11 of 16)"
   105,control,survived,,"rtl/cfg_regs.sv:76: '!access_write' stuck at 1 in 'core_read_only && !access_write', in the logic of registers.core_register"
   107,control,survived,,"rtl/group_table.sv:121: tables.storage_write stuck at 1 in 'storage_write[t] && (write_entry == 8'(k))', in the logic of tables.storage[0].entries"

Three of them got a test. Mutant 101 adds 2,048 to the first increment of TDI_SYNC_DROPS, and the
clock gate run reset_enable now ends with an enable at four rows and limits the rise of the counter
to the unmarked cells before the first stored marker (commit ad46434). Mutant 25 pushes an empty
word after the last cell of every direct-mode frame, which holds the first beat of a long direct
frame back to the eighth edge. Mutant 14 leaves the format of a frame that starts in slot 1 out of
the in-use set in its first cycle, so a FORMAT clear that arrives in that cycle is answered OKAY
while the frame is kept. The frame timing bench (commit 78a08ad) checks both: first_beat requires
the sixth or seventh edge for lone frames, and clear_at_start sweeps a FORMAT clear across a frame
start and accepts only SLVERR with the frame kept or OKAY with the frame dropped. Verilator builds
on hand-mutated copies of the RTL fail these runs and pass on the unchanged RTL:

::

   ERROR at 71507.5 ns, core edge 6078: TDI_SYNC_DROPS rose from 0 to 2050, but only 7 unmarked cells came before the first stored marker
   ERROR at 402770.0 ns, core edge 34237: frame 0 (format direct_long_order2) alone: first beat valid at edge 8 after its last cell, not the sixth or seventh
   ERROR at 44473.8 ns, core edge 3780: start 5 cycles after the clear was posted: response 0, DROP_FORMAT rose by 1 and TRUNCATED by 1

The same command on commit 78a08ad caught 24 of 30 and 18 of 20 (794 s). The draw did not move:

::

   14,all,caught,frame_timing_tb.test=clear_at_start,"rtl/frame_slots.sv:137: slots.write_pointer stuck at 0 in 'write_accept && write_pointer == 1'(s)', in the logic of core_registers.format_in_use"
   25,all,caught,frame_timing_tb.test=first_beat,"rtl/word_combiner.sv:112: columns.column[0].combiner.to_next[2] inverted in 'to_next != '0', in the logic of columns.column[0].combiner.push_next (Yosys's $reduce_bool, pin A, bit 2 of 10)"
   101,control,caught,tdi_clock_tb.test=reset_enable,"rtl/core_regs.sv:177: core_registers.counter[75] stuck at 1 in 'counter[i] + 16'd1', in the logic of core_registers.counter (Yosys's $add, pin A, bit 11 of 16)"

The eight survivors left change no output, or change only what the interface specification leaves
open, so no test is written for them:

* Mutant 10 raises frame_cell for a frame start whose format is disabled. Its loads there are
  cell_write and finish, both gated by kept, which equals accept at a start and is low without
  the enable, and the frame registers, where the branch for a start with the format disabled comes
  first. No output changes. The command's proof did not finish within its minute.
* Mutants 29 and 30 sit in columns 2 and 3, which take one lane per cell. Such a column hits only
  the word offset itself, so to_next is zero in every cycle, and both mutated terms reach the
  outputs only through it. That holds while the offset is 0 to 9. Only a FIRST, START1 or START2
  value with an offset of 10 to 15, which is no position (Register map), makes to_next nonzero, and
  then only the words of that frame change.
* Mutants 23 and 28 let a read win banks 7 and 1 again over a write that lost to it in the previous
  cycle. Mutant 26 serves the heads for bank 4 in column order instead of rotating. A read never
  meets a queued word of its own slot, so no LLR changes, and each mutant only changes the cycle in
  which a waiting write or an east beat goes. The specification lets the east port pause there
  (Access outcomes) and gives those beats no cycle. Its timing statements cover a lone frame and
  frames that are not being written, where no read meets a waiting write. Every run passes with
  each of the three, with QUEUE_OVERFLOW at zero and every LLR checked.
* Mutant 105 sends a write to STATUS, TABLE_TAGS or a counter across the bridge instead of refusing
  it in clk_cfg. clk_core refuses it too, writes nothing and returns SLVERR with zero data, a few
  clk_cfg cycles later. During a clk_core reset both answer SLVERR at once. The specification fixes
  the response and the ready timing but not the cycle of cfg_bvalid.
* Mutant 107 sits behind table 0's clock gate, whose enable is the same storage_write. With
  scan_mode low the gated clock has an edge only when the term is true anyway. With scan_mode high
  the mutant loads one entry from the bridge's last write data on every edge, where the plan
  (section Scan) defines no functional behaviour. The command sets such mutants aside only for a
  test pin that [[inserted]] holds, and scan_mode is a port of the design.

The draw therefore stays below the bar at 24 of 30. The new runs live in extra benches, which the
command counts for coverage and mutants but not at a release, where the seed-2 draw reads 73.3% on
the testbench alone.

The default draw on the same commit (``signoff run signoff/dint.toml --only
design,bench,coverage,mutants -j 3``, 486 s for the mutants) caught 29 of 30 and 20 of 20 as before,
with survivor 9 the only one left and mutant 96 of the control draw again proved equivalent. In its
coverage run the six clock gate runs took 5.1 s together and the two frame timing runs 1.5 s.

A probe of mutants 23, 26 and 28 found a gap in the specification instead. A copy of the frame
timing bench outside the repository let a long order-8 frame drain while a short order-8 frame
arrived, with grp_ready held low for 380 to 438 cycles to move the end of the drain. On the
unchanged RTL the second frame's first beat was valid 6, 4 and 2 edges after the first frame's last
beat when the second frame was complete 1, 3 and 5 edges before that beat, and at the next edge
when it was complete 7 or more edges before. The interface specification (East port, Latency) asks
for the next edge whenever the frame is complete before the last beat leaves. Either the statement
needs a lead of seven edges or the read side misses it. No run checks it yet.

The run reset_enable shows a second gap. TDI_SYNC_DROPS rose by 2 where 7 unmarked cells came
between the enable and the first stored marker, because the block counts only the cells that arrive
after its start handshake. The interface specification (section Synchronisation) counts every cell
from the enable, so the run holds the counter only to that upper bound.

Two-table derivative
--------------------

Both draws were repeated on the derivative dint_two_tables (GROUP_TABLES = 2, with ECO 1's RTL
patch) on commit 10a369e, ``signoff run signoff/dint_two_tables.toml --only
design,bench,coverage,mutants -j 4`` and the same command with ``--seed 2``, the two runs side by
side. The command names each mutant by its place in the copy that ``make LEVEL=dint_two_tables
source`` writes. The files cited below are equal to rtl/ line for line, so rtl/ is named instead. In
both runs the 17 bench items pass and coverage reads 99.6% of lines and 98.8% of branches.

.. list-table:: Mutation draws of the derivative on commit 10a369e
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - proved equivalent and replaced
     - survivors
     - mutants on four threads
   * - default
     - 29 of 30
     - 20 of 20
     - control 96
     - 9
     - 375 s
   * - seed 2
     - 24 of 30
     - 19 of 20
     - 4, 24 and control 101
     - 10, 23, 27, 29, 30, 31 and control 104
     - 493 s

The default draw meets both bars. Its survivor 9 is the cfg_rresp register without a reset, which
needs no test, as the start of this record explains. The seed-2 draw meets the control bar and
misses the bar of 26 of 30 by two, as release 1.1 did. Its survivors are those of release 1.1.
Mutant 10 has the same number in both draws, mutants 23, 27, 29, 30, 31 and 104 were 23, 26, 28, 29,
30 and 105 there, and release 1.1's control survivor 107 is not drawn on the derivative:

::

   10,all,survived,,"rtl/cell_input.sv:174: formats.wr_fmt_enable stuck at 1 in 'starting && wr_fmt_enable', in the logic of west.frame_cell"
   23,all,survived,,"rtl/bank_port.sv:69: banks[7].port.write_owed stuck at 0 in 'head_present && write_owed', in the logic of banks[7].port.write_busy"
   27,all,survived,,"rtl/bank_port.sv:74: '|upper_target' stuck at 0, in the logic of banks[4].port.candidates"
   29,all,survived,,"rtl/bank_port.sv:69: banks[1].port.write_owed stuck at 0 in 'head_present && write_owed', in the logic of banks[1].port.write_busy"
   30,all,survived,,"rtl/word_combiner.sv:90: columns.column[2].combiner.in_next_drop stuck at 0 in '!in_next_drop', in the logic of columns.column[2].combiner.to_next"
   31,all,survived,,"rtl/word_combiner.sv:112: 'in_valid && in_next_close' inverted, in the logic of columns.column[3].combiner.push_next"
   104,control,survived,,"rtl/cfg_regs.sv:76: '!access_write' stuck at 1 in 'core_read_only && !access_write', in the logic of registers.core_register"

No test was added, because each survivor changes no output or changes only what the interface
specification leaves open. The draw therefore stays at 24 of 30, and no run followed. The checks
below were run on hand-mutated copies of the derivative's RTL outside the repository.

Mutant 10 raises frame_cell at a frame start whose format is disabled. At a start, kept equals
accept, which is low without the enable, so cell_write and finish stay low. The frame registers take
the branch for a start with the format disabled before the one for frame_cell. A Yosys equivalence
check of cell_input against the changed copy (``proc``, ``async2sync``, ``equiv_make`` with
frame_cell left out of the matching, ``equiv_simple -seq 2``, ``equiv_induct``) proves all 243
matched outputs and registers equal. The command's own proof did not finish within its minute.

Mutants 30 and 31 sit in columns 2 and 3, which take one lane per cell. An LLR of such a column hits
only the word offset of its position, so to_next is zero, and both changed terms reach the outputs
only through it. This holds while the offset is 0 to 9. A column's position comes only from FIRST,
START1, START2 or zero and from steps of one, so an offset of 10 to 15 needs a register value outside
the field's range (Register map), for which the specification gives no outcome. The same equivalence
check on a one-lane combiner, with both copies fed through a wrapper that maps offsets above 9 to 0,
proves the changed combiners equal to the unchanged one (1,877 and 1,846 matched signals). Without
the wrapper it fails on to_next and push_next.

Mutants 23 and 29 never mark bank 7 or bank 1 as owed, so a read can take the bank in two cycles in
a row while a queued word waits. The reasoning runs as follows:

#. The read belongs to the frame being delivered and the waiting word to the other slot, because a
   frame's beats wait for its own queued words in their banks. Every LLR arrives as before, and
   every run passes with QUEUE_OVERFLOW at zero.
#. Only the cycle of that write and of the east beats can change. The read goes a cycle earlier and
   the write a cycle later.
#. While the next frame is being written, the east port may pause (Access outcomes) and its beats
   have no stated edge.
#. Once the next frame is complete, only its first beat has a stated edge (East port, Latency). It
   follows the previous frame's last beat, so the later write can hold it back only if the previous
   frame's last two beats both read bank 7 (or 1). These are beats 7 and 8 of one stored group. They
   read the two halves of one row, or for an even stored group the second half of a row and the
   first half of the next, and these share a bank only where the skew changes between the two rows
   (doc/plan.rst, Bank mapping). No layout of the case list shares bank 7 or bank 1 there under any
   table. Three share bank 4 or 5 (apsk128_short_padded at stored group 12, twist_short_order8 at
   16, twist_long_order7_padded at 102).

A copy of the frame timing bench's drain_follow run checked this, with every second frame's first
beat held to the edge that the specification gives. It ran 1,120 trials in natural order (ten
layouts of the first frame, seven of the second, sixteen grp_ready holds each) and 1,620 with tables
that end the first frame on stored group 10, 21 or 40 and start the second frame on a beat that
reads bank 7 or bank 1. All of them pass on the unchanged RTL and with each mutant. The mutants move
the first frame's last beat earlier by 1 to 10 edges, and never later, in 8 and 15 of the natural
trials and in 262 and 218 of those with tables. The same change on bank 4, with twist_short_order8
and apsk128_short_padded ending on their shared stored group, passed all 1,280 trials as well.

Mutant 27 serves the queue heads for bank 4 in column order instead of rotating. Heads of one row
are merged whichever column wins, and heads of different rows write different addresses, so the
bank's contents do not change. The port still writes one head in every cycle that no read takes. In
the bank check no queue of a case-list layout holds more than one word (doc/plan.rst, Write queues
and arbitration), so no word waits behind a head and the order moves no write in another bank. A
frame's first beat waits for all its words in its banks and cannot move. Every layout of the case
list alone, with eight first stored groups each, gave the same first-beat edge on both copies (18
frames at the sixth edge, 214 at the seventh), and the 1,120 natural trials above were equal edge
for edge. Only the pauses of a frame's drain while the next one is written can change.

Mutant 104 is release 1.1's mutant 105, and its reasoning holds unchanged (section Seed 2 draw). A
write to STATUS, TABLE_TAGS or a counter crosses to clk_core, which writes nothing and answers SLVERR
with zero data. Only the cycle of cfg_bvalid moves, and the specification fixes the ready timing and
the edge of a CONTROL write, not that cycle. The errors run writes ID, STATUS, TABLE_TAGS and
FRAMES_DELIVERED and checks each SLVERR.

Not run: a proof of equivalence for mutants 23, 27, 29 and 104, and the draws of the one-table level
on this commit (release 1.1's stand above). The hand-mutated copies, the equivalence scripts and the
sweep bench are not kept in the repository.

Tests for mutants 104, 23 and 29
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification was then extended where two of these survivors act, and the new
statements are checked by two extra benches on both levels.

The AXI4-Lite slave port section now gives the clk_cfg edge, counted from the edge that accepts an
access, from which its response is valid. It is the first edge for ID, TDI_ROWS, TDI_BASE and
TDI_RING, for a write to STATUS, TABLE_TAGS or a counter, for an address without a register and for
a clk_core register refused in a clk_core reset, and the second edge for every other clk_core
access. The edges were read from cfg_slave and cfg_regs and confirmed by the register timing bench
(tests/register_timing), whose three runs time 53 writes, 51 reads and 16 accesses around a
clk_core reset. Mutant 104 sends a write to a read-only clk_core register across the bridge, which
answers it one edge late. A Verilator build of the bench on a hand-mutated copy of the derivative's
RTL fails write_response and core_reset_response:

::

   ERROR at 4193.9 ns, core edge 356: write of ffffffff to 008: cfg_bvalid rose at clk_cfg edge 2 after the edge that accepted the write, expected 1

Mutants 23 and 29 needed more of the read side stated. The East port section now has a part on the
drain while the next frame is written. It gives the bank of every word and beat, one beat read per
edge with each beat valid four edges after its read while grp_ready is high, and, for a direct-mode
frame written behind the drain, the edge at which each word is presented to its bank. A word that
meets a read of its bank is written at the next edge, and the next beat waits one edge if it reads
the same bank. The row of Access outcomes for this meeting said that the write went first and the
read waited. The block lets the read win and owes the bank to the word at the next edge, as the plan
describes (section Write queues and arbitration), so the row now gives that order.

The bank order bench (tests/bank_order) drains a short direct frame at order 4 with skew 4, whose
rows have their first half in banks 4 to 7 and their second half in banks 0 to 3. Its table puts the
even stored groups before the odd ones, so at 43 of the 44 group boundaries two beats in a row read
the same four banks. A direct frame at order 2 is written behind it, one word every five cells, and
nine trials move its start by one edge each. From the first beat's edge and the cells of the second
frame the bench predicts the edge of every beat, and it checks all 3,645 beats. On the unchanged RTL
of both levels every beat comes at its predicted edge, with 32 pauses, 2 of them for a word of bank 7
and 4 for a word of bank 1. On hand-mutated copies with mutant 23 or 29, the beat after such a pause
comes one edge early:

::

   ERROR at 900904.8 ns, core edge 76581: frame 10 beat 45 (output group 5, stored group 10, banks 4 to 7) valid at edge 68076, expected 68077; frame 11 started 3 edges after the first read
   ERROR at 752584.3 ns, core edge 63973: frame 8 beat 252 (output group 28, stored group 11, banks 0 to 3) valid at edge 55678, expected 55679; frame 9 started 2 edges after the first read

Mutant 27 has no test. It changes which of several words waiting for bank 4 is written first. The
bank is written at every edge that no read takes, in either order, so the edges at which it is busy,
and with them every read, change only if the order changes which parts of one word are merged or
lets a second word of one queue reach its bank earlier. In direct mode only one column writes, so two
words never wait for one bank. In the other layouts they meet where a word is split between two
columns at a segment boundary or at a frame's last cell, and the specification states no
presentation edges for those layouts. Its hand-mutated copy passes the bank order bench.

The seed-2 draw was repeated on commit e0b9b44 with ``signoff run signoff/dint_two_tables.toml
--only design,bench,coverage,mutants --seed 2 -j 4``, in an export of that commit because the
checkout's bench files held uncommitted changes. The 17 bench items pass, coverage reads 99.6% of
lines and 98.8% of branches, and the draw is the same as on commit 10a369e.

.. list-table:: Seed-2 draw of the derivative on commit e0b9b44
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - proved equivalent and replaced
     - survivors
     - mutants on four threads
   * - seed 2
     - 26 of 30
     - 20 of 20
     - 4, 24 and control 101
     - 10, 27, 30 and 31
     - 546 s

::

   23,all,caught,bank_order_tb.test=write_during_drain,"build/dint_two_tables/src/rtl/bank_port.sv:69: banks[7].port.write_owed stuck at 0 in 'head_present && write_owed', in the logic of banks[7].port.write_busy"
   29,all,caught,bank_order_tb.test=write_during_drain,"build/dint_two_tables/src/rtl/bank_port.sv:69: banks[1].port.write_owed stuck at 0 in 'head_present && write_owed', in the logic of banks[1].port.write_busy"
   104,control,caught,register_timing_tb.test=core_reset_response,"build/dint_two_tables/src/rtl/cfg_regs.sv:76: '!access_write' stuck at 1 in 'core_read_only && !access_write', in the logic of registers.core_register"

The draw now meets both bars. Both new benches are extra benches, which the command does not count
at a release, so there the seed-2 draw still reads 73.3% of all modules and 90.0% of control logic on
the design's own bench alone. Survivors 10, 30 and 31 stand as explained above.

Not run after these tests: the default draw of the derivative, the draws of signoff/dint.toml, and
a gate-level run of the new benches. On signoff/dint.toml only design, bench and coverage were run
(commit e0b9b44, same export), and they pass with both new benches.

Repair of the time deinterleaver and west port
----------------------------------------------

The default draw on the repaired RTL (runs/tdi_repair.rst), before the bench parts for the store
model's faults, caught 28 of 30 and 19 of 20. Besides survivor 9 (above) it left two:

::

   survivor 29 (all): rtl/tdi_mem.sv:608: 'error_valid && error_unread == '0' stuck at 1 as the condition of 'error_valid <= 1'b0;', in the logic of deinterleaver_memory.reads_beyond
   survivor 97 (control): rtl/tdi_core.sv:302: deinterleaver_core.clear stuck at 0 as the condition of 'end else if (clear) begin', in the logic of deinterleaver_core.low_ready

The run tdi_faults then gained the parts tdi_error_lead, tdi_error_between and
tdi_error_last_output, and tdi_stream the part clear_phases. With them the draw (commit 5458278)
caught 29 of 30 and 19 of 20: every part with write errors fails on a copy with the range-closing
condition set to 1 (read of slot 00600978, whose write response was an error), and survivor 29
is caught. Survivor 97 remains. It leaves only low_ready uncleared at a clear of the prefetch read
registers. low_word is used only when a cell is delivered, and each delivery loads it from its own
low_ready one cycle earlier with no clear between, so a stray load after a clear is always
overwritten before it is used, and no port shows the mutant. A copy with the whole block's clear
removed fails the part stream_restart (STRAY_CELLS rose by 2116 after a rst_mem_n, expected 2050)
and clear_phases at every phase. No further test is written for survivor 97.

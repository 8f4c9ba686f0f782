Repair of five time deinterleaver and west port faults
======================================================

Five faults in the RTL shared by dint and dint_two_tables lost cells or delivered wrong frames. They
were mended in one change of cell_input, core_regs, dint, tdi_core and tdi_mem, and each mend has a
part in a bench run that fails on the RTL before the change (rtl/ at commit e6878e6, which is
release 1.2's RTL with ECO 1) and passes after it, on both configurations. Both configurations were
then laid out again from their RTL (F18 and D5, runs/runs.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - fault
     - cause
     - change
     - bench part
   * - 1
     - cell_input kept the frame in progress (frame_counting, frame_kept, cells_left) across a switch
       of the cell stream and across a restart of the time deinterleaver, so a cut frame was
       completed with cells of the other stream or with the strays of the new one
     - a registered restart flag, set when the enable changes or while the enable is set and the
       time deinterleaver is not synchronised, aborts a kept frame through the truncation path
       (TRUNCATED) and clears the tracking, so that the cells up to the next frame start are strays
     - tdi_stream, part stream_restart
   * - 5
     - cell_input chose the stream and the frame start from CONTROL.tdi_enable as it stood before
       the edge that registers the cell, tdi_core judged the cell with the value after it
     - core_regs gives the value that the next edge stores (tdi_enable_next), and cell_input takes
       the stream choice and the frame start from it
     - tdi_stream, part enable_edge_cell
   * - 3
     - tdi_core accepted a cell only with no owed slot and wrote an owed slot only in the cycle of a
       cell or the two after it, at two buffer writes a slot, so owed slots drained slower than the
       memory side and every lost slot cost a later cell
     - an owed slot is one buffer write (its high word, valid low) in any free cycle; tdi_mem reads
       the high word first and sends a zero low word for a slot whose valid bit is low
     - tdi_faults, parts tdi_close_cells and tdi_write_stall
   * - 2
     - tdi_mem issued an empty output only with no read outstanding, the fill-period rule, also for
       the eight empty outputs of a failed write burst, so each waited one read latency
     - each output owns the prefetch entry reserved at its issue; an empty output of an unreadable
       range goes ahead of outstanding reads, the fill period keeps its rule
     - tdi_faults, part tdi_write_errors
   * - 4
     - the unreadable range closed only when the horizon (outputs issued minus R(R - 1)) passed its
       last slot, long after its own slots had been read
     - the range counts its slots whose outputs have not been issued and closes at zero; a second
       failed burst extends it only over the slots between the bursts not yet read
     - tdi_faults, part tdi_write_errors

The parts run after the run's own checks, each from a reset of all three domains
(``start_part`` in tb/dint_tb.sv), because the sign-off bench allows twelve runs.

Bench parts on the RTL before the change
----------------------------------------

The bench of the change built against rtl/ at e6878e6, with the simulator commands of the sign-off
bench. The run's own checks pass there, and each part fails:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - part
     - errors
     - first error
   * - stream_restart
     - 1,635
     - first beat matches no expected frame: frame 9 (format column_short_order8), output group 0,
       beat 0, LLR 0 at position 0: expected 27, got 25
   * - enable_edge_cell
     - 2
     - DROP_FORMAT rose by 1 for a cell sampled 0 edges from the set of the enable, expected 0; rose
       by 0 for a cell sampled 0 edges from the clear, expected 1
   * - tdi_write_errors
     - 828
     - slot at 00600980 overwritten before it was read (271 empty slots delivered against 47; 215
       against 8 with 600 cells lost at a read latency of 2.0 us)
   * - tdi_close_cells
     - 56
     - arrival 31292 was stored with valid low although nothing forced a loss (169 slots with valid
       low against 115 close cells)
   * - tdi_write_stall
     - 1
     - arrival 56091 was lost with 115 earlier cells waiting, expected a full write buffer of 256

On the RTL after the change every part passes on dint and dint_two_tables. With the parts below,
tdi_stream takes 5.0 s and tdi_faults 6.8 s of CPU on dint (40 s allowed).

Figures before and after
------------------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - case (bench part)
     - before
     - after
   * - rst_mem_n in a frame: cut frame delivered, strays counted
     - delivered, 970 of 2,050
     - discarded (TRUNCATED), 2,050 of 2,050
   * - clear of the enable in a frame: strays counted
     - 271 of 1,500
     - 1,500 of 1,500
   * - set of the enable in a bypass frame: strays counted
     - 371 of 1,596
     - 1,596 of 1,596
   * - close cells, one row: slots written with valid low for 115 close cells
     - 169
     - 115
   * - write stalls of 16 and 30 us: cells lost with fewer than 240 earlier cells waiting
     - 105 and more
     - none (fewest waiting at a loss 256)
   * - one failed burst at 16 rows, read latency 250 cycles: cells lost
     - 600
     - 0
   * - four failed bursts at 16 rows: empty slots delivered (47 by the specification)
     - 271
     - 47

After the change about half as many cells are lost after a long write stall as during it (155 of
the 16 us stall's losses), all while the write buffer is full: the owed slots of the cells lost in
the stall enter the buffer at the memory side's drain rate before any later cell can, because a
cell's slot must keep its row.

The store model
---------------

The store model (model/murphi/tdi_store.m, runs/models.rst), brought to the changed rules, found
three faults in the first version of the tdi_mem change. The lead of DRAM writes over completed
outputs was counted down by every completion, and an empty output of an unreadable range now
completes ahead of reads still outstanding, so a write burst could be issued over the ring address
of an outstanding read (F1). A failed response in the cycle after the issue of the range's last
output extended the range instead of starting a new one (F2). An output between two failed bursts
issued in the cycle of the extending response was counted neither in nor beyond the range, which
then never closed (F3). Commit 8aa9ac0 mends them: the lead follows the in-order prefetch pointer,
and each output is judged against the range as it stands after the edge of its issue. With each
fault put back the cut model fails in seconds (runs/models.rst).

The first layout attempt of 8aa9ac0 read clk_mem -0.430 ns (dint) and -0.993 ns (dint_two_tables)
at placement, on 404 endpoints of error_unread and the range registers, because the compare of the
issued output against the range had joined the five-term sum of the range counter. Commit 66fe044
computes the range's next state once and registers the issue flags from a compare of the source
against it, which is the same rule one register earlier. Placement then read +0.082 and +0.265 ns.

Each model counterexample is a bench part too, in tdi_faults. The DRAM model of the bench now holds
a slot unread until the last beat of its read has been taken, which is what F1 breaks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - first error on the tdi_mem of 8aa9ac0's parent
   * - tdi_error_lead (F1)
     - slot at 00600200 overwritten before its read returned (16 rows, 512-slot ring, read latency
       250 cycles, 44 reads accepted, twelve failed bursts from slot 800)
   * - tdi_error_between (F3)
     - slot at 00700700 overwritten before its read returned; with the middle response 9 and 11
       edges after the first, 261 empty slots delivered instead of 141
   * - tdi_error_last_output (F2)
     - slot 1217 between the bursts was read by output 1441 after the range was extended, although
       the range's last output 1440 comes earlier

The tdi_stream run gained the part clear_phases, which clears the enable at eight phases of the
prefetch reads and enables again without a reset. It catches the prefetch read registers left
uncleared at a clear. The sign-off mutant that leaves only low_ready uncleared still survives:
low_word is used only when a cell is delivered, and each delivery loads it from its own low_ready
one cycle earlier, so a stray load after a clear is always overwritten before use
(runs/mutants.rst).

Layouts
-------

The layouts of the repaired RTL, F18 (dint) and D5 (dint_two_tables) at commit 66fe044, reached
their final databases and their sign-off runs (runs/signoff.rst, F18 and D5). In both, the bench,
gate-level simulation of the final netlist, equivalence, crossing, mutant, slack and LVS checks
pass; setup slack is +0.103 and +0.168 ns at the slow corner. Neither is signed off: both fail on
one SRAM clock pin's slew and on the own clock figure check in shift mode, two faults of the clock
ECO stage and not of the repair. With that stage mended, F20 and D6, run again from it on F18's and
D5's routed databases, read SIGNOFF PASS, and their own checks and views pass (runs/signoff.rst,
F20 and D6). The store model leaves out what its cuts name (runs/models.rst).

Code-rate change on the east port
=================================

The testbench run rate_change measures rate_change_gap_cycles as the interface specification defines
it (Group tables, Code-rate changes), with the same bench on both levels (bench of commit ba14a51,
runs listed in design.json at ee4edc5). Seven frames of one short layout (column_short_order8,
2,025 cells and 405 beats) carry two tags in the order 52, 52, 56, 56, 52, 52, 56. Each frame is
written while the one before it is held on the east port. The held frame drains during the write
down to its last lead + 1 beats, and grp_ready rises again at the edge that accepts the new frame's
last cell, so that the held frame's last beat leaves lead edges after that cell and grp_ready stays
high until the new frame's first beat has been taken. The lead is 24 for the first pair of each
kind, the new frame's reference latency less one for the second, and 2 for the third, where the new
frame's own latency sets its first beat.

The reference latency λ of each tag is taken earlier in the same run, on the second of two frames of
that tag sent with grp_ready high after the east port has emptied, so the frame ahead of it was read
with the same table. With two tables, table 0 is loaded for tag 52 and table 1 for tag 56 before the
reference frames, so each tag is read with the same table in its reference and in the pairs. During
the same-rate pair ahead of each change, while the frames of the current rate drain, software loads
the next rate's table again in its three steps, so every change follows a load made during a drain.
That load came after commit db17532; with it the figures below and the hand mutant's reading are
unchanged (``signoff run ... --only bench`` on both levels and ``--only design,bench,goals`` on the
mutant's configuration). The run fails if the table of a new frame became valid at or after that
frame's start. With one table, table 0 is loaded for each tag before its two reference frames,
ending with tag 52. At each change software then repeats the tag write that clears the valid bit
from the moment the new frame is queued until it is accepted, and writes all 180 entries and the
tag. λ is 7 edges for both tags on both levels.

For each pair the loss is V - max(P + 1, C + λ) in the terms of the specification. The three pairs of
one tag must lose nothing, or the run fails, and the figure is the largest loss of the three
code-rate changes. The run also fails unless some changes have P + 1 as the later term and some
C + λ. On both levels two changes fall in the first group (leads 24 and λ - 1, where the terms are
equal) and one in the second.

The run of commit a4e85ca took λ from the first frame of the run and from a frame that followed a
frame of the other tag, both read with table 0, and loaded table 1 while the first frames of tag 52
drained. Its λ was not the one that the specification now defines (design review, D3), although it
gave the same 7 edges and the same figures.

Results
-------

The figures come from ``signoff run signoff/dint_two_tables.toml --only design,bench,coverage -j 4``
and ``signoff run signoff/dint.toml --only design,bench,coverage -j 4``, both at ba14a51.

.. list-table::
   :header-rows: 1

   * - Frames
     - Tags
     - Lead (edges)
     - Loss, two tables
     - Loss, one table
   * - 4 to 5
     - 52, 52
     - 24
     - 0
     - 0
   * - 5 to 6
     - 52, 56
     - 24
     - 0
     - 2,179
   * - 6 to 7
     - 56, 56
     - 6
     - 0
     - 0
   * - 7 to 8
     - 56, 52
     - 6
     - 0
     - 564
   * - 8 to 9
     - 52, 52
     - 2
     - 0
     - 0
   * - 9 to 10
     - 52, 56
     - 2
     - 0
     - 564
   * - rate_change_gap_cycles
     -
     -
     - 0
     - 2,179

::

   dint_two_tables: figures: bench_west_accept_pct=100 bench_frame_latency_cycles=7 bench_rate_change_gap_cycles=0
   dint:            figures: bench_west_accept_pct=100 bench_frame_latency_cycles=7 bench_rate_change_gap_cycles=2179

On the derivative every change reads 0, and TABLE_WAIT_CYCLES does not rise in the run. On release
1.x the reload of 182 register writes takes about 2,180 clk_core edges. Between frames 5 and 6 the
held frame keeps 25 beats, so its read walk still holds the table when grp_ready rises, the tag
write is refused 170 times, and the whole reload falls after the held frame's last entry has been
looked up. Between frames 7 and 8 and frames 9 and 10 only 7 and 3 beats are held. The walk has then
looked up the last entry before the hold, the refusals stop after 34 tries, and the reload runs
while the new frame is written and ends 564 edges after its first beat could have been valid.
TABLE_WAIT_CYCLES rises by 3,301 over the run. The figure of release 1.x therefore depends on how
soon software starts the reload, and it has no goal.

Hand mutant
-----------

A stall of one cycle at a table switch was added to a scratch copy of the derivative's
read_sequencer.sv. The walk of a frame whose chosen table differs from the previous walk's table
starts one cycle later:

::

   assign walk_take = !walk_running && frame_present && table_found && !switch_stall;
   assign switch_stall = !natural_order && (chosen_table != walk_table) && !switch_waited;

   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       switch_waited <= 1'b0;
     end else begin
       switch_waited <= !walk_running && frame_present && table_found && switch_stall;
     end
   end

The bench ran on it with a scratch design file that names the changed file and a scratch
configuration that includes signoff/dint_two_tables.limits.toml, with ``--only design,bench,goals``
and the bench of commit ba14a51:

::

   PASS  bench        17 of 17 items passed, 30 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail bench_rate_change_gap_cycles: 1 (at most 0)

The changes between frames 5 and 6 and between frames 7 and 8 lose 1 edge each. The change between
frames 9 and 10 loses nothing, since that frame's first beat waits for its own latency in any case,
which is the late arrival that the figure does not count. Each reference frame follows a frame read
with the same table, so the mutant does not stall there and λ stays at 7 edges. The same configuration on the unchanged
copy passes its three goals with the figure at 0. The run does not fail on a loss itself, because
the command keeps no figure from a failed run. The figure is therefore judged only where the goals
check runs, and not by the ``--only lock,design,bench`` runs of CI.

Not run
-------

Mutation draws and gate-level runs were not repeated with the new run. The goals check was run only
on the scratch configurations above, not with signoff/dint_two_tables.toml itself.

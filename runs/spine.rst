Spine path
==========

The worst setup path of F2 at sign-off runs from the read sequencer to the write queues of the
combiners, at -0.805 ns in functional mode at the slow corner:

::

   Startpoint: sequencer.beat_row[10]$_DFFE_PP_
   Endpoint: columns.column[1].combiner.entry[1][3]$_DFFE_PP_
     189.3758    1.1933    1.1399    3.4037 ^ sequencer.beat_row[10]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     120.7336    0.7663    0.8206    5.1611 ^ fanout59754/X (sg13g2_buf_1)
     119.8910    0.7600    0.7912    6.6844 ^ load_slew59733/X (sg13g2_buf_1)
     176.4785    0.1537    0.3183   12.6553 v place33535/X (sg13g2_buf_8)
                                      -0.8049   slack (VIOLATED)

The same path had +0.973 ns on the P5 placement (placement parasitics, same constraints), so it was
not among the paths that timing-driven placement and setup repair worked on.

Path as placed
--------------

The path is a one-cycle loop through three units. ``beat_row[10]`` is the slot bit of the beat and
selects the slot half of ``slot_bank_pending``, so it enters the issue term of read_sequencer.
``issue`` gates ``read_request``, and each bank_port writes only when no read is requested
(``write_now = head_present && !read_request``). ``wq_pop`` of all eight ports is ORed per combiner,
and in word_combiner the pop selects the shift of the queue, which is the multiplexer in front of
every entry register (4 entries of 84 bits, 2,688 registers over the eight combiners). The loop also
starts at the combiners, whose entries feed ``slot_bank_pending`` and the heads seen by the ports.

In F2 the cells of the path lie as follows (lower left corner, um):

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - x
     - y
   * - slot bit and its buffers
     - place43678, fanout59754, place43677, load_slew59733
     - 2,040 to 2,198
     - 1,289 to 1,440
   * - issue term
     - _067690_ to _068307_
     - 2,194 to 2,289
     - 1,221 to 1,232
   * - write decision of bank 2
     - place37423 to _120418_
     - 2,311 to 2,538
     - 1,436 to 1,455
   * - pop, OR of the eight ports
     - place36280 to _120875_
     - 1,918 to 2,186
     - 1,368 to 1,436
   * - pop fanout to the entries
     - place33538 to _121319_
     - 1,691 to 1,769
     - 1,361 to 1,867

The spine runs from y = 638 to 1,959 um and its centre is at x = 1,942 um. The path runs east of
the centre through the issue term and the write decision of bank 2, turns back west across the
centre for the pop and climbs 500 um to the north half, where the combiner registers lie. On
P5 the register ``beat_row[10]`` sat at (1,359, 1,183), 840 um west of the issue term, because its
net also carries the row address to all eight command registers.

The units do not lie where doc/plan.rst (Floorplan, Data flow and units) puts them. The register
spread of P5, between the 10th and 90th percentile of x, is:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - x (um)
   * - combiners
     - 6,456
     - 1,115 to 2,860
   * - read_sequencer
     - 285
     - 984 to 2,963
   * - group_table
     - 2,889
     - 129 to 831
   * - bank_port of bank 0 (macro at x 10 to 795)
     - 152
     - 414 to 2,284
   * - output_stage
     - 2,500
     - 3,196 to 3,794

The group table lies at the far west beside the configuration registers, and it pulls the walk
registers of the sequencer with it (``walk_*`` and ``group_*`` near x = 1,000), while the beat issue
stays at the centre and the beat description runs east with the aligner. The command and capture
registers of the bank ports gather among the combiners instead of beside their macros.
``scripts/unit_picture.py`` draws the registers of each unit in its own colour on the placed DEF:

::

   klayout -zz -r scripts/unit_picture.py -rd def_file=build/dint/place/dint.def \
     -rd image_file=units.png -rd lefs="<tech lef> <cell lef> <bank lef> <buffer lef>"

Logic gates lose their hierarchy in synthesis and are drawn grey.

Cause
-----

The cause is the logic. The pop of a queue depends in the same cycle on the read issue and on the
arbitration of all eight ports, and it steers 336 entry registers per combiner. Any placement must
bring the sequencer's issue, the write decision of eight ports spread over both strips and the
entry multiplexers of eight combiners into one cycle, and the plan's own floorplan puts these west of
centre, east of centre and along both pin edges.

Placement cannot hold these units together in this flow. A fence for a unit makes global placement
diverge, because the region's free area is charged with the unusable area of the whole core. With
a 500 by 400 um fence around the sequencer registers:

::

   [INFO GPL-0015] Region area:                200000.000 um^2
   [INFO GPL-0017] Fixed instances area:       742180.320 um^2
   [INFO GPL-0019] Utilization:                    -1.832 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The fixed area is 742,180 um2 for a fence of 0.20, 0.65 or 1.55 mm2 alike, within 1% of the six
channel blockages (735,000 um2). A fence therefore needs about 0.74 mm2 beyond its cells' own area,
which rules out a compact cluster. A fence is also exclusive in global placement (the top level lost the fence's
200,000 um2 of free area), so the buffers that timing-driven placement inserts on nets inside it
would be kept out unless they joined its group, which was not tried. flow/dint_regions.tcl is
left without regions.

Fix
---

word_combiner takes the pop into a register and drops the popped word one cycle later:

- A fifth entry is added (``SLOTS = QUEUE_DEPTH + 1``). A register ``popped`` marks that entry 0 was
  taken by a bank port in the previous cycle.
- The head is ``popped ? entry[1] : entry[0]``, and ``wq_valid`` is the valid bit of that entry.
- The shift of the entries is selected by ``popped`` instead of ``pop``, so the entry multiplexers
  no longer depend on the ports.
- ``pop`` reaches only ``popped``, the five valid bits and the overflow flag. The room for new words
  is counted without the popped word, so the queue keeps QUEUE_DEPTH words as before.
- ``slot_bank_pending`` leaves out entry 0 while ``popped`` is set.

Every port sees the same heads, pops and pending banks in the same cycles as before, so the frame
latency does not change. The testbench (``signoff run --only bench`` on the changed sources) passes
16 of 16 items, with a frame latency of 7 cycles and 100% of west cells accepted. The change costs
4,694 logic cells and 67,660 um2 (5.9%) at synthesis. The floorplan follows the cell area, so the
trial built its core at 3,888.48 by 2,593.08 um instead of 3,864.00 by 2,574.18 um.

Placement result
----------------

Both placements were built with ``make place`` on 3 to 8 threads from the RTL of commit c491d81,
the trial with the changed word_combiner. WNS and TNS are on clk_core at the slow corner with
placement parasitics. The unit figures are from a separate timing session on the saved database,
which reads P5 at -0.020 ns against the stage summary's +0.018 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - P5
     - trial
   * - clk_core WNS before setup repair
     - -0.777 ns
     - -0.587 ns
   * - clk_core TNS before setup repair
     - -81.5 ns
     - -27.7 ns
   * - endpoints failing before setup repair
     - 236
     - 137
   * - clk_core WNS after setup repair
     - +0.018 ns
     - +0.002 ns
   * - clk_cfg / clk_mem WNS
     - +2.849 / +0.280 ns
     - +1.825 / +0.043 ns
   * - worst path from the sequencer to the write queues
     - +0.973 ns
     - +2.548 ns
   * - clk_core endpoints under +1.5 ns
     - 3,617
     - 3,031
   * - cells, cell area
     - 106,461, 1,542,928 um2
     - 111,538, 1,611,146 um2

The loop from the sequencer gains 1.6 ns. The worst paths move to the new head multiplexer, from
``popped`` through the merge of a port to its command register (93 of the 400 worst endpoints,
-0.050 ns in the separate session). On P5, 363 of the 400 worst endpoints start at
``west.write_profile``, whose select of the four write formats reaches the combiner entries through
a chain of ten buffers, nine of them sg13g2_buf_1 (5.4 ns). That path is not changed here.

Target at placement
-------------------

Setup repair at placement stops at zero slack, so the placed WNS says little about routing. On the
worst path of R3 the routed extraction read 1.49 ns less than global routing (+0.051 ns in G2,
-1.443 ns in R3), and global routing read about the same as placement (+0.018 ns in P5). The
placement target for clk_core at the slow corner is therefore a slack of at least +1.5 ns on every
endpoint, reached with ``repair_timing -setup -setup_margin 1.5``, until the parasitic fit replaces
the placement estimate and its residual sets the margin. Neither placement above meets it.

Not checked
-----------

The changed word_combiner was not run through coverage, mutants, the Murphi models or the bank
check, and neither placement was taken beyond placement. The fence trials ran global placement
without timing-driven mode.

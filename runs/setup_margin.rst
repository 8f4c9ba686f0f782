Setup margin: the weak stage on the worst path of P10
=====================================================

The worst functional setup path of release 1.0 (Worst paths of F4, +0.0014 ns at the slow corner in
the sign-off run) runs from columns.column[5].combiner.entry[0][81] to
columns.column[6].combiner.entry[1][79] through 40 levels of logic. One stage of it takes 1.23 ns:

::

   Fanout       Cap      Slew     Delay      Time   Description
        2   41.7617    0.5478    0.4881    8.6279 ^ _093583_/Y (sg13g2_nor2_1)
        1   86.9520    1.2049    1.2285    9.8563 v _111312_/Y (sg13g2_nand3_1)
        2    7.8179    0.0777    0.4228   10.2791 v place35472/X (sg13g2_buf_8)

The nand3 stands at (2,394, 1,444) um in the combiners' area. Its only load is place35472, a buffer
from timing-driven global placement, which the placer put 298 um east beside the two gates that it
drives. The route is 326 um long, 298 um of it on Metal5, and the extraction gives it 79.1 fF of
wire at the slow corner (29.1 fF to ground, 50.0 fF of coupling). The ECO loop of P10 ended on no
gain at +0.001 ns against its own setup target of +0.03 ns.

The stage through the flow
--------------------------

Each stage database of P10 was read again at the slow corner with the parasitics that its stage
used. The global-routing row comes from a session that routed the saved G5 database again, so its
slack differs from the stage's own.

.. list-table:: The nand3 stage and its path in P10 (slow corner)
   :header-rows: 1

   * - stage
     - parasitics
     - load (fF)
     - slew (ns)
     - gate delay (ns)
     - path slack (ns)
   * - placement
     - placement estimate, ideal clocks
     - 65.3
     - 0.910
     - 0.926
     - +0.481
   * - clock trees (C10)
     - placement estimate
     - 65.3
     - 0.910
     - 0.926
     - +0.408
   * - global routing (G5)
     - global-route estimate
     - 75.4
     - 1.045
     - 1.065
     - +0.163
   * - detailed routing (R4), clock ECO (K1)
     - extraction
     - 87.0
     - 1.201
     - 1.221
     - +0.009
   * - ECO round (E6), final (F4)
     - extraction
     - 87.0
     - 1.205
     - 1.223
     - +0.001

Electrical repair never saw the net. It is shorter than the 400 um wire rule, its slew lies under
the kit's 2.51 ns even with the 30% margin (1.76 ns), and 87 fF is far under the gate's 300 fF. The
400 um rule was sized for a repair buffer (sg13g2_buf_2, 6.3 ns/pF), while the nand3_1 falls through
three n-channel devices in series at about 14 ns/pF (1.20 ns into 87 fF), so the same wire costs it
twice the slew.

Setup repair did not mend it either. At placement the estimate gave the net 57.4 fF of wire, the
signal average of 0.191 fF/um over about 300 um, where the route on Metal5 gives 79.1 fF, so the
path had +0.48 ns and lay above the 0.3 ns target. Setup repair at global routing started on this
endpoint (the worst, at -0.674 ns) and took it to +0.016 ns within 86 of its 1,200 iterations. It
ended with the design at +0.045 ns on its estimate, short of its 0.2 ns target (RSZ-0062). The ECO
round E6 resized 4 gates, added 1 buffer and swapped pins on 2 gates, and read the endpoint at
+0.100 ns on its estimate, where the extraction then read +0.001 ns. Round E7 swapped one more pin
pair for another estimated +0.099 ns, which the extraction did not confirm.

The kit has no larger nand3 (only sg13g2_nand3_1 and nand3b_1), and setup repair puts no buffer on a
net with one load. Two trials on K1's database with the ECO round's parasitics (the global-route
estimate, with the slow extraction read over it) showed this:

- ``repair_timing -setup -setup_margin 0.1 -sequence buffer`` inserted 13 buffers on other nets of
  the path and took it to +0.149 ns on the estimate, but none on the nand3's net, whose stage stayed
  at 1.16 ns.
- An sg13g2_buf_4 put at the nand3's output by hand (``insert_buffer -net _051048_``) took the path
  from +0.009 to +0.368 ns. The worst path between the two registers then ran through a second
  sg13g2_nand3_1 (_111304_) that drove 75 fF at 1.03 ns into another placement buffer.

Cause
-----

No limit of the flow keeps a single-strength gate from driving a wire of 200 to 400 um at over 1 ns.
The wire rule treats every driver alike, the kit's slew limit lies far above what a path at 85 MHz
affords, setup repair cannot mend the stage once it is there, and both estimates read such a net
lighter than its route (65 and 75 fF against 87 fF), so it shows at its weight only after detailed
routing, where only the ECO loop is left.

Fix
---

Commit a7ba2f5 gives electrical repair a slew target of 0.8 ns (``repair_max_slew_ns`` in
flow/dint_setup.tcl). Placement and global routing set it on the design (``set_max_transition``)
before repair_design, which then sizes up or buffers every driver over it, so a weak gate gets its
buffer at a length that suits its drive. With the 30% margin of global routing the target is 0.56 ns
there. It is set in the flow's sessions only, and sign-off keeps the kit's limits.

The ECO round cannot hold a routed database to that target. K1 has 3,117 pins over 0.8 ns, and
repair_design with the target resized 1,531 cells and inserted 1,856 buffers in 1,221 nets of K1
(+0.5% of area). That took K1's worst setup slack from -0.117 to +0.148 ns on the estimate without
any setup repair, but it would reroute more nets than the 787 that stopped the trial round E1. The
round therefore buffers only the drivers over the target on paths under its setup margin of 0.1 ns,
with an sg13g2_buf_4 at the driver, ahead of its repairs (flow/eco.tcl). insert_buffer crashes in a
session where the detailed placer has not run (in Opendp::pointOffMacro), so the round runs it
first, with every cell locked.

Trial E8
--------

E8 is the ECO loop of commit a7ba2f5 run from a copy of K1's database and extraction on 4 threads,
with the Makefile's loop commands. Round 1 buffered four drivers:

::

   weak driver _111312_/Y slew 1.201149 ns
   weak driver _067749_/Y slew 1.281299 ns
   weak driver _111304_/Y slew 1.029064 ns
   weak driver _094505_/Y slew 0.865135 ns

Its setup repair then found 8 endpoints under 0.1 ns, the worst at -0.109 ns, and met the margin
with 2 resized gates, 1 buffer and 1 pin swap. The reroute of 49 nets ended without a violation or
an antenna round, in 52 minutes. The extraction read:

::

   slow setup_wns_ns 0.133 hold_wns_ns 0.086
   typical setup_wns_ns 2.232 hold_wns_ns 0.031
   fast setup_wns_ns 2.934 hold_wns_ns 0.011

Round 2 stopped at once on clean figures:

::

   ECO rounds end before round 2 (clean), keeping eco/round1

.. list-table:: The ECO loop on K1 before and after the fix (flow's extraction, slow corner unless noted)
   :header-rows: 1

   * - figure
     - E6 (P10)
     - E8
   * - weak driver buffers
     - none
     - 4
   * - setup repair on the estimate
     - -0.116 to +0.100 ns, 4 resized, 1 buffer, 2 pin swaps
     - -0.109 to +0.139 ns, 2 resized, 1 buffer, 1 pin swap
   * - cells changed, nets rerouted
     - 20, 47
     - 22, 49
   * - setup WNS
     - +0.001 ns
     - +0.133 ns
   * - hold WNS, fast corner
     - +0.011 ns
     - +0.011 ns
   * - electrical misses
     - 0
     - 0
   * - end of the loop
     - no gain in round 2, E6 kept
     - clean, E8 kept
   * - path entry[0][81] to entry[1][79]
     - +0.001 ns
     - +0.956 ns
   * - worst endpoint
     - column[6].combiner.entry[1][79]
     - column[4].combiner.entry[1][69]

In E8 the nand3 drives 4.4 fF into its buffer (weak_driver_buffer67951), and the buffer drives the
routed wire to place35472 at 67.7 fF. The worst path now starts at
columns.column[4].combiner.entry[0][82] and has no stage over 0.8 ns.

Placement P11
-------------

P11 is the placement stage of commit a7ba2f5 (flow/place.tcl) run on P10's power-grid database on 4
threads, in 23 minutes. Global placement gave P10's figures (13,894 and 538 buffers in its
timing-driven passes, 1,964,270 um2). The electrical repair with the slew target then read 2,084
slew misses against P10's 41, resized 1,536 cells against 34 and inserted 9,038 buffers in 5,029
nets against 8,348 in 4,355. Setup repair started from fewer and smaller misses:

::

   P10  0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.969 | -69.7 | -134.7 | 1162 | columns.column\[2\].combiner.entry\[3\]\[60\]$_DFFE_PN_/D
   P11  0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -0.907 | -65.4 |  -40.0 |  968 | columns.column\[4\].combiner.entry\[1\]\[67\]$_DFFE_PP_/D

The slew counts and slacks in the table below come from one session per database with placement
parasitics and ideal clocks, which reads the worst slack lower than the stage summary does.

.. list-table:: Placement before and after the slew target (slow corner, placement estimate)
   :header-rows: 1

   * - figure
     - P10
     - P11
   * - clk_core WNS, stage summary
     - +0.301 ns
     - +0.304 ns
   * - setup repair
     - 20 resized, 15 buffers, 7 pin swaps
     - 8 resized, 8 buffers, 4 pin swaps
   * - cells, cell area
     - 114,211, 1,765,413 um2
     - 114,894, 1,782,924 um2 (+1.0%)
   * - utilization
     - 60.33%
     - 60.50%
   * - pins over 0.56 / 0.8 / 1.0 ns
     - 8,824 / 2,795 / 877
     - 5,440 / 82 / 0
   * - worst setup slack, separate session
     - +0.180 ns
     - +0.295 ns
   * - path entry[0][81] to entry[1][79]
     - +0.481 ns
     - +0.768 ns
   * - _111312_ (sg13g2_nand3_1)
     - 0.910 ns into place35472 (buf_8)
     - 0.540 ns into wire58188 (buf_8) from the electrical repair

Of the weak drivers named in this record, P11 resized _067749_ and _112721_ to sg13g2_nor2_2 (0.46
and 0.11 ns) and buffered _094343_ (0.49 ns). _111304_ (0.77 ns), _094505_ (0.72 ns), _089740_ (0.69
ns) and _088358_ (0.70 ns) lie under the 0.8 ns target on the placement estimate and are left to
global routing, where the margin brings the target to 0.56 ns.

The clock trees built on P11 (C11, flow/cts.tcl unchanged, 4 threads, 11 minutes) came out as C10's
within a picosecond of insertion and skew (clk_core 2.412 to 2.847 ns), with 252 hold buffers
against 259, clk_core at +0.132 ns against +0.146 ns on the placement estimate, hold at +0.030 ns as
before, and 1,896,186 um2 of cells against 1,878,886 um2 (+0.9%).

A session that ran the first half of flow/grt.tcl on C11 (pin access and global routing with the
flow's layers and adjustments, 4 threads) routed it without overflow at the usage of G5 (29.80% in
total). Before electrical repair the global-route estimate read clk_core at -0.752 ns and 7,639 pins
over 0.56 ns, 959 over 0.8 ns and 83 over 1.0 ns. The repair with the slew target had not ended
after 17 minutes, and the session was stopped there, so its buffer count and the slack after it were
not read.

Other weak stages
-----------------

On the final database of P10, 54 drivers on paths within 0.2 ns of failing drive over 60 fF or slew
over 0.8 ns. Most are buffers of sg13g2_buf_2 to buf_16 driving long nets at 0.05 to 0.33 ns. Five
are single-strength gates over 0.8 ns:

.. list-table:: Drivers over 0.8 ns on paths within 0.2 ns of failing, F4 and E8 (slow corner)
   :header-rows: 1

   * - driver
     - cell
     - F4 slew (ns), load (fF), slack (ns)
     - E8 slew (ns), load (fF), slack (ns)
   * - _111312_/Y
     - sg13g2_nand3_1
     - 1.205, 87.0, +0.001
     - buffered
   * - _112721_/Y
     - sg13g2_nor2_1
     - 1.157, 89.7, +0.139
     - not within 0.2 ns
   * - _094343_/Y
     - sg13g2_nand4_1
     - 1.045, 57.1, +0.114
     - 1.018, 55.5, +0.141
   * - _089740_/Y
     - sg13g2_nand4_1
     - 0.854, 46.1, +0.163
     - 0.854, 46.1, +0.163
   * - _088358_/Y
     - sg13g2_nor3_1
     - 0.811, 39.4, +0.185
     - 0.811, 39.4, +0.184

E8 leaves three of them, above the ECO round's 0.1 ns margin. On the extraction all five are over
0.56 ns, the target of global routing with its margin.

Not run
-------

Global routing with the slew target was not run to its end, so its repairs, area and run time, and
the routed slack of a pass built from P11 are not known. The slew target at global routing is judged
only by the repair trial on K1 above. E8 was not judged by the sign-off command, whose slack agreed
with the flow's extraction within a picosecond on E3 and F4. Shift-mode setup was not read on E8.
The round as committed in f83d996 also leaves SRAM output pins out of the weak-driver buffers and
counts only the buffers it inserts. E8 ran before that change, and none of its four drivers was an
SRAM pin. The ECO round finds changed cells by their master, so a pin swap alone reroutes nothing.
E7 swapped one pin pair and rerouted no net, and the first pass of its detailed routing found 5
violations (3 shorts on Metal4), which the later passes cleared. Whether the swap caused them was
not traced.

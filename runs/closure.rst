Closure pass
============

The sign-off run of F2 left two checks open: functional setup at the slow corner (-0.805 ns at 85
endpoints) with one shift-mode hold miss at the fast corner (-0.007 ns), and 4 slew and 3
capacitance misses at SRAM pins and on one fanout buffer. The misses fall into seven classes. Each
is traced to its cause below, and every fix that could be justified went into one flow, first run as
P6 on the RTL of commit 8c64ac2 (the R23 refusal, the only RTL change after the freeze).

Estimate against extraction
---------------------------

Global routing of G2 read +0.051 ns on clk_core, and the extraction of its detailed route R3 read
-1.443 ns. The platform's layer values behind estimate_parasitics were 1.5 to 5.8 times too resistive
per unit length, ten times too light per via, and Metal5 capacitance was 2.6 times too small, on the
layer that carries 45% of the wire of the heavy nets. The layer RC is now fitted to the extraction of
R3 (parasitics.rst, flow/dint_rc.tcl), which brings the global-route estimate of the 20 worst
endpoints of R3 and F2's worst within 0.2 ns of the extraction at 19 of 21 (mean +0.024 ns, against
+1.554 ns before). The flow's extraction now scales as sign-off does (capacitance by 1.12 and 0.88,
resistance nominal), which reads R3 at -1.510 ns where the old 1.11 scaling on both read -1.443 ns.

Weak drivers on long nets
-------------------------

The worst routed paths of R3 and F1 ran through single-strength gates and sg13g2_buf_1 driving 77 to
192 fF at 2.0 ns of slew. Synthesis no longer uses sg13g2_nor4_1 and sg13g2_nor4_2 (26 ns/pF of rise
transition at the slow corner), repair no longer uses sg13g2_buf_1, and repair_design buffers every
wire over 400 um. The reasons per cell are in flow/dint_setup.tcl. Synthesis gave 77,845 logic cells
and 1,139,212 um2 against 78,179 and 1,141,274 um2 before. At placement the rule buffered 4,225 long
wires with 8,207 buffers, which is most of the 14% of standard-cell area that P6 placed above P5.

The ECO round
-------------

F2's round sized buffer trees on nets that had no parasitics (EST-0027), and its buf_1 buffers then
drove 90 to 320 fF. The round is now a loop driven by make: each round opens the previous database,
starts an incremental global route, estimates every net from global routes and then reads the
extraction over every routed net, so that nets the repair makes or changes are sized on global-route
parasitics. It repairs slew, capacitance and fanout, setup, electrical limits again and hold at the
slow, typical and fast corners, reroutes the changed nets, repairs antennas and is extracted again.
The loop stops when the flow's extraction meets setup (+0.03 ns), hold (+0.005 ns) and every
electrical limit, after a round that gains nothing, or after three rounds. Each round's figures go
to eco/rounds.txt.

The spine path
--------------

The path of F2's worst endpoints is a one-cycle loop through the read sequencer, the bank ports and
the combiner queues (spine.rst). Unit fences could not hold it, because global placement charges each
fence with the area of the channel blockages. A fifth queue entry in word_combiner would take the pop
out of the entry shift and gained 1.6 ns on that loop at placement, but it adds 5.9% of area, moves
the worst path to its own head multiplexer and changes the outline, so it was not taken. With the
fitted estimate the placement now sees the loop at its routed weight, and placement repairs setup to
+0.3 ns (plan.rst, Timing budgets).

Hold in every mode
------------------

The shift-mode miss of F2 (mem_done into a synchronizer) is a crossing that only shift mode times.
Once the trees are built, the flow's sessions add the scan clock on all three clock pins, physically
exclusive with the functional clocks and timed for hold only, so that every hold repair also sees the
paths that are single-clock while shifting. read_constraints has timed scan_en and scan_mode from the
register mean since commit 1084742, and the clock tree step holds no workaround for them.

Electrical limits at SRAM pins
------------------------------

Bank 6's A_ADDR[9] and the prefetch buffer's A_ADDR[0] were driven by ECO wire buffers of
sg13g2_buf_1 290 and 390 um away, and the write-combining buffer's A_DIN[7] by a buffer 354 um away.
B_DOUT[21] and [22] went to capture registers that the placer had put 170 um east of their pins, and
fanout59823 was a buf_1 from the ECO round that drove 12 loads over 1.3 mm. Every SRAM input is now
driven by an sg13g2_buf_4 at its pin and every single-register SRAM output has its register moved to
the pin, after global placement. Where a pin edge faces another macro across a narrow band, the cells
are left out (run G3 below).

SRAM clock pins
---------------

Measured on F2, a 0.3 ns lead at every SRAM clock pin would free an estimated 137 hold buffers
(0.13% of cell area) and change no failing path, while a tap of its own per lagging pin brings
clk_core skew near its limit. The plan now budgets the bank read path without a lead (sram_clock.rst).

Own clock figures
-----------------

The own clock figure check extracted parasitics but never read them into the timer, so F2's figures
(0.398 ns skew, 1.529 ns insertion) had no wire delay. Read back and scaled as sign-off scales them,
F2 gives 0.542 ns skew, 2.423 ns insertion and 0.214 ns between clk_core and clk_cfg, against sign-off's
0.541 ns skew. The own hold report had the same fault and reads the flow's extraction now
(hold_report.rst).

Runs of the closure flow
------------------------

P6 ran the closure flow of commit 722b58b from synthesis on 8 threads (RTL of 8c64ac2). Synthesis gave
77,845 logic cells. Placement put 1,180 buffers at SRAM inputs and moved 443 registers to SRAM outputs,
and repair_design buffered 4,225 long wires with 8,207 buffers; clk_core placed at +0.023 ns with the
fitted estimate and 1,764,511 um2 of standard cells (P5: +0.018 ns with the platform's estimate,
1,542,928 um2). The clock trees (C8) came out at clk_core insertion 2.406 to 2.826 ns (skew 0.420 ns)
with 273 hold buffers, including the scan clock's paths, and clk_core at +0.001 ns.

Global routing of C8 (G3) stopped after 68 extra iterations:

::

   [INFO GRT-0096] Final congestion report:
   Total          4192089       1291736           30.81%            15 / 10 / 5231
   [ERROR GRT-0116] Global routing finished with congestion.

A separate global route of C8 with its congestion report put 13,932 of 14,068 overflows on gcells of
zero capacity over the two time deinterleaver buffers (x 109 to 794 um, y 1,439 to 1,919 um). The
nets there were ordinary logic nets (260), the write-combining buffer's pin nets (94), pin buffer
nets (51) and bank 0's (13): the pin cells of bank 0 and of the write-combining buffer had been moved
into the 40 um bands where those pin edges face the next macro, and their nets left the bands over
the macros. P7 leaves out pin cells where a pin edge faces another macro within 60 um, which kept
1,009 input buffers and 364 registers, and placement repairs setup to +0.3 ns. P7 placed clk_core at
+0.335 ns with 1,760,768 um2, and the trees (C9) left +0.104 ns and hold +0.031 ns.

Global routing of C9 (G4) ended with 226 overflows after 100 iterations, all between y 1,620 and
1,720 um over x 300 to 800 um: the band between the prefetch buffer's top edge and the pin edge of the
write-combining buffer, which carries that buffer's pin nets and bank 0's read data. G2 had routed the
same band clean after 13 iterations with fewer cells in it. P8 widened the band to 60 um, but its
look-ahead of 60 um for a facing macro fell just outside the facing buffer, so every pin got its cells
again; it was stopped in the clock tree step. P9 looks 100 um ahead, the band that the plan gives two
sets of interface cells, and runs from synthesis on 12 threads with the flow of commit 945411e (the
ECO round of 2cf1343). It placed clk_core at +0.301 ns with 1,765,413 um2, and its trees (C10) left
+0.146 ns, hold +0.030 ns, clk_core insertion 2.412 to 2.846 ns and skew 0.434 ns at placement
parasitics. Global routing of C10 (G5) ended without overflow after 12 extra iterations:

::

   [INFO GRT-0096] Final congestion report:
   Metal2          501514        242000           48.25%             0 /  0 /  0
   Metal3          908508        414312           45.60%             0 /  0 /  0
   Metal4         1230096        276310           22.46%             0 /  0 /  0
   Metal5         1555637        317653           20.42%             0 /  0 /  0
   Total          4195755       1250275           29.80%             0 /  0 /  0

Its repair ran 1 h 35 min on 12 threads (the stage's whole run, 04:18 to 05:53 on 21 December). The
electrical repair buffered 927 long wires with 1,063 buffers. Setup repair on the fitted estimate
found 1,028 endpoints under its 0.2 ns target and took the worst from -0.674 to +0.045 ns with 155
resized cells and 34 buffers; the electrical and hold repairs and the incremental reroute after it
left clk_core at -0.077 ns (TNS -0.160 ns), 1,918,828 um2 and 118,645 cells (61.87% of the core).
Hold ends at -0.035 ns at the fast corner on bank 0's A_ADDR[10], whose address runs from its port
register through seven wire buffers (six sg13g2_buf_8, one sg13g2_buf_16), and -0.033 ns on clk_scan
paths into the time deinterleaver's Gray pointers. One slew (bank 0 A_CLK, 0.39 against 0.38 ns) and
the clk_cfg root buffer's fanout of 16 remain. Detailed routing started on this database.

Detailed routing of G5 (R4) took 1 h 18 min on 12 threads and ended with no router violation. Two
antenna repair rounds, each followed by a reroute, inserted 20 and then 1 diode and left no violation. The flow's extraction (three
corners, capacitance scaled by 1.12 and 0.88 as sign-off scales it, resistance nominal) reads:

::

   slow setup_wns_ns -0.117 hold_wns_ns 0.019
   typical setup_wns_ns 2.206 hold_wns_ns 0.024
   fast setup_wns_ns 2.918 hold_wns_ns -0.002

Global routing read -0.077 ns on clk_core for the same database: the fitted estimate is now 0.04 ns
from the extraction, where G2 and R3 lay 1.56 ns apart. Two electrical misses remain: one load (a
combiner entry register's output, 0.31 against 0.30 pF) and the clk_cfg root buffer's fanout. The
ECO loop starts from these figures.

The first ECO round on R4 (E3) repaired 3 slews and 3 loads (one resize, two buffers), took the 12
endpoints under its 0.1 ns target to +0.100 ns on its estimate (four resizes, one buffer, two pin
swaps) and added 4 hold buffers; the reroute of 32 nets ended clean without an antenna round. Its
extraction read:

::

   slow setup_wns_ns 0.011 hold_wns_ns 0.019
   typical setup_wns_ns 2.206 hold_wns_ns 0.031
   fast setup_wns_ns 2.918 hold_wns_ns 0.011

``signoff run --only slack,electrical -D stage=eco/round1`` (520 s on 3 jobs) judged that database
with its own extraction. Every one of the 42 slack items passed, in both modes at all three corners:
functional setup +0.011 ns at the slow corner (columns.column[5].combiner.entry[0][81] to
columns.column[6].combiner.entry[1][79]), functional hold +0.011 ns at the fast corner, shift hold
+0.011 ns at the fast and typical corners, and shift setup +16.88 ns. The flow's extraction and
sign-off agreed to the picosecond on setup. The electrical check failed on one item in each mode and
corner: clkbuf_0_clk_cfg drove 16 loads against the kit's fanout limit of 8. No slew or load miss was
left.

Clock fanout
------------

Cause: the tree builder buffers a branch point of its H-tree only where the segment reaches the
buffer distance (300 um). In P9 the 147 clk_cfg registers lie in a strip about 140 um wide and 665 um
tall, so the first three levels of that tree got no buffer, and the root buffer drove the 16
sg13g2_buf_16 of level 4 directly. F2's strip was 465 x 520 um and its tree was buffered at every
level. Repair commands leave clock nets alone, so the flow's repairs could not see it. Fix: in each
ECO round, after the repairs, flow/clock_fanout.tcl clones any clock driver over the fanout limit.
The clone sits beside the driver on the same input net and takes a group of the loads split by
position along their longer spread, so the tree keeps its depth and each driver sees half the load.
Its nets are rerouted with the round's other changes, and the next round times the split tree from
the extraction. The loop from R4 was stopped in its second round and run again from its first round
with the split. The first try (548aba2) split ahead of the repairs, and repair_design stopped on
the read extraction that the edit had left inconsistent (EST-0104); the split now follows the repairs
(c4c1109). On E3's database the split gives clkbuf_0_clk_cfg the 8 southern level-4 buffers and its
clone, placed 15 um away, the 8 northern ones.

The loop run again from R4 (commit c4c1109) made round 1 (E4) as before: 3 slews and 3 loads
repaired, 12 setup endpoints repaired on the estimate, 4 hold buffers, and then the split, which the
placer legalized 15 um from the root. 14 cells changed and 35 nets were rerouted without an antenna
round. Its extraction read setup +0.002 ns at the slow corner and hold +0.011 ns at the fast corner,
with no electrical miss. Round 2 (E5) found only that one endpoint under its 0.1 ns target, swapped
one gate's pins, which the estimate read as +0.100 ns, and was extracted again at +0.002 ns: no gain,
so the loop kept E4. E4's worst setup reads 9 ps below E3's (+0.011 ns); both worst paths end at
column 6's combiner entry in clk_core, which the split does not clock, which points to the
rerouted wires rather than the split (not traced further).

``signoff run --only slack,electrical -D stage=eco/round1`` on E4 (528 s on 3 jobs) passed every
slack and electrical item in both modes at all three corners:

.. list-table:: Sign-off slack of E4 in ns (worst item of each mode and corner)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.002 (columns.column[4].combiner.entry_valid[0] to column[6].combiner.entry[1][79])
     - +0.086 (bank 6 A_DIN[13])
   * - func
     - typical
     - +2.153
     - +0.041 (bank 6 A_DIN[1])
   * - func
     - fast
     - +2.952
     - +0.011 (bank 6 A_ADDR[0])
   * - shift
     - slow
     - +16.846
     - +0.019 (prefetch_write_gray[2] into its synchronizer)
   * - shift
     - typical
     - +17.937
     - +0.011 (the same path)
   * - shift
     - fast
     - +18.530
     - +0.011 (bank 6 A_ADDR[0])

Electrical, worst item per kind at the slow corner: slew bank 0 A_CLK 0.482 ns (limit 0.595 ns),
capacitance bank 4 A_DOUT[54] 51.0 fF (limit 64 fF), fanout 8 (limit 8); at the fast corner bank 0
A_CLK reads 0.353 ns against its 0.38 ns limit. The only failures were the two rows of the pending
list, which no longer had a miss under them, so both rows were removed.

The flow's own setup target (+0.03 ns) is not met: the loop ends on no gain at +0.002 ns. Setup
repair at the round reads a changed net from global routes, and on this path it read a pin swap as
worth 0.098 ns that the extraction did not confirm.

A trial ECO round (E1) on the routed database of R3, on 4 threads, checked the loop's first half. It
read -1.510 ns setup, -0.131 ns hold and 96 electrical misses from the extraction, as the extraction
stage had, so the extraction replaces the global-route estimate on every routed net. Its setup repair
took the worst endpoint from -1.138 to +0.045 ns against its 0.1 ns target with 44 resized cells and 3
buffers. The second electrical repair then rebuffered 763 routed long wires under the 400 um rule
(767 buffers in 787 nets), and detailed routing of the round was stopped at 60% of its first pass
with 21,248 violations. The round now leaves routed long wires alone (commit 2cf1343). A second
trial (E2) with that round, on 3 threads, repaired setup to its target with 64 resized cells and one
buffer, repaired 30 nets for slew and capacitance and inserted 29 hold buffers. The first pass of its
reroute ended with 0 violations. It was stopped during its antenna reroute, so its extraction and a
second round were never read, and the loop has not yet run end to end.

.. list-table:: Closure runs
   :header-rows: 1

   * - run
     - clk_core WNS (ns)
     - hold WNS (ns)
     - overflow
     - cell area (um2)
   * - P5 (F2's placement)
     - +0.018 (platform estimate)
     - ideal clocks
     - not run
     - 1,542,928
   * - P6
     - +0.023 (fitted estimate)
     - ideal clocks
     - not run
     - 1,764,511
   * - C8
     - +0.001
     - +0.030
     - not run
     - 1,879,007
   * - G3
     - not read
     - not read
     - 5,231
     - not read
   * - P7
     - +0.335
     - ideal clocks
     - not run
     - 1,760,768
   * - C9
     - +0.104
     - +0.031
     - not run
     - 1,876,088
   * - G4
     - not read
     - not read
     - 226
     - not read
   * - P9
     - +0.301
     - ideal clocks
     - not run
     - 1,765,413
   * - C10
     - +0.146
     - +0.030
     - not run
     - 1,878,886
   * - G5 (global route)
     - -0.077
     - -0.035
     - 0
     - 1,918,828

The final stage of P9 (fill cells and GDS on E4's database) was extracted by the flow at the same
figures as E4 (slow setup +0.002 ns, fast hold +0.011 ns). On its final database and netlist:
``signoff run --only slack,electrical,gatesim`` passed gatesim (24 of 24 items, 706 s); every
gate-level run of the final netlist reports a frame latency of 7 cycles, as the RTL does. Its slack
and electrical checks had not ended when this record was written. The own checks scan_flush (8
chains of 1,468 to 1,471 flops, all 11,751 scan flops) and xcheck (0 of 22 control outputs unknown
after reset) passed on the final netlist; clock_figures and hold_report had not ended.

The complete sign-off run of F3 (signoff.rst) reads SIGNOFF PASS: all 29 checks in both modes at
all three corners, with the figures of E4. The own clock figure check on the same database fails.

Clock figures
-------------

The own clock check on F3 read, at the slow corner, clk_core at 3.019 ns insertion and 0.604 ns skew,
its register mean 0.307 ns after clk_cfg's, and 0.740 ns of skew over all three trees in shift mode,
against 3.0, 0.6 and 0.3 ns. The fast corner passed.

Cause: each clock pin drove the wire to its tree root, which the tree builder places at the centre of
its registers, and the constraints give the pin the chip's driver, sg13g2_buf_2. In the sign-off
timing of E4, clk_core's pin drives 328 fF to the register root 1.3 mm north and to the SRAM tree's
first buffer: 0.81 ns in the pin at 1.04 ns of slew, and 0.37 ns in the root buffer on that slew.
clk_cfg's pin drives 264 fF (0.61 ns) and clk_mem's 140 fF (0.35 ns). The trees were matched at the
clock tree stage on placement parasitics, where clk_core's pin wire weighs less. The earliest sinks
were two lockup latches and five registers on clock-gated branches of one or two sinks, up to 0.6 ns
before the latest leaf.

Fix: the clock ECO stage (flow/clock_eco.tcl, commit 2decac1) runs on the routed database before the
ECO loop. It puts an sg13g2_buf_16 at the core edge beside each clock pin and lets it drive the old
wire, gives each sink more than 0.5 ns ahead of its clock's latest an sg13g2_buf_2 on its clock pin,
and resizes the root delay cells of clk_cfg and clk_mem among buf_4 and the three delay cells so that
their means come closest to clk_core's. It judges the edits on a prediction: the extraction of the
routed database plus the change that global-route parasitics read for them. The ECO loop that follows
repairs the timing that the new arrivals move. The fix belongs in the clock tree stage, where the
trees would be matched with the pin buffers in place; there it would run the whole pass again from
the trees.

K1, the stage on the routed database of P10 (a clean checkout at 2decac1, equal to P9 through
detailed routing), on 12 threads: 3 pin buffers, 6 sink delays (2 lockup latches, 4 registers on
gated branches), clk_cfg_delay1 and 2 from buf_4 to dlygate4sd2_1, clk_mem_delay0 from dlygate4sd3_1
to dlygate4sd2_1; 12 cells changed, 22 nets rerouted, no antenna round. Figures at the slow corner,
register arrivals in ns:

.. list-table:: Clock figures before and after the clock ECO (slow corner)
   :header-rows: 1

   * - figure
     - R4, extracted
     - K1, predicted
     - K1, own check on its extraction
   * - clk_core min / mean / max
     - 2.415 / 2.703 / 3.019
     - 1.774 / 1.959 / 2.283
     - 1.924 / 2.113 / 2.439
   * - clk_cfg mean
     - 2.442
     - 1.983
     - 2.256
   * - clk_mem mean
     - 2.498
     - 1.828
     - 1.980
   * - clk_core skew
     - 0.604
     - 0.509
     - 0.515
   * - clk_core / clk_cfg means apart
     - 0.261
     - 0.024
     - 0.143
   * - three means apart (shift)
     - 0.261
     - 0.154
     - 0.276
   * - skew over all trees (shift)
     - not read
     - not read
     - 0.552

The fast corner reads clk_core 0.867 to 1.170 ns and the three means 0.151 ns apart on K1. The
prediction was 0.15 to 0.27 ns early on every mean: global-route parasitics overstate the pin wires
that the buffers took off (clk_core read 2.909 ns on them against 2.703 ns extracted, clk_cfg 2.807
against 2.442 ns), so the change they read is larger than the extraction's. The means of the three
trees end 0.276 ns apart in shift mode, inside the 0.3 ns limit by 24 ps, where the prediction gave
0.154 ns. After K1 the flow's extraction reads setup -0.116 ns at the slow corner and hold -0.022 ns
at the fast corner (R4: -0.117 and -0.002 ns); the ECO loop starts from there.

The final pass P10
------------------

P10 is the pass that is released. A clean checkout of commit c3788a6, whose flow is that of 2decac1
with the clock ECO stage (RTL of 8c64ac2), ran ``make signoff THREADS=12 SIGNOFF_ARGS=--record``
with an empty build/ from 14:21 on 21 December. The flow reached its final extraction at 19:30,
5 h 9 min later, and its sign-off run ended at 21:02 with SIGNOFF PASS (signoff.rst):

.. list-table:: Stages of P10 (12 threads, end times on 21 December)
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis to power grid
     - 14:23
     - 77,845 logic cells, 78,267 cells, 1,139,212 um2
   * - placement (P9's figures)
     - 14:45
     - clk_core +0.301 ns with ideal clocks, 1,765,413 um2
   * - clock trees (C10's)
     - 14:56
     - clk_core insertion 2.412 to 2.846 ns, setup +0.146 ns, hold +0.030 ns
   * - global routing with repair (G5's)
     - 16:26
     - no overflow, clk_core -0.077 ns, hold -0.035 ns, 1,918,828 um2
   * - detailed routing (R4's)
     - 17:47
     - no router violation; flow extraction setup -0.117 ns (slow), hold -0.002 ns (fast)
   * - clock ECO (K1's)
     - 18:15
     - 12 cells changed, 22 nets rerouted; setup -0.116 ns, hold -0.022 ns
   * - ECO loop, round 1 (E6)
     - 18:47
     - 20 cells changed (10 hold buffers, 2 clock driver clones), 47 nets rerouted, no antenna
       round; setup +0.001 ns, hold +0.011 ns, no electrical miss
   * - ECO loop, round 2 (E7)
     - 19:21
     - no change; the loop stops on no gain and keeps round 1
   * - final stage and extraction (F4)
     - 19:30
     - 1,007,963 fill cells, GDS; slow +0.001 / +0.086 ns, typical +2.232 / +0.031 ns, fast
       +2.934 / +0.011 ns (setup / hold)

Every stage through detailed routing gave the figures of P9, and the clock ECO gave K1's edits and
figures, so the pass repeats from an empty build/ at 12 threads. The sign-off run of F4 is in
signoff.rst and its worst paths in p10_paths.rst.

The own checks pass on the final database of F4. The clock figures at the slow corner: clk_core
1.924 to 2.441 ns (skew 0.517 ns), the clk_core and clk_cfg means 0.096 ns apart, and in shift mode
0.553 ns of skew over the three trees with their means 0.229 ns apart, against 0.6, 3.0 and 0.3 ns.
K1's own check read the means 0.276 ns apart in shift mode; after the ECO loop, whose round E6 also
clones the clk_cfg root driver, clk_cfg's mean reads 2.209 ns against K1's 2.256 ns (not traced
further). Hold buffers: 361, 5,895.1 um2,
0.31% of the standard-cell area (hold_report.rst). Every class of the closure is closed on F4.

Pictures of P10
---------------

.. image:: p10_layout.png

The final layout of F4, drawn by the final stage (flow/layout_image.py).

.. image:: p10_units.png

Cell placement of F4 alone, drawn by ``make pictures`` (``scripts/unit_picture.py``) from the final
DEF, in the colours of the P9 picture below: the units lie as in P9, since P10 repeats P9 through
detailed routing and the later stages add only their few cells.

.. image:: p10_congestion.png

Global-routing congestion of P10 (``make pictures`` on 2 threads: the grt database of P10 routed
again with the flow's layers and adjustments, the router's heat map of all layers drawn by
``scripts/congestion_map.py``; gcells over the macros left out and drawn grey). Of the 112,286 gcells
outside the macros, 21.2% lie under 50%, 31.6% at 50 to 70%, 22.9% at 70 to 80%, 15.1% at 80 to 90%,
7.5% at 90 to 100% and 1.8% at 100% or more of the map's scale; the picture is equal byte for
byte to that of P9's G5 below. The router itself
counted no overflow in P10's global routing. The most crowded gcells lie in the combiners' area
north-east of centre and in the vertical channel west of the second bank column.

Pictures of P9
--------------

.. image:: p9_units.png

Cell placement of G5 alone, drawn by ``scripts/unit_picture.py`` from the DEF of the global-routing
stage (the ECO rounds move only their new and resized cells): the registers of each unit in their
own colour, logic grey, macros as outlines. The west interface (blue) and the time deinterleaver's
memory side (cyan) sit beside the two buffers in the north-west; the combiners (red) fill the
north-centre of the spine with the bank ports (green) along both bank edges and in a ring between
the combiners; the format and table units (olive, pink) lie south of them; and the east aligner
(brown) holds the east end, so data runs west to east along the spine.

.. image:: p9_congestion.png

Global-routing congestion of G5 (``make pictures``: the grt database routed again with the flow's
layers and adjustments, and the router's heat map of all layers drawn by
``scripts/congestion_map.py``; gcells over the macros are left out and drawn grey). Of the 112,286
gcells outside the macros, 21.2% lie under 50%, 31.6% at 50 to 70%, 22.9% at 70 to 80%, 15.1% at 80
to 90%, 7.5% at 90 to 100% and 1.8% at 100% or more of the map's scale. The router itself counted
no overflow in G5. The most crowded gcells lie in the combiners' area north-east of centre, and in
the vertical channel west of the second bank column, which carries the buffers' and bank 0's nets.

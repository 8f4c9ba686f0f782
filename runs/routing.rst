First pass to GDS
=================

The first full pass took the full-size netlist (RTL of commit c491d81) from placement through the
clock trees, global and detailed routing, an ECO round and the final database to GDS, and then
through the whole sign-off run. It started from the placement of P4, which the flow rebuilt to the
same figures, and ran on 8 threads:

::

   make grt THREADS=8       (clock trees 14 minutes, global routing 30 minutes)
   make route THREADS=8     (detailed routing with antenna rounds, 90 minutes)
   make signoff THREADS=8 SIGNOFF_ARGS=--record

Slack figures below are at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with 5%
derates, 0.33 ns setup and 0.05 ns hold uncertainty and the functional constraints as the flow reads
them, with scan_en and scan_mode left free so that the scan paths get hold repair.

Clock trees, run C6
-------------------

The stage of C5 ran again with repair at the slow and fast corners together, and with the scan
controls timed from the clk_core register mean inside the constraint reader instead of a
workaround in the stage. Its clock figures equal C5's at the slow corner (clk_core insertion 2.137,
2.455 and 2.715 ns, skew 0.578 ns, clk_cfg and clk_mem means 0.056 and 0.057 ns from clk_core's).
Hold repair found 416 endpoints and inserted 349 buffers, against 126 at the slow corner alone:

::

   [INFO RSZ-0046] Found 416 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 349 hold buffers.

The hold buffer report on this database binds every one of them at the fast corner, and gives their
area as 5,699 um2 (0.34% of the cell area): 2,564 um2 at SRAM inputs, 2,286 um2 on scan links within
one tree, 768 um2 at port inputs, 49 um2 between clk_core and clk_cfg and 33 um2 elsewhere.

Global routing, run G1
----------------------

Global routing took Metal2 to Metal5 with 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5
held back for the detailed router, and clock nets on Metal3 to Metal5. It needed 16 extra
iterations and then had no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          500853        221464           44.22%             0 /  0 /  0
   Metal3          908622        386511           42.54%             0 /  0 /  0
   Metal4         1228402        273818           22.29%             0 /  0 /  0
   Metal5         1556456        334137           21.47%             0 /  0 /  0

Repair on the global-route parasitics resized 10 cells for setup and inserted 127 hold buffers, and
five antenna rounds with diodes left no antenna violation. Setup was +0.064, +3.551 and +0.102 ns on
clk_core, clk_cfg and clk_mem at the slow corner.

Detailed routing, runs R1 and R2
--------------------------------

R1 placed the fill cells before detailed routing. The router reached no violation after five
iterations in 41 minutes and left 32 antenna violations, and the stage then removed the fill to make
room for diodes. That took over 20 minutes without ending: the stack showed
``drt::DesignCallBack::inDbITermPostDisconnect`` under ``dpl::Opendp::removeFillers``, because once
the router has run in a session it follows every instance. R1 was stopped and nothing was saved.

R2 removes the fill before the router starts and places it again in the final stage. It repeated R1
(29,245 violations after the first iteration, none after the fifth), then inserted 50 diodes and
routed again, and after a second round of 11 diodes had no antenna violation:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 8863995 um.
   Total number of vias = 805399.

ECO round and final database, run F1
-------------------------------------

The extraction stage reads the routed database with the platform's nominal extraction rules scaled
to 1.11 times at the slow corner and 0.89 times at the fast corner. Its first version read the
nominal figures at both corners and gave -0.497 ns, which the scaled extraction turned into:

::

   slow setup_wns_ns -1.236 hold_wns_ns -0.016
   fast setup_wns_ns 2.803 hold_wns_ns -0.078

The worst path runs from a combiner entry to a bank command register through a sg13g2_nor4_1 that
drives 77 fF with a 2.0 ns slew, and a sg13g2_buf_1 that drives 192 fF. Global routing had
estimated both nets shorter, so repair after global routing left them alone. The ECO stage locked
every routed cell, repaired setup and then hold on the extracted parasitics, and rerouted the nets of
the changed cells:

::

   [INFO RSZ-0051] Resized 69 instances: 69 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 33 hold buffers.
   changed_cells 142 rerouted_nets 318
   [INFO DRT-0199]   Number of violations = 0.

Setup repair spent about 1,100 of its 1,207 passes on the enable of the clock gate of format 3
(formats.profile[3].store_gate.gate/GATE, -0.167 ns), which no resizing improved, and ended at
+0.009 ns. The final stage placed the fill cells (sg13g2_fill_2 and sg13g2_fill_1, no decoupling
cells), wrote the database, netlist, DEF and picture, and merged the kit's layouts into the GDS. The
rerouted nets cost some of what the round gained, so the final database has small misses in the
flow's own extraction:

::

   slow setup_wns_ns -0.089 hold_wns_ns 0.073
   fast setup_wns_ns 2.802 hold_wns_ns -0.008

The setup miss is a combiner entry to another combiner entry (-0.089 ns) and the clk_cfg to clk_core
bridge read data (-0.081 ns). The hold miss is a bank mask input, A_BM[11] of bank 6, at the fast
corner (-0.008 ns). A second ECO round was not run.

Second pass, runs P5 to F2
==========================

The sign-off run of F1 (signoff.rst) left four kinds of miss that the flow caused: seven scan chains
ending on registers without a reset, 130 slew, capacitance and fanout misses on the routed database
that no repair saw, six antenna violations on the ECO round's new nets, and functional setup at the
slow corner. The flow of commit 70a266d changes four things and ran again from placement on 8
threads (`make layout THREADS=8`, 16:21 to 19:56, with a CI run sharing the machine during the ECO
round):

- Scan stitching ends each chain on a register whose reset pin is not tied off, as well as clear of
  a synchronizer's first stage. The chains still hold 1,468 to 1,471 flops with three lockup latches
  each, and each now ends on a reset register (for example deinterleaver_core.prefetch_read[3] and
  banks[0].port.command_enable).
- repair_design after global routing and in the ECO round aims 30% under each pin's slew and
  capacitance limit (`-slew_margin 30 -cap_margin 30`), and runs a second time after setup repair,
  whose buffer removal had left fanouts of up to 15.
- The ECO round always runs, with repair_design before and after its setup repair, a setup target of
  +0.1 ns (F1's flow extraction read 0.062 ns better than sign-off), and up to three antenna rounds
  after its reroute.
- Fill goes in only at the final stage; global routing no longer places it.

Placement, clock trees and global routing, runs P5, C7 and G2
-------------------------------------------------------------

Placement (P5) gave 106,461 cells, 1,542,928 um2 of standard cells, 58.08% utilization and
+0.018 ns on clk_core. The clock trees (C7) came out as in C6: clk_core insertion 2.137 to 2.715 ns
(skew 0.578 ns), clk_cfg and clk_mem means 0.056 and 0.057 ns from clk_core's, 348 hold buffers.
Global routing (G2) again had no overflow, with the same layer usage as G1 to within 0.1%. Its
repair inserted 184 buffers and resized 8 cells for capacitance, resized 14 cells for setup and
inserted 172 hold buffers; slack was +0.051, +3.408 and +0.110 ns on clk_core, clk_cfg and clk_mem.
The flow's electrical report after global routing listed 20 misses, all fanout.

Detailed routing and ECO round, runs R3 and F2
----------------------------------------------

R3 routed without violations after 30,045 at the first iteration, then put in 58 and 1 antenna
diodes in two rounds, ending with none; it took 91 minutes. The scaled extraction of R3 read
-1.443 ns setup and -0.133 ns hold at the slow corner, -0.094 ns hold at the fast corner, and 91
electrical misses. The worst setup path again runs through a small gate driving a long net
(sg13g2_nand4_1, 112 fF at 2.01 ns), and the worst hold is at bank 2's A_DIN[22], where a buffer
that repair_design added for the wire's length speeds the data past the SRAM's 1 ns hold time.

The ECO round on the extracted parasitics inserted 188 buffers and resized 38 cells for slew,
capacitance and fanout, resized 77 cells for setup (ending at +0.111 ns as the round saw it) and
inserted 79 hold buffers (ending at +0.011 ns). It rerouted 816 nets, then repaired antennas in two
rounds (70 diodes, then 1) and ended with no router violation and no antenna violation:

::

   before setup_wns_ns -1.443 hold_wns_ns -0.133
   changed_cells 380 rerouted_nets 816 antenna_rounds 2

The final stage placed 1,076,034 fill cells and wrote the GDS. The flow's extraction of the final
database reads:

::

   slow setup_wns_ns -0.757 hold_wns_ns 0.099
   fast setup_wns_ns 2.821 hold_wns_ns 0.005

with 12 electrical misses left at the slow corner (4 slews at SRAM inputs up to 0.64 ns against
0.595 ns, 5 fanouts up to 13 and 3 loads up to 0.32 pF against 0.30 pF), against 130 after F1's
round. Setup got worse than the round's own figure because its repair_design built buffer trees on
new nets that had no parasitics yet (EST-0027: wire load models instead): the worst path starts at
sequencer.beat_row[10], whose Q drives 188 fF, and passes four sg13g2_buf_1 from that repair
(fanout59754, load_slew59733 and two from placement) each driving 90 to 120 fF, 3.2 ns in all.
Those buffers want global-route parasitics for their new nets before they are sized, and a second
round after extraction; neither was run in this pass.

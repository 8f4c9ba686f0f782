Passes of the two-table derivative
==================================

The derivative dint_two_tables is built with ``make LEVEL=dint_two_tables`` into
build/dint_two_tables from the copy of rtl/ with ECO 1's patch and GROUP_TABLES = 2 (doc/plan.rst,
Derivative with two group tables). Its flow is release 1.1's, with the level's own settings in
flow/dint_two_tables_setup.tcl and flow/dint_two_tables_clock_eco.tcl. D1 and D2 ran on 8 threads in
the working build, D3 is the release run on 12 threads in a clean clone. Slack is at the slow corner
with 5% derates and 0.33 ns setup uncertainty, from placement parasitics with ideal clocks at
placement and from the built trees after the clock tree stage.

.. list-table::
   :header-rows: 1

   * - pass
     - commit
     - stage
     - clk_core / clk_cfg / clk_mem setup (ns)
     - hold (ns)
     - result
   * - D1
     - 10a369e
     - placement
     - +0.302 / +3.101 / +0.017
     - -0.326 (ideal clocks)
     - clk_mem held only by luck, see below
   * - D2
     - bfe5948
     - placement
     - +0.302 / +3.101 / +0.314
     - -0.326 (ideal clocks)
     - 544 SRAM output registers at their pins, 29 more than D1
   * - D2
     - bfe5948
     - clock trees
     - +0.308 / +3.034 / +0.125
     - +0.030
     - skew 0.465 ns, insertion 2.269 ns, clk_cfg and clk_mem means within 0.070 ns of clk_core's
   * - D2
     - bfe5948
     - global routing
     - not reached
     - not reached
     - 65 overflows after 100 congestion iterations (GRT-0116), the stage stopped
   * - D3
     - 26b138e
     - placement
     - +0.703 / +3.137 / +0.447
     - -0.361 (ideal clocks)
     - release run, 90 um bands
   * - D3
     - 26b138e
     - clock trees
     - +0.388 / +3.121 / +0.243
     - +0.031
     - skew 0.418 ns, insertion 2.219 ns, means within 0.067 ns
   * - D3
     - 26b138e
     - global routing
     - +0.038 / +2.754 / +0.226
     - -0.006
     - no overflow after 15 congestion iterations, as release 1.1's
   * - D3
     - 26b138e
     - detailed routing, extracted
     - +0.184 (all clocks)
     - -0.037 (fast)
     - 0 router violations, 0 antenna violations
   * - D3
     - 26b138e
     - clock ECO, ECO round 1, final
     - +0.172 (all clocks)
     - +0.017 (fast)
     - clock ECO missed its mean spread (0.346 ns predicted), see below; ECO round 1 clean

First placement (D1)
--------------------

The first synthesis gave 86,617 cells and 1,271,454 um2 (size.rst), and the floorplan stage made a
die of 3,931.20 by 2,630.88 um with 257.28 um channels and a 1,354.80 um spine. Placement met
clk_core by +0.302 ns but left clk_mem at +0.017 ns on the write-combining buffer's read port:

::

   1    0.048    0.179    6.995    6.995 ^ combine_buffer.macro/B_DOUT[2] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   1    0.052    0.062    0.186    7.181 ^ wire74318/X (sg13g2_buf_8)
   1    0.061    0.045    0.136    7.316 ^ wire74317/X (sg13g2_buf_16)
                 0.045    0.006    7.322 ^ deinterleaver_memory.capture_data[2]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                                   0.017   slack (MET)

The buffer's pin edge faces the prefetch buffer across a 60 um band, so the SRAM pin step left its
registers to the placer and moved them to the band's end only where that was nearer. The placer had
pulled capture_data[2] and [3] east, so they went to the band's end at x = 824.64 um, 680 um from
their pins at x = 146.5 and 164.2 um, behind two repeaters. In release 1.1's placement the same
registers happened to stay in the band.

The derivative's setup now names the buffer master in macro_band_register_masters, and the pin step
places those registers at their pins inside the band. D2 moved 544 output registers against D1's 515,
and clk_mem rose to +0.314 ns.

Global routing of D2
--------------------

The clock trees of D2 met every own target (clk_core skew 0.465 ns, insertion 2.269 ns at most, the
other means within 0.070 ns), with clk_mem at +0.125 ns and hold at +0.030 ns. Global routing then
ran its 100 congestion iterations and stopped:

::

   Metal3          948358        456598           48.15%             3 /  0 / 18
   Metal4         1284608        323869           25.21%             1 /  1 / 10
   Metal5         1619586        444743           27.46%             4 /  0 / 37
   Total          4375223       1472911           33.66%             8 /  1 / 65
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lies between x = 350 and 800 um and y = 1,900 and 2,016 um, that is in the band between
bank 0 and the write-combining buffer and at its east mouth beside the north channel. The nets there
are bank 0's read data and the aligner's inputs, which leave the band eastward, and the nets from the
buffers to tdi_mem at the channel mouth. Release 1.1's first global route passed the same place after
15 extra iterations, so the band was already near its capacity, and the derivative's 10% more cells
took it over.

The derivative's core is 30 um taller than release 1.1's. Both bands around the write-combining buffer
are now 90 um (buffer_band in flow/dint_two_tables_setup.tcl), which adds 50% of horizontal tracks in
the band and at its mouth and takes 30 um of the spine. D3 is the first pass with that floorplan.

Release run (D3)
----------------

A clean clone at commit 26b138e in an empty build/ ran ``make signoff-two-tables
SIGNOFF_ARGS=--record`` on 12 threads from 14:29. The flow reached its final extraction at about
16:55 (+0.172 ns setup at the slow corner and +0.017 ns hold at the fast corner in the flow's
extraction). While the flow ran, the clone was brought to commit db17532 at 15:53 and to 9619c6e at
16:04, and ``make LEVEL=dint_two_tables source`` was run once in it. The commits between 26b138e and
9619c6e change only the testbench, design.json's bench runs, the extra benches in the sign-off
configurations and documents, so that the sign-off run judged the final bench; no file that a flow
stage reads changed.

Global routing needed 15 congestion iterations and ended without overflow, so the 90 um bands
removed D2's overflows. The clock ECO stage on the routed database missed its own target:

::

   options clk_mem_delay082636 sg13g2_buf_4 sg13g2_buf_8 -0.15043876292729846 sg13g2_buf_16 -0.2024513669565866
   resize clk_mem_delay082636 sg13g2_buf_4 to sg13g2_buf_8
   clk_mem gap -0.120 ns to clk_core, 0.271 ns left by the chosen delays
   predicted pair clk_core/clk_cfg 0.039 all three 0.346
   targets missed: mean spread 0.346

clk_mem's root delay chain has a single cell in D3, which is also the chain's last cell, and the
derivative's setting allowed that cell only buf_8 and buf_16. The trim could therefore only take
delay away, and clk_mem's register mean ended 0.323 ns before clk_core's. The own clock figure check
on the final database fails on it in shift mode, where one clock drives all three trees:

::

   fail clock_figures skew 0.676 ns on shift slow clk_scan, pair 0.323 ns on shift slow
   clk_core/clk_cfg/clk_mem; worst skew 0.676 ns (shift slow clk_scan), insertion 2.460 ns (func
   slow clk_core), pair 0.323 ns (shift slow clk_core/clk_cfg/clk_mem) against 0.6, 3.0 and 0.3 ns

The functional clk_core to clk_cfg spread is 0.036 ns at the slow corner and every functional skew
and insertion figure passes. flow/dint_two_tables_clock_eco.tcl now keeps buf_4, the size the clock
tree stage inserts, among the options, which would have left the cell as it was and the gap at
0.120 ns. The pass with that setting (D4) has not run.

The scan flush (8 chains, 13,202 flops), the four-state reset check (0 of 22 control outputs
unknown) and the hold report (389 buffers, 6,352.4 um2, 0.30% of cell area, all bound at the fast
corner) pass on D3. The sign-off run is recorded in signoff.rst, Release run of 2.0 (D3).

D4: D3's RTL with the corrected clock ECO option
------------------------------------------------

D4 is the derivative built again from rtl/ at commit e6878e6, which holds ECO 1's change in rtl/
itself, so that its copy needs only the level's patch and is the RTL of D3. It ran in main's build
folder from 03:31 on 6 threads with ``make LEVEL=dint_two_tables ... layout``, to check the clock
ECO setting and the LVS short on a second pass before the repaired RTL was laid out. Placement read
the same figures as D3 (+0.703 / +3.137 / +0.447 ns), and the final extraction the same setup and
hold (+0.172 ns slow, +0.017 ns fast), so the flow repeats D3 at 6 threads up to the clock ECO.

With buf_4 among the options, the clock ECO now meets its targets:

::

   options clk_mem_delay082636 sg13g2_buf_4 sg13g2_buf_4 0.0 sg13g2_buf_8 -0.15043876292729846 sg13g2_buf_16 -0.2024513669565866
   clk_mem gap -0.120 ns to clk_core, 0.120 ns left by the chosen delays
   predicted pair clk_core/clk_cfg 0.032 all three 0.120
   targets met

and the own clock figure check on D4's final database passes in both modes:

::

   pass clock_figures worst skew 0.520 ns (shift slow clk_scan), insertion 2.461 ns (func slow
   clk_core), pair 0.144 ns (shift fast clk_core/clk_cfg/clk_mem) against 0.6, 3.0 and 0.3 ns

``signoff run signoff/dint_two_tables.toml --only lvs`` on D4's GDS reports the same short as on D3,
between _023322_ (_084281_/Y, sg13g2_inv_1) and _023323_ (_084282_/Y, sg13g2_nand2_1), so the short
is a property of the flow's result and not of one run. The two cells stand at x = 507.84 and
505.44 um in the row at y = 797.58 um with a fill_1 between them. A trace of a 25 um square of the
GDS around them, with the drawn Metal1 to Metal4, their vias, contacts, diffusion less gate poly and
gate poly merged in KLayout, keeps the two outputs on separate nets, and the router reports no
violation. Magic, reading a flat copy of the same square with one label added on each output's
Metal1 pin, reports the two labels shorted. The short goes away when the Metal1 pin shape (layer
8/2) of _084282_/Y is left out of the copy, or when the label is moved from that pin shape to the
output's drawn Metal1 below it. The cause is not found.

D5: the repaired RTL
--------------------

D5 is the derivative laid out from the repaired RTL at commit 66fe044 (runs.rst, F18 and D5). Its
sign-off run (signoff.rst, D5) passes LVS: the cells and nets of D3's short do not meet in its
placement, which differs from D3's and D4's. The short's cause therefore stays unfound, and the
pending row that held it is removed, as the sign-off command asks when nothing fails under a row.

D5's own clock figure check fails again in shift mode, at 0.717 ns against 0.6. The corrected
option of D4 (buf_4 kept among the root delay sizes) did not suffice: clk_mem's register mean was
0.263 ns before clk_core's after routing, and buf_4, the size in place, is the slowest that the
option list allows, so the clock ECO left the gap and clk_mem's earliest registers (1.660 ns)
against clk_core's latest (2.377 ns) set the skew.

D6: the mended clock ECO
------------------------

D6 is D5 run again from the clock ECO stage with the rule of commit 689b624 (runs.rst, F20 and D6).
The stage buffered the A_CLK pins of banks 0 and 4 and of the combine buffer, which hung on trunk
nets 720 to 974 um from their drivers, and added three sg13g2_buf_4 ahead of clk_mem's root delay
chain and one ahead of clk_cfg's, each judged on the prediction read again. Its sign-off run reads
SIGNOFF PASS with LVS clean, and the own clock figure check passes in shift mode at 0.532 ns against
0.6 (signoff.rst, D6). clk_mem's register mean ended 0.150 ns after clk_core's, where the prediction
gave 0.106 ns, so the added cells overshoot by about 0.05 ns.


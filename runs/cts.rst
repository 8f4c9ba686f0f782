Clock trees C1 to C5
====================

`make cts` builds the clk_core, clk_cfg and clk_mem trees on the placed database, reads the
functional SDC again so that the port budgets count from the built trees, repairs setup and then hold
at the slow corner and legalizes the placement. Runs C1 to C5 started from the placed database of P4
(RTL of commit b225142) and ran successive versions of the stage script. C5 ran the version of
commit 0ac9a65, and a second run of it gave the same figures:

::

   make cts OUT=build/cts_trial THREADS=8     (about 6 minutes)

All figures are at the slow corner (1.08 V, 125 C) with parasitics estimated from placement, 5%
derates and 0.33 ns setup uncertainty. Insertion delay is the clock arrival at each register clock
pin, midway between early and late, as the port budgets count it. Skew is the largest minus the
smallest arrival over all registers of a clock, which is stricter than the skew between launching and
capturing registers. The SRAM clock pins are listed apart, with their lead on the register mean of
their clock.

C1: the builder's own balancing
-------------------------------

C1 gave the builder the kit's fanout limit (clusters of 8 sinks within 100 um) and the buffer
spacing of 100 um that the clock settings then held. It put the SRAM clock pins and the five clock gates on a macro tree of
their own and gave the upper levels of the register tree a buffer every 100 um:

::

   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0099]  Sinks 7287
   [INFO CTS-0102]  Path depth 20 - 21

clk_core reached 3.59 ns on average and 3.74 ns at most, over the 3.0 ns limit, while clk_cfg
(1.59 ns) and clk_mem (1.91 ns) came 2.0 and 1.7 ns earlier, because the builder balances each clock
alone. The SRAM clock pins arrived between 0.25 ns before and 0.40 ns after the register mean, and
the bank read path failed:

::

   Startpoint: banks[5].port.sram.macro
   Endpoint: banks[5].port.read_data[9]$_DFF_P_
      4.194    4.194   clock network delay (propagated)    (launch, SRAM clock pin)
      3.434   15.198   clock network delay (propagated)    (capture register)
     -0.214   slack (VIOLATED)

The hold figure of -2.30 ns on clk_core came from scan_en, which the flow times from the clock edge
at 0 ns, against a register clocked 3.9 ns later. It is a property of the flow constraints only,
because sign-off holds scan_en by case analysis.

C2 to C4: spacing, SRAM taps and matched roots
----------------------------------------------

C2 changed four things. The buffer spacing became 200 um. The SRAM clock pins were taken off their
nets before the tree and joined afterwards to a nearby tree net whose arrival lay closest to the
register mean less 0.3 ns. Delay cells (sg13g2_dlygate4sd3_1, then sg13g2_buf_4) were placed at the
clk_cfg and clk_mem roots until their register mean came within 0.1 ns of clk_core's. The scan
controls were timed from the clk_core register mean, like the other inputs. clk_core came down to
2.99 ns on average with 14 to 15 stages, but its latest registers still took 3.20 ns. Two clk_cfg
delay cells with three buffers, and two clk_mem delay cells with two buffers, matched those clocks to
within 0.03 ns. Six of the twelve SRAM clock pins found no early net within 250 um and joined leaf
nets, up to 0.17 ns after the mean, so bank 4's read path missed by 0.091 ns.

The upper levels were then single buffers driving short wires (about 0.14 ns each at 200 um), so C3
spaced them 600 um apart. clk_core fell to 2.54 ns on average, but the builder left branch points
unbuffered, and 18 buffers drove 16 or 32 sinks against the limit of 8. C3 also let the SRAM pins
climb the tree without a distance limit. Their taps joined second-level nets several hundred um away, and
the tap wires (0.56 pF on one net) slowed the registers below them, so the skew reached 0.94 ns.
Its latest registers lay at the west and east ends of the spine and under those nets.

C4 used a spacing of 300 um and a tap reach of 250 um. The trees met every limit (insertion 2.68 ns at
most, skew 0.53 ns, no fanout violation), but bank 5's nearest buffer was a trunk buffer that passes
it, which clocked it 1.66 ns early, and five other banks again joined leaf nets and were late.
A run at 200 um with the same script confirmed the C2 tree (3.20 ns at most).

C5: taps from the nearest leaf
------------------------------

C5 starts each SRAM tap from the nearest leaf buffer, which drives registers, and climbs from there
within 400 um. All three trees meet the insertion, skew and matching limits, and every clock meets
setup after 19 resized cells. Hold repair at the slow corner inserted 126 buffers at 166 endpoints,
most of them SRAM data and mask inputs (bank 2 and the prefetch buffer first) and a few west port
registers.

.. list-table:: Clock figures at the slow corner
   :header-rows: 1

   * - run
     - clk_core insertion min / mean / max (ns)
     - clk_core skew (ns)
     - clk_cfg, clk_mem mean against clk_core (ns)
     - SRAM lead on the mean (ns)
     - setup WNS clk_core / clk_cfg / clk_mem (ns)
     - hold WNS clk_core / clk_cfg / clk_mem (ns)
   * - C1
     - 3.363 / 3.591 / 3.735
     - 0.372
     - -2.000, -1.681
     - -0.40 to +0.25
     - -0.214 / +0.470 / +0.008
     - -2.298 / -0.129 / -0.299 (no hold repair)
   * - C2
     - 2.687 / 2.993 / 3.199
     - 0.513
     - +0.009, +0.026
     - -0.17 to +0.32
     - -0.091 / +2.445 / +0.318
     - -0.393 / +0.476 / -0.276 (no hold repair)
   * - C3
     - 2.138 / 2.536 / 3.080
     - 0.942
     - -0.077, -0.036
     - +0.33 to +0.87
     - +0.011 / +2.428 / +0.402
     - +0.030 / +0.377 / +0.031
   * - C4
     - 2.146 / 2.457 / 2.680
     - 0.533
     - -0.058, -0.061
     - -0.22 to +1.66
     - -0.095 / +2.449 / +0.355
     - +0.031 / +0.480 / +0.064
   * - C5
     - 2.137 / 2.455 / 2.715
     - 0.578
     - -0.056, -0.057
     - -0.13 to +0.31
     - +0.019 / +2.449 / +0.406
     - +0.031 / +0.480 / +0.051

In C5, clk_cfg takes 2.345 to 2.459 ns (skew 0.114 ns) and clk_mem 2.329 to 2.512 ns (skew
0.183 ns). The trees hold 1,981 buffers on clk_core, 46 on clk_cfg and 171 on clk_mem, all
sg13g2_buf_16 apart from the root delay cells, plus 340 dummy loads that the builder adds for
balancing. The block has 109,119 cells and 1,653,706 um2 of cell area (59.20% utilization), against
106,457 cells and 1,542,848 um2 after P4.

Open points
-----------

The SRAM taps reach the planned lead of 0.3 ns at banks 1 and 2, at the prefetch buffer's clk_core
pin and at the write-combining buffer's clk_mem pin. The other two buffer pins lead by about 0.1 ns
and bank 6 by 0.03 ns. Banks 0, 3, 4, 5 and 7 are clocked 0.05 to 0.13 ns after their register mean,
because the buffer above their leaf lies beyond the 400 um reach or has no room under the fanout
limit, so they joined a leaf net. The bank read paths meet setup all the same, but with less margin
than planned, and those banks' input hold gets no help from the tree. A buffer of their own, driven
from the level above the leaf, would give them the lead.

The clk_core skew of 0.578 ns leaves 0.022 ns to the limit.

Not run or not checked: the fast and typical corners, hold in shift mode, clock slew against the
150 ps limit at the typical corner, routing and extraction, and sign-off's own clock checks. Hold
was repaired at the slow corner only, so its 126 buffers say nothing about the fast corner, where
the SRAM input hold is expected to need more. The layout picture of the stage (layout.png in the
build folder) shows the placed cells, not the tree alone. The stage is not part of CI.

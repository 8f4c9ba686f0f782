================================
Zipaquira-DINT integration notes
================================

Zipaquira-DINT is delivered as one hard block, ``dint``, in IHP SG13G2 with a single 1.2 V supply.
It has one instance on the chip, between the soft demapper on its west edge and the layered LDPC
decoder on its east edge, with the DRAM controller's AXI4 port on its north edge and the peripheral
bus, resets and scan on its south edge. The behaviour at the ports and registers is specified in the
Zipaquira-DINT interface specification, and the implementation in the Zipaquira-DINT plan.

Every figure below names the run that produced it. F17 is the final stage of P17, the pass of
release 1.1 (flow of commit 2f110ed on the RTL of 47c8e91, 12 threads). The sign-off run of F17 is
the complete run of the sign-off command on that database, with its own extraction, and it reads
SIGNOFF PASS in both modes at all three corners (Zipaquira-DINT releases, section Release 1.1).

The views of F17 are the files that ``make views`` wrote from its final database and from the
flow's final extraction, which scales capacitance by 1.12 at the slow corner and 0.88 at the fast
corner, as the sign-off command does. Their GDS, netlist and parasitics are the final stage's files
unchanged, so the views describe the database that the sign-off run of F17 read. The pin, clock and
port tables below are printed from these views.

Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1, which changes the next state of one register inside the
block (Zipaquira-DINT releases, Release 1.2). Its views are built by ``make eco1-views`` at commit
4a5aed6 into ``build/dint/eco1/views`` from ECO 1's final database X2, in the same way as the views of F17. The
integrator must take these again:

.. list-table:: Views of X2 against the views of F17
   :header-rows: 1
   :widths: 30 70

   * - view
     - change
   * - GDS, netlist, SPEF of the three corners
     - new: 10 cells added and 1 removed beside the TDI_SYNC_DROPS event register, 26 nets
       routed again
   * - Liberty, slow, typical and fast
     - new: no pin or arc is added or removed, and the arcs of 69 pins move by at most 4.8 ps at the
       slow corner, 3.2 ps at the typical and 2.5 ps at the fast (``scan_out[1]``, then the west
       inputs by up to 1.6 ps)
   * - LEF
     - unchanged, byte for byte
   * - SDC of both modes
     - unchanged, byte for byte
   * - clock insertion
     - unchanged: the insertion delay and clk_core to clk_cfg tables below hold for X2 as printed

The port budgets below move by at most 0.004 ns on X2 (the west inputs' setup and ``scan_out``'s
hold). Nothing at the ports, pins, outline, supply or clocks changes, so the floorplan, the power
grid connection and the SoC clock balance of release 1.1 stand. Software sees one change:
TDI_SYNC_DROPS now counts the cells discarded during the time deinterleaver's start handshake
(Zipaquira-DINT interface specification, Synchronisation).

Release 2.0, the two-table derivative
=====================================

Release 2.0 is the derivative ``dint_two_tables``: the repaired RTL's function with two group tables
(Zipaquira-DINT releases, Release 2.0). It has the ports, pin sides, clocks, modes, supply and SRAMs
of release 1.2 on a larger outline. Release 2.0 is a candidate and not yet released. Its layout D6,
laid out by this commit's flow, reads SIGNOFF PASS at the locked limits of dint_two_tables, and the
own checks and the views pass on it. D6 has not been rebuilt from an empty build/: there, ``make
LEVEL=dint_two_tables OUT=build/dint_two_tables SETUP=flow/dint_two_tables_setup.tcl THREADS=6
layout`` ahead of ``make signoff-two-tables`` runs D6's stages, while ``make signoff-two-tables``
alone lays the derivative out on 12 threads, which need not give D6. The figures below come from D6:
its final DEF, the own clock figure check and its sign-off run. Its hand-off views are built by the
same ``make signoff-two-tables`` after the sign-off run, into ``build/dint_two_tables/views``, and
``make check-views`` passes on them with 614 ports. The pin, Liberty and port budget tables of those
views are not printed here.

.. list-table:: Outline of D6
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - die
     - 3,940.80 by 2,634.66 um (10.383 mm2), origin at the lower left corner
   * - core
     - 3,920.64 by 2,611.98 um, from (10.08, 11.34)
   * - channels between banks
     - 260.64 um, with a spine of 1,358.58 um between the strips
   * - time deinterleaver buffers
     - two 685.49 by 219.77 um macros at (108.96, 1,377.08) and (108.96, 1,686.85), 90 um apart and
       90 um below bank 0

.. list-table:: Register clock insertion of D6 in ns (own clock figure check, extracted)
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock
     - slow, min / mean / max
     - fast, min / mean / max
     - registers
   * - clk_core
     - 1.885 / 2.141 / 2.376
     - 0.836 / 0.949 / 1.096
     - 12,130
   * - clk_cfg
     - 1.917 / 2.203 / 2.292
     - 0.842 / 0.950 / 0.983
     - 147
   * - clk_mem
     - 2.008 / 2.291 / 2.417
     - 0.835 / 0.940 / 1.034
     - 1,224

clk_cfg's mean lies 0.062 ns after clk_core's at the slow corner and 0.001 ns after at the fast
corner. clk_mem's is the latest at the slow corner, 0.150 ns after clk_core's, and the three means
lie within 0.010 ns of each other at the fast corner. In shift mode, where one clock drives all
three trees, the scan clock's skew over the three trees' registers is 0.532 ns at the slow corner
(clk_core's earliest at 1.885 ns, clk_mem's latest at 2.417 ns), within the plan's 0.6 ns. This
skew lies inside the block and is timed in its shift-mode sign-off. At the pins, release 2.0 needs
the scan clock balance of release 1.2: the three pins get the tester clock from one source with
matched arrival (section Clocks).

Software loads the tables as follows. Release 1.x answers every access to table 1 with DECERR, so
one driver serves both configurations by reading TAG[1] first.

.. list-table:: Table loading with two tables
   :header-rows: 1
   :widths: 8 92

   * - step
     - action
   * - 1
     - read STATUS and TABLE_TAGS, and take a table whose in-use bit is clear and whose tag no stored
       or arriving frame needs
   * - 2
     - write its TAG with the valid bit low; on SLVERR the table is in use, so repeat later or take
       the other table
   * - 3
     - write its entries; none can be refused once step 2 has been accepted
   * - 4
     - write its TAG with the valid bit high and the new tag, before the first cell of the first
       frame of the new code rate
   * - 5
     - keep the other table as it is while frames of its tag are stored or to come

With the table loaded this way while the frames of the current rate drain, the code-rate change costs
no east-port cycle (rate_change_gap_cycles 0 in the bench run rate_change). The rules for tags that
no table holds and for two tables with one tag are in the section Demapper and software.

Hand-off views
==============

``make views`` builds the views into ``build/dint/views`` from the final database, and
``make check-views`` holds them to each other.

.. list-table:: Views
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``dint.gds``
     - Final layout with the kit's standard-cell and SRAM layouts merged in. It holds no metal fill.
   * - ``dint.lef``
     - Abstract with the signal pins, the VDD and VSS pins on TopMetal1, and obstructions on Metal1 to
       TopMetal1 over the whole outline. Each signal pin gives the gate area (ANTENNAGATEAREA) and
       the diffusion area (ANTENNADIFFAREA) of the cell and SRAM pins that its net joins inside the
       block, summed from the kit's LEFs; the partial metal area of the block's own wire is not given.
   * - ``dint.v``
     - Final netlist without fill cells and without supply ports
   * - ``dint_slow.lib``, ``dint_typical.lib``, ``dint_fast.lib``
     - Timing model of the functional mode, one per corner, each written in a session of its own.
       Clock pins carry the tree delay from the pin, and VDD and VSS are pg pins.
   * - ``dint_slow.spef``, ``dint_typical.spef``, ``dint_fast.spef``
     - The flow's final extraction, one per corner
   * - ``dint_func.sdc``, ``dint_shift.sdc``
     - Constraints of each mode as read against the built trees, with plain delays and reference
       registers and without the project's helper procedures
   * - ``clocks.txt``
     - Clock insertion, port group slack and clk_core to clk_cfg slack per mode and corner

The check compares the pins and directions of the LEF and of each Liberty file with the netlist's
ports, the LEF outline with the die area of the final DEF, and reads each SDC against the netlist,
where a pattern that matches nothing fails. It also fails a LEF pin whose net joins a cell input
inside the block and that gives no gate area, or that a cell drives and that gives no diffusion
area. On the views of F17 it passes with 614 ports: 175 input pins give a gate area and no diffusion
area (no antenna diode sits on an input net), the 432 outputs give their drivers' diffusion area,
and the seven inputs that the block does not read (axi_bresp[0], axi_rresp[0], axi_rlast and bits
1:0 of cfg_araddr and cfg_awaddr) give neither.

The chip's router takes the block's input pins as gates of the given area. The block's own wire
from each pin to its first cell is not in the figures, so the chip should keep an antenna margin on
nets into the block, or put a diode beside each input pin outside the block.

Outline and pins
================

.. list-table:: Outline (final DEF of F17)
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - die
     - 3,885.60 by 2,600.64 um (10.105 mm2), origin at the lower left corner
   * - core
     - 3,865.44 by 2,577.96 um, from (10.08, 11.34) to (3,875.52, 2,589.30)
   * - banks, north strip
     - four 784.48 by 626.70 um macros from y = 1,962.60 um, x from 10.08, 1,036.96, 2,063.84 and
       3,091.04 um
   * - banks, south strip
     - the same four positions from y = 11.34 um, mirrored so that the pins face the spine
   * - channels between banks
     - 242.40, 242.40 and 242.72 um wide, from x = 794.56, 1,821.44 and 2,848.32 um
   * - time deinterleaver buffers
     - two 685.49 by 219.77 um macros at (108.96, 1,403.06) and (108.96, 1,682.83), 60 um apart

Every pin is a 0.20 by 0.72 um rectangle that touches the die edge. The pins by edge below are
printed by ``scripts/pin_table.py`` from ``dint.lef`` of the views. The west and east pins lie on
the spine between the bank strips and the north and south pins in the channels.

.. list-table:: Pins by edge (views of F17)
   :header-rows: 1
   :widths: 10 36 8 16 30

   * - edge
     - ports
     - pins
     - layer
     - position
   * - west
     - ``llr_data``, ``llr_valid``, ``llr_sof``, ``llr_mode``
     - 58
     - Metal3
     - y = 1,264.2 to 1,336.0 um
   * - east
     - ``grp_data``, ``grp_index``, ``grp_first``, ``grp_last``, ``grp_valid``, ``grp_ready``
     - 252
     - Metal3
     - y = 1,152.1 to 1,468.3 um
   * - north
     - ``axi_*``, ``clk_mem``
     - 175
     - Metal2
     - x = 859.7 to 1,026.7 um, the channel between banks 0 and 1
   * - south
     - ``cfg_*``, ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - 124
     - Metal2, and Metal4 for 32 ``cfg_*`` pins
     - x = 805.0 to 1,026.7 um, the channel between banks 4 and 5
   * - south
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``, ``rst_mem_n``
     - 5
     - Metal2
     - x = 1,832.2 (``clk_core``) and 1,941.6 to 1,944.5 um, the centre channel

Signals inside the block use Metal1 to Metal5. Metal1 to Metal4 are blocked over the ten SRAMs, and
Metal5 crosses the banks horizontally with the block's own signals and supply straps. The grid uses
Metal5 and TopMetal1. The LEF therefore obstructs Metal1 to TopMetal1 over the whole outline, and the
chip may route over the block only on TopMetal2, where the block has no shape. Chip signals on
TopMetal2 can cross the block anywhere, as long as the chip's supply straps still reach the
TopMetal1 straps at the pitch assumed below.

Supply
======

The block has one supply pair. Its pins are 51 VDD and 51 VSS straps on TopMetal1, 3.2 um wide,
running north to south from y = 11.12 to 2,589.52 um. The straps of one net repeat every 75.6 um
and the two nets alternate 37.8 um apart, with the first VSS strap at x = 27.38 um and the first VDD
strap at x = 65.18 um (left edges). The nine VSS straps over the three channels reach 0.41 um
further at each end, from y = 10.71 to 2,589.93 um. The grid generator lengthens them to cover the
TopMetal1 enclosure of the stacked vias on the VSS rails at y = 11.34 and 2,589.30 um, the outer
edges of the channels' first and last rows. The final database of F17, its DEF, its GDS and the
abstract give the same ends for every strap, and ``make check-views`` holds each supply strap of
the abstract to the TopMetal1 wiring of the final DEF. The views of F17 (GDS, LEF, netlist, Liberty
and SPEF at the three corners, and the SDC of each mode) were written again from release 1.1's
final database with that check in place. It passes on them, and every file equals release 1.1's
views byte for byte. The abstract of X2 equals that of F17 and passes the same check against X2's
DEF, so the LEF of releases 1.1 and 1.2 stands unchanged. The chip must connect every strap from
its TopMetal2 straps through TopVia2.

.. list-table:: Supply figures (sign-off run of F17)
   :header-rows: 1
   :widths: 20 40 40

   * - rail
     - static IR drop
     - power, typical corner, bench workload
   * - VDD
     - 0.072% (0.86 mV), worst at (1,843.2, 15.1) um, at the south core edge in the channel
       between banks 5 and 6
     - 50.9 mW in total, about 42 mA at 1.2 V: 23.1 mW in the registers, 11.5 mW in the clock
       network, 10.2 mW in the SRAMs, 6.1 mW in the combinational logic and 0.04 mW of leakage
   * - VSS
     - 0.044% (0.52 mV), worst at (805.6, 1,742.9) um, beside the east edge of the combine buffer
     - returns the VDD current

Release 1.0 drew 79.5 mW on the same workload (sign-off run of F4), 33.6 mW of it in the clock
network. The workload bypasses the time deinterleaver, so both of its clock gates stay closed once
the start after reset has ended (Time deinterleaver clock gates, below), and the figure does not
include a running time deinterleaver.

The drop was computed with every TopMetal1 strap held ideal along its length. The drop that the
chip's grid adds up to the straps, and along the straps between its own TopMetal2 crossings, belongs
to the chip's share of the IR-drop budget. The block's limit is 3% per rail, and its drop adds to the
chip's. The power figure is an average over the workload at the typical corner and gives no peak
current.

Three parts of the physical sign-off are left to the chip.

.. list-table:: Left to the chip
   :header-rows: 1
   :widths: 26 74

   * - item
     - reason
   * - metal fill and density
     - The block GDS holds no fill, and its density rules were not run. The density windows straddle
       the block edge, so fill is placed and checked over the whole chip.
   * - the kit's extra DRC rules
     - The sign-off run of F17 ran the kit's main rules with no marker, but not the extra rules,
       which run flat on one thread and had not ended after 75 minutes on the 10 mm2 core. The chip
       must run them on its final GDS.
   * - LVS inside the SRAMs
     - The block's LVS treats the ten SRAMs as black boxes and checks every connection to their
       pins. Their insides are the kit's layouts, which the chip's LVS must compare with the kit's
       CDL netlists.

Clocks
======

.. list-table:: Clock pins (pin capacitance from the slow Liberty view of F17)
   :header-rows: 1
   :widths: 14 14 16 56

   * - pin
     - frequency
     - pin capacitance (slow)
     - relation
   * - ``clk_core``
     - 85 MHz
     - 18.6 fF
     - Main clock, half the 170 MS/s ADC clock
   * - ``clk_cfg``
     - 42.5 MHz
     - 18.6 fF
     - Same source as clk_core, rising edges aligned with every other clk_core rising edge
   * - ``clk_mem``
     - 125 MHz
     - 20.3 fF
     - From the DRAM controller, asynchronous to the other two
   * - all three
     - 25 MHz
     - as above
     - One test clock on all three pins in shift mode

Each clock pin drives one sg13g2_buf_16 at the core edge beside it, which drives the wire to the
root of its tree, so the pin capacitance is that buffer's input and a short wire.

The insertion delay below runs from the clock pin to the register clock pins, with the pin driven by
sg13g2_buf_2 as the constraints assume, and each register's arrival taken midway between its early
and late edge. Its mean is the reference of every port delay in the SDC views, so the SoC clock unit
must deliver the clock to the block's pin earlier by that mean than to the registers of the
neighbouring block. The Liberty views give the tree delay from an ideal edge at the pin, for a
driver of the chip's own. The tables of this section and of Interface budgets are printed by
``scripts/integration_tables.py`` from ``clocks.txt`` of the views.

.. list-table:: Insertion delay in ns, mean (least to greatest) over the register clock pins (views of F17)
   :header-rows: 1
   :widths: 16 28 28 28

   * - pin
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 1.983 (1.770 to 2.222)
     - 1.243 (1.126 to 1.425)
     - 0.903 (0.833 to 1.075)
   * - ``clk_cfg``
     - 2.011 (1.976 to 2.040)
     - 1.266 (1.247 to 1.283)
     - 0.911 (0.897 to 0.923)
   * - ``clk_mem``
     - 2.050 (1.955 to 2.115)
     - 1.205 (1.149 to 1.261)
     - 0.802 (0.764 to 0.872)

The shift mode gives the same figures on each pin, since the same trees are timed. The SRAM clock
pins are reached earlier than the registers at every corner, the ten on clk_core at a mean of
1.763 ns and the two on clk_mem at 1.879 ns at the slow corner. The register means of the three
trees lie within 0.067 ns of each other at the slow corner, 0.061 ns at the typical and 0.109 ns at
the fast corner.

clk_core and clk_cfg are timed as one system without synchronizers, so their pins must be driven from
one source with the common edges aligned. The worst paths between the two clocks, with both pins
driven by sg13g2_buf_2, limit the skew that the two pins can take.

.. list-table:: Worst slack in ns between clk_core and clk_cfg (views of F17)
   :header-rows: 1
   :widths: 28 24 24 24

   * - paths
     - slow
     - typical
     - fast
   * - clk_core to clk_cfg, setup / hold
     - +3.256 / +0.539
     - +4.182 / +0.298
     - +4.614 / +0.176
   * - clk_cfg to clk_core, setup / hold
     - +2.587 / +0.552
     - +6.424 / +0.319
     - +8.185 / +0.174

A clk_cfg edge that arrives later than the clk_core edge takes from the clk_cfg to clk_core setup
slack and the clk_core to clk_cfg hold slack, and an early one takes from the other two. clk_cfg may
therefore lag clk_core at the pins by at most 0.176 ns and lead it by at most 0.174 ns. Both limits
are hold slacks at the fast corner.

clk_mem has no phase relation to the other clocks. Data crosses to clk_core only inside the two time
deinterleaver buffers, whose pointers pass Gray-coded through two-stage synchronizers, and the start
and reset handshake crosses as three levels through synchronizers. The constraints bound every
crossing path to 8.0 ns without clock latency and cut its hold check. The chip needs no balancing
between clk_mem and the other clocks in the functional mode.

In shift mode one 25 MHz tester clock drives all three pins. The three trees are balanced to each
other inside the block, and the chains cross between trees only through lockup latches. The
functional crossings between trees are timed in shift mode as paths of one clock and meet hold at
every corner in the sign-off run of F17. The three pins must therefore get the tester clock from one
source with matched arrival at the block.

Resets and modes
================

Each clock domain has an active-low reset pin: ``rst_core_n``, ``rst_cfg_n`` and ``rst_mem_n``. The
clk_core and clk_cfg resets take effect and end on edges of their clocks, so their clocks must run
while the reset is asserted. Each reset must be held for at least three cycles of its clock. The
resets can be asserted and released in any order and each one alone, and the outcome of each
reset alone is given in the interface specification, section Resets. A port accepts its first
transfer at the third rising edge of its clock after its reset pin rises.

``rst_mem_n`` must always be asserted together with the reset of the DRAM controller's AXI4 port,
because it drops every outstanding AXI4 transaction without completing it. ``rst_cfg_n`` must be
asserted together with a reset of the AXI4-Lite master's port, or only while no access to the block
is outstanding (Demapper and software). ``rst_core_n`` may be asserted alone at any time. After
``rst_core_n`` alone, the AXI4 port completes
a write burst in progress with ``axi_wstrb`` low and takes every outstanding response before it idles.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks and use
   * - functional
     - 0
     - 0
     - clk_core, clk_cfg and clk_mem as above
   * - shift
     - 1
     - 1
     - 25 MHz tester clock on all three clock pins

``scan_mode`` and ``scan_en`` are held static in each mode, and the SDC views time them as constants.
With ``scan_mode`` high the reset synchronizer outputs are held inactive and every clock gate is
open, so no reset pin reaches the registers and functional operation is not defined. Capture is not
a timed mode.

The block has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` with 1,468 to 1,471 flops
each, 11,754 in all (the scan flush check on the final netlist of F17, which shifts a pattern
through every chain). Each chain starts and ends in the clk_core tree and ends on a register
with a reset, so ``scan_out`` is known after reset. It passes through the clk_cfg and clk_mem trees
with a lockup latch (sg13g2_dllrq_1) wherever it changes tree, three per chain.

Interface budgets
=================

Every port delay is taken against the mean register clock arrival of its clock, which the SDC views
express as a reference register. Every input is assumed to be driven by sg13g2_buf_2 and every
output to carry 20 fF, and every minimum delay is 0 ns. The constraints are constraints/dint_func.sdc
and constraints/dint_shift.sdc, and the views hold the same figures resolved against the trees.

.. list-table:: Port budgets and worst slack in ns over the three corners (views of F17)
   :header-rows: 1
   :widths: 20 8 12 16 11 11 11 11

   * - ports
     - pins
     - clock
     - delay, functional
     - functional setup
     - functional hold
     - shift setup
     - shift hold
   * - ``llr_*``, inputs
     - 58
     - clk_core
     - 4.4
     - +1.801
     - +0.074
     - +18.432
     - +0.067
   * - ``grp_ready``, input
     - 1
     - clk_core
     - 5.5
     - +1.955
     - +0.197
     - +19.686
     - +0.189
   * - ``grp_*``, outputs
     - 251
     - clk_core
     - 5.0
     - +4.863
     - +0.156
     - +22.104
     - +0.164
   * - ``axi_*``, inputs
     - 42
     - clk_mem
     - 3.4
     - +0.576
     - +0.100
     - +20.039
     - +0.189
   * - ``axi_*``, outputs
     - 132
     - clk_mem
     - 3.4
     - +2.800
     - +0.301
     - +22.137
     - +0.213
   * - ``cfg_*``, inputs
     - 65
     - clk_cfg
     - 12.2
     - +6.538
     - +0.191
     - +19.221
     - +0.181
   * - ``cfg_*``, outputs
     - 41
     - clk_cfg
     - 12.2
     - +9.289
     - +0.328
     - +21.950
     - +0.339
   * - ``scan_in``
     - 8
     - clk_core
     - 4.4
     - +4.161
     - +0.186
     - +20.792
     - +0.178
   * - ``scan_out``
     - 8
     - clk_core
     - 4.4
     - +3.897
     - +0.497
     - +20.539
     - +0.505
   * - ``rst_*``
     - 3
     - own clock
     - one period, hold cut
     - +4.361
     - cut
     - +22.089
     - +0.422

Setup is worst at the slow corner and hold at the fast corner in every group. In shift mode every
input and output has 16.0 ns against the tester clock. The AXI4 inputs close with the least setup
margin, 0.576 ns at the slow corner, followed by the west inputs and ``grp_ready`` with 1.801 and
1.955 ns, so the DRAM controller, the demapper and the decoder must keep their outputs within the
stated delays. The west inputs have the least hold margin, 0.074 ns in the functional mode and
0.067 ns in shift mode at the fast corner, against their 0 ns minimum delay. ``grp_ready`` reaches
the output register through a buffer tree inside the block, so the decoder may drive it
combinationally within its 5.5 ns.

DRAM and AXI4
=============

The time deinterleaver keeps its cells in a ring in external DRAM, written and read over the AXI4
master port on clk_mem. The port is specified in the interface specification, sections AXI4 master
port and Time deinterleaver.

.. list-table:: DRAM controller requirements
   :header-rows: 1
   :widths: 28 72

   * - item
     - requirement
   * - ring
     - 2^TDI_RING slots of 8 bytes at TDI_BASE, aligned to its size, at least R(R - 1) + 256 slots for
       R rows (8 MiB at 1,024 rows)
   * - traffic
     - 42.5 Mword/s of writes and of reads at one cell every four clk_core cycles, 34% of each 32-bit
       data channel at 125 MHz
   * - read rate
     - one read of one slot every 5.9 clk_mem cycles, sustained
   * - reads in flight
     - up to 256 issued by the block, one for each free slot of the prefetch buffer; the controller
       must accept about L / 5.9 + 2 outstanding at a read latency of L clk_mem cycles, 24 at 1 us
   * - read latency tolerated
     - up to 2.0 us (250 clk_mem cycles) at 16 rows in the smallest ring with the reads accepted,
       also with write error responses, measured by the bench runs tdi_latency
       (runs/tdi_read_latency.rst) and tdi_faults; 1 us (125 cycles) is assumed for a controller
       under load that the block shares with other masters
   * - write stall tolerated
     - about 12 us, the 256 slots of the write buffer
   * - ordering
     - no ID signals, so every response returns in order
   * - ready outputs
     - ``axi_bready`` and ``axi_rready`` rise at the third clk_mem edge after ``rst_mem_n`` rises and
       stay high until the next reset

Writes are INCR bursts of up to 16 beats of 4 bytes (eight slots) at consecutive ring addresses,
aligned to eight slots, and a burst never crosses the end of the ring. A burst is shorter only when
its oldest slot has waited 64 clk_mem cycles. Reads are INCR bursts of two beats of 4 bytes, one
slot each, and the low word of a slot always lies at the lower address. A slot is read only after
the write response of its burst has arrived, and a write is held back while it would overwrite a
slot that has not been read.

An error response is not retried. A write error makes the slots of that burst unreadable, and a read
error on either beat makes that cell empty. Either way the frame that holds the cell is discarded
and counted in BAD_FRAMES, and the later frames are delivered. A second write error that arrives
while slots of the first are still to be read also makes the slots written between the two bursts
that are not yet read unreadable (interface specification, section AXI4 master port), and the frames
that hold those slots are discarded too. A write stall longer than the write buffer loses cells,
which are counted in TDI_CELLS_LOST, and only the frames that hold them are discarded.

Demapper and software
=====================

The demapper gives each cell's mode on ``llr_mode``. The fields are read on the first cell of a
frame, except bit 7, which is read on every cell while the time deinterleaver is on.

.. list-table:: ``llr_mode``
   :header-rows: 1
   :widths: 12 88

   * - bits
     - use
   * - [1:0]
     - write format of the frame
   * - [6:2]
     - code-rate identifier, which selects the group table. Rate 0 is the natural group order and
       needs no table.
   * - [7]
     - row-0 marker of the time deinterleaver

While the time deinterleaver is on, ``llr_sof`` and ``llr_mode[6:0]`` describe the cell's place after
deinterleaving, and ``llr_mode[7]`` must be set on every cell that lies on row 0 of the convolutional
interleaver. The demapper derives both from the signalled interleaver parameters. After an enable or
a reset the block discards cells until the first marked cell, and a later marker on a row other than
0 is counted in TDI_SYNC_ERRORS and otherwise ignored. Cells must then come at least four clk_core
cycles apart.

A write format is programmed while it is disabled, and enabled last with one write of FORMAT. A group
table is loaded by writing its tag with the valid bit low, then its entries, then the tag with the
valid bit high. With one table, as shipped, a frame of another code rate waits on the east port until
the table has been reloaded. The skew registers of each format come from the bank check for its
layout. The following writes are refused with SLVERR and change nothing.

.. list-table:: Refused writes
   :header-rows: 1
   :widths: 45 55

   * - write
     - refused while
   * - any FORMAT[f] register other than FORMAT
     - FORMAT[f].enable is set
   * - FORMAT[f] clearing enable
     - a stored frame uses format f
   * - FORMAT[f] keeping enable set, whether or not it changes a field
     - always
   * - FORMAT[f] setting enable and direct with an order above 4
     - always (design review R23)
   * - ENTRY[t][k]
     - TAG[t].valid is set
   * - TAG[t]
     - table t is in use
   * - any read-only register
     - always

The block does not report the tag of a stored frame. Software must therefore learn the code rate and
format of each frame from the unit that drives ``llr_mode``, and must clear or change a table's tag
only when no frame of that tag is stored or still to come. A frame whose tag no table holds stops the
east port, and every frame behind it, until software loads that tag or resets clk_core. With two
tables, software gives a table the tag that the other table holds only while no frame of that tag is
stored, because a frame whose table changes just before its first beat can be up to five clk_core
cycles late. The entries of each table must be a permutation of the frame's groups, and the tables
of a format are loaded again after its short bit changes.

``rst_cfg_n`` must be asserted together with a reset of the AXI4-Lite master's port, or only while
no access to the block is outstanding, because an access that the reset cuts gets no response.

An access to a clk_core register while ``rst_core_n`` holds clk_core in reset ends with SLVERR, and
a read returns zero. STATUS shows which formats and tables are in use. The full register map and the outcome of every
pair of requests that can meet are in the interface specification, sections Register map and Access
outcomes.

Time deinterleaver enable sequence
----------------------------------

Software starts the time deinterleaver in three steps:

1. With CONTROL.tdi_enable clear, write TDI_ROWS, TDI_BASE and TDI_RING. The ring at TDI_BASE must
   hold at least R(R - 1) + 256 slots and belong to the block alone.
2. Set CONTROL.tdi_enable. STATUS.tdi_active rises at once, and both clock gates open (table below).
   The start handshake then takes a few tens of clk_mem cycles, during which west cells are
   discarded and counted in TDI_SYNC_DROPS.
3. Present time-interleaved cells with the row-0 marker on ``llr_mode[7]``. STATUS.tdi_synced rises
   at the first marked cell. The frames of the fill period, R(R - 1) cells, are dropped and counted
   in BAD_FRAMES.

To stop it, software clears CONTROL.tdi_enable, and STATUS.tdi_active falls at once. The block then
completes the write burst in progress with ``axi_wstrb`` low, takes every outstanding write response
and read, clears both buffers and closes its two clock gates. This takes at most a few microseconds
with a DRAM controller that answers every transaction, and STATUS does not show its end. A new
enable may be written at any time and starts after the stop has ended. The DRAM ring may be reused
by other masters once the controller has answered the block's last transaction.

Time deinterleaver clock gates
------------------------------

While the time deinterleaver is disabled and idle, two clock gates stop its clocks. tdi_core_gate on
clk_core clocks tdi_core, the combine buffer's write port and the prefetch buffer's read port.
tdi_mem_gate on clk_mem clocks the whole clk_mem domain except its reset synchronizer and
tdi_sleep_sync, the two-stage synchronizer that brings the core side's sleep flag (tdi_sleep) to
clk_mem. tdi_sleep is a clk_core register on the ungated clock that follows the closed state of
tdi_core_gate one clk_core cycle late. Software sees neither gate. The reset rows of the table
start from a stopped time deinterleaver.

.. list-table:: When the gates open and close
   :header-rows: 1
   :widths: 22 39 39

   * - event
     - tdi_core_gate (clk_core)
     - tdi_mem_gate (clk_mem)
   * - CONTROL.tdi_enable set
     - opens for the next clk_core edge, which starts the handshake
     - opens at the third or fourth clk_mem edge after tdi_sleep falls, before the handshake can be
       answered, so the start is answered about two clk_mem cycles later than with a running clock
   * - CONTROL.tdi_enable cleared
     - stays open while the memory side drains and clears, and closes at the next clk_core edge
       after that handshake has ended
     - stays open through the drain, and closes about three clk_mem edges after tdi_core_gate, once
       tdi_sleep has crossed, the AXI4 channels are idle and both buffers are empty
   * - ``rst_core_n`` alone
     - opens, since the core side leaves reset with a handshake, and closes again after it when
       CONTROL.tdi_enable is clear
     - opens, since the reset clears tdi_sleep, and closes again as after a clear of the enable
   * - ``rst_mem_n`` alone
     - stays closed
     - opens during the reset and for about three clk_mem edges after it, then closes again while
       CONTROL.tdi_enable is clear
   * - ``rst_cfg_n`` alone
     - no change
     - no change
   * - ``scan_mode`` high
     - open
     - open

While tdi_mem_gate is closed, only the clk_mem pin, its wire to the gate and the two synchronizers
before the gate are clocked. The AXI4 port then holds ``axi_awvalid``, ``axi_wvalid`` and
``axi_arvalid`` low, ``axi_bready`` and ``axi_rready`` high, and the address and data outputs at the
values of their last transfer, and the controller must not give a response. ``clk_mem`` must keep
running whenever CONTROL.tdi_enable is set, during a stop and for at least three cycles after
``rst_mem_n`` rises.

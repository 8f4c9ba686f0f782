================================
Zipaquira-DINT integration notes
================================

Zipaquira-DINT is delivered as one hard block, ``dint``, in IHP SG13G2 with a single 1.2 V supply.
It has one instance on the chip, between the soft demapper on its west edge and the layered LDPC
decoder on its east edge, with the DRAM controller's AXI4 port on its north edge and the peripheral
bus, resets and scan on its south edge. The behaviour at the ports and registers is specified in the
Zipaquira-DINT interface specification, and the implementation in the Zipaquira-DINT plan.

Every figure below names the run that produced it. F2 is the second pass of the flow to GDS (flow of
commit 70a266d on the RTL frozen at c491d81). The views of F2 are the files that ``make views``
wrote from the final database of F2 and from the flow's final extraction, which scales resistance
and capacitance by 1.11 at the slow corner and 0.89 at the fast corner. The sign-off run of F2 is
the complete run of the sign-off command on that database, with its own extraction (capacitance by
1.12 and 0.88). The block is not signed off. In the sign-off run of F2, functional setup at the slow
corner misses by 0.805 ns inside the block, shift-mode hold at the fast corner misses by 7 ps, and
four slews and three loads exceed their limits at the slow corner.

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
       TopMetal1 over the whole outline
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
where a pattern that matches nothing fails. On the views of F2 it passes with 614 ports.

Outline and pins
================

.. list-table:: Outline (F2)
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - die
     - 3,884.16 by 2,596.86 um, origin at the lower left corner
   * - core
     - 3,864.00 by 2,574.18 um, from (10.08, 11.34) to (3,874.08, 2,585.52)
   * - banks, north strip
     - four 784.48 by 626.70 um macros from y = 1,958.82 um, x from 10.08, 1,036.48, 2,062.88 and
       3,089.60 um
   * - banks, south strip
     - the same four positions from y = 11.34 um, mirrored so that the pins face the spine
   * - channels between banks
     - 241.92 um wide, at x = 794.56, 1,820.96 and 2,847.36 um
   * - time deinterleaver buffers
     - two 685.49 by 219.77 um macros at (108.96, 1,439.28) and (108.96, 1,699.05)

Every pin is a 0.20 by 0.72 um rectangle that touches the die edge. The west and east pins lie on
the spine between the bank strips and the north and south pins in the channels.

.. list-table:: Pins by edge (F2)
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
     - y = 1,262.9 to 1,334.8 um
   * - east
     - ``grp_data``, ``grp_index``, ``grp_first``, ``grp_last``, ``grp_valid``, ``grp_ready``
     - 252
     - Metal3
     - y = 1,152.1 to 1,468.3 um
   * - north
     - ``axi_*``, ``clk_mem``
     - 175
     - Metal2
     - x = 858.7 to 1,025.8 um, the channel between banks 0 and 1
   * - south
     - ``cfg_*``, ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - 124
     - Metal2, and Metal4 for 31 ``cfg_*`` pins
     - x = 805.0 to 1,025.8 um, the channel between banks 4 and 5
   * - south
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``, ``rst_mem_n``
     - 5
     - Metal2
     - x = 1,831.2 (``clk_core``) and 1,940.6 to 1,943.5 um, the centre channel

Signals inside the block use Metal1 to Metal5. Metal1 to Metal4 are blocked over the ten SRAMs, and
Metal5 crosses the banks horizontally with the block's own signals and supply straps. The grid uses
Metal5 and TopMetal1. The LEF therefore obstructs Metal1 to TopMetal1 over the whole outline, and the
chip may route over the block only on TopMetal2, where the block has no shape. Chip signals on
TopMetal2 can cross the block anywhere, as long as the chip's supply straps still reach the
TopMetal1 straps at the pitch assumed below.

Supply
======

The block has one supply pair. Its pins are 51 VDD and 51 VSS straps on TopMetal1, 3.2 um wide,
running north to south from y = 11.12 to 2,586.15 um. The straps of one net repeat every 75.6 um and
the two nets alternate 37.8 um apart, with the first VSS strap at x = 27.38 um and the first VDD strap
at x = 65.18 um (left edges). The chip must connect every strap from its TopMetal2 straps through
TopVia2.

.. list-table:: Supply figures (sign-off run of F2)
   :header-rows: 1
   :widths: 20 40 40

   * - rail
     - static IR drop
     - power, typical corner, bench workload
   * - VDD
     - 0.084% (1.0 mV), at clkbuf_3_3_0_clk_mem
     - 77.8 mW in total, about 65 mA at 1.2 V, of it 33.4 mW in the clock network and 10.2 mW in
       the SRAMs
   * - VSS
     - 0.063% (0.75 mV), at clkload73
     - returns the VDD current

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
     - The sign-off run of F2 ran the kit's 590 main rules with no marker, but not the extra rules,
       which run flat on one thread and had not ended after 75 minutes on the 10 mm2 core. The chip
       must run them on its final GDS.
   * - LVS inside the SRAMs
     - The block's LVS treats the ten SRAMs as black boxes and checks every connection to their
       pins. Their insides are the kit's layouts, which the chip's LVS must compare with the kit's
       CDL netlists.

Clocks
======

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 14 14 16 56

   * - pin
     - frequency
     - pin capacitance (slow)
     - relation
   * - ``clk_core``
     - 85 MHz
     - 57 fF
     - Main clock, half the 170 MS/s ADC clock
   * - ``clk_cfg``
     - 42.5 MHz
     - 204 fF
     - Same source as clk_core, rising edges aligned with every other clk_core rising edge
   * - ``clk_mem``
     - 125 MHz
     - 118 fF
     - From the DRAM controller, asynchronous to the other two
   * - all three
     - 25 MHz
     - as above
     - One test clock on all three pins in shift mode

The insertion delay below runs from the clock pin to the register clock pins, with the pin driven by
sg13g2_buf_2 as the constraints assume, and each register's arrival taken midway between its early
and late edge. Its mean is the reference of every port delay in the SDC views, so the SoC clock unit
must deliver the clock to the block's pin earlier by that mean than to the registers of the
neighbouring block. The Liberty views give the tree delay from an ideal edge at the pin, for a
driver of the chip's own.

.. list-table:: Insertion delay in ns, mean (least to greatest) over the register clock pins (views of F2)
   :header-rows: 1
   :widths: 16 28 28 28

   * - pin
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 2.169 (1.896 to 2.455)
     - 1.389 (1.210 to 1.593)
     - 0.892 (0.761 to 1.028)
   * - ``clk_cfg``
     - 2.376 (2.361 to 2.409)
     - 1.475 (1.463 to 1.497)
     - 0.930 (0.920 to 0.943)
   * - ``clk_mem``
     - 2.157 (2.119 to 2.347)
     - 1.339 (1.312 to 1.474)
     - 0.861 (0.845 to 0.944)

The shift mode gives the same figures on each pin, since the same trees are timed. The ten clk_core
SRAM clock pins are reached earlier than the registers (mean 2.031 ns at the slow corner), as are the
two clk_mem SRAM clock pins (1.973 ns).

clk_core and clk_cfg are timed as one system without synchronizers, so their pins must be driven from
one source with the common edges aligned. The worst paths between the two clocks, with both pins
driven by sg13g2_buf_2, limit the skew that the two pins can take.

.. list-table:: Worst slack in ns between clk_core and clk_cfg (views of F2)
   :header-rows: 1
   :widths: 28 24 24 24

   * - paths
     - slow
     - typical
     - fast
   * - clk_core to clk_cfg, setup / hold
     - +2.667 / +0.485
     - +3.785 / +0.319
     - +4.541 / +0.203
   * - clk_cfg to clk_core, setup / hold
     - +0.219 / +0.834
     - +4.827 / +0.428
     - +7.639 / +0.228

A clk_cfg edge that arrives later than the clk_core edge eats clk_cfg to clk_core setup and
clk_core to clk_cfg hold, so clk_cfg may lag clk_core at the pins by at most 0.203 ns. An early
clk_cfg edge eats the other two, so it may lead by at most 0.228 ns. Both limits bind at the fast
corner.

clk_mem has no phase relation to the other clocks. Data crosses to clk_core only inside the two time
deinterleaver buffers, whose pointers pass Gray-coded through two-stage synchronizers, and the start
and reset handshake crosses as three levels through synchronizers. The constraints bound every
crossing path to 8.0 ns without clock latency and cut its hold check. The chip needs no balancing
between clk_mem and the other clocks in the functional mode.

In shift mode one 25 MHz tester clock drives all three pins. The three trees are balanced to each
other inside the block (means within 0.219 ns at the slow corner and 0.069 ns at the fast corner,
views of F2), and the chains cross between trees only through lockup latches. The functional
crossings between trees are timed in shift mode as paths of one clock, and the worst of them
(mem_done into a clk_core synchronizer) missed hold at the fast corner by 7 ps in the sign-off run of
F2. The three pins must therefore get the tester clock from one source with matched arrival at the
block.

Resets and modes
================

Each clock domain has an active-low reset pin: ``rst_core_n``, ``rst_cfg_n`` and ``rst_mem_n``. The
clk_core and clk_cfg resets take effect and end on edges of their clocks, so their clocks must run
while the reset is asserted. Each reset must be held for at least three cycles of its clock. The
resets can be asserted and released in any order and each one alone, and the outcome of each
reset alone is given in the interface specification, section Resets. A port accepts its first
transfer at the third rising edge of its clock after its reset pin rises.

``rst_mem_n`` must always be asserted together with the reset of the DRAM controller's AXI4 port,
because it drops every outstanding AXI4 transaction without completing it. ``rst_core_n`` and
``rst_cfg_n`` may be asserted alone at any time. After ``rst_core_n`` alone, the AXI4 port completes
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
each, 11,751 in all (F2). Each chain starts and ends in the clk_core tree and ends on a register
with a reset, so ``scan_out`` is known after reset. It passes through the clk_cfg and clk_mem trees
with a lockup latch (sg13g2_dllrq_1) wherever it changes tree, three per chain.

Interface budgets
=================

Every port delay is taken against the mean register clock arrival of its clock, which the SDC views
express as a reference register. Every input is assumed to be driven by sg13g2_buf_2 and every
output to carry 20 fF, and every minimum delay is 0 ns. The constraints are constraints/dint_func.sdc
and constraints/dint_shift.sdc, and the views hold the same figures resolved against the trees.

.. list-table:: Port budgets and worst slack in ns (views of F2)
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
     - +0.441
     - +0.060
     - +17.096
     - +0.053
   * - ``grp_ready``, input
     - 1
     - clk_core
     - 5.5
     - +2.033
     - +0.121
     - +19.788
     - +0.115
   * - ``grp_*``, outputs
     - 251
     - clk_core
     - 5.0
     - +4.480
     - +0.208
     - +21.697
     - +0.215
   * - ``axi_*``, inputs
     - 42
     - clk_mem
     - 3.4
     - +0.334
     - +0.056
     - +19.740
     - +0.079
   * - ``axi_*``, outputs
     - 132
     - clk_mem
     - 3.4
     - +2.003
     - +0.273
     - +21.396
     - +0.250
   * - ``cfg_*``, inputs
     - 65
     - clk_cfg
     - 12.2
     - +5.800
     - +0.140
     - +18.707
     - +0.098
   * - ``cfg_*``, outputs
     - 41
     - clk_cfg
     - 12.2
     - +8.969
     - +0.273
     - +21.406
     - +0.315
   * - ``scan_in``
     - 8
     - clk_core
     - 4.4
     - +4.947
     - +0.053
     - +21.602
     - +0.046
   * - ``scan_out``
     - 8
     - clk_core
     - 4.4
     - +4.776
     - +0.417
     - +21.393
     - +0.424
   * - ``rst_*``
     - 3
     - own clock
     - one period, hold cut
     - +4.640
     - cut
     - +22.409
     - +0.195

Setup is worst at the slow corner and hold at the fast corner in every group. In shift mode every
input and output has 16.0 ns against the tester clock. The west and AXI4 inputs close with the least
margin, 0.441 and 0.334 ns at the slow corner, so the demapper and the DRAM controller must keep
their outputs within the stated delays. ``grp_ready`` reaches the output register through a buffer
tree inside the block, so the decoder may drive it combinationally within its 5.5 ns.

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
       measured by the bench run tdi_latency (runs/tdi_read_latency.rst); 1 us (125 cycles) is assumed
       for a controller under load that the block shares with other masters
   * - write stall tolerated
     - about 12 us, the 256 slots of the write buffer
   * - ordering
     - no ID signals, so every response returns in order
   * - ready outputs
     - ``axi_bready`` and ``axi_rready`` are high whenever the port is out of reset

Writes are INCR bursts of up to 16 beats of 4 bytes (eight slots) at consecutive ring addresses,
aligned to eight slots, and a burst never crosses the end of the ring. A burst is shorter only when
its oldest slot has waited 64 clk_mem cycles. Reads are INCR bursts of two beats of 4 bytes, one
slot each, and the low word of a slot always lies at the lower address. A slot is read only after
the write response of its burst has arrived, and a write is held back while it would overwrite a
slot that has not been read.

An error response is not retried. A write error makes the slots of that burst unreadable, and a read
error on either beat makes that cell empty. Either way the frame that holds the cell is discarded
and counted in BAD_FRAMES, and the later frames are delivered. A write stall longer than the write
buffer loses cells, which are counted in TDI_CELLS_LOST, and only the frames that hold them are
discarded.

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
   * - FORMAT[f] keeping enable and changing a field
     - always
   * - FORMAT[f] setting enable and direct with an order above 4
     - always (RTL after c491d81, so not in F2)
   * - ENTRY[t][k]
     - TAG[t].valid is set
   * - TAG[t]
     - table t is in use
   * - any read-only register
     - always

An access to a clk_core register while ``rst_core_n`` holds clk_core in reset ends with SLVERR, and
a read returns zero. STATUS shows which formats and tables are in use. The full register map and the outcome of every
pair of requests that can meet are in the interface specification, sections Register map and Access
outcomes.

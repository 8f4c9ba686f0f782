Clock power at the clock tree stage
===================================

The sign-off power check of release 1.0 (F4, typical corner, bench workload) read 79.54 mW, of which
33.57 mW in the clock network. ``scripts/clock_power.tcl`` splits F4's instance table by clock and
tree level. Every tree buffer but 44 was an sg13g2_buf_16, whatever it drove:

::

   clock          group    cells   int_mW    sw_mW total_mW  mix
   clk_core       level9      28     0.35     0.47     0.82  buf_16:28
   clk_core       level10    127     1.56     0.74     2.30  buf_16:127
   clk_core       level11    247     3.11     3.04     6.15  buf_16:247
   clk_core       leaf       924    11.41     5.16    16.57  buf_16:924
   clk_core       dummy      154     1.43     0.00     1.43  buf_16:109 buf_8:14 inv_1:8 ...
   clk_mem        leaf       123     2.23     0.96     3.19  buf_16:123
   tree cells               2603    21.83    11.73    33.57  buf_16:2358 buf_2:6 buf_4:1 buf_8:44 ...
   all instances                    63.51    15.99    79.54

A leaf buffer drives a cluster of 8 registers, about 45 fF at the slow corner, and a buf_16 spends
about 12 uW of internal power on it at 85 MHz. The builder picks its leaf buffer from its own rule,
which with the list buf_4, buf_8, buf_16 gave buf_16, and it used buf_16 for the H-tree and for
its balancing loads. The 500 leaves behind the group table's and formats' clock gates took 0.02 mW,
since those gates are closed in the workload.

Changes
-------

The clock tree stage (flow/cts.tcl, settings in flow/dint_clock.tcl) now:

- names sg13g2_buf_4 as the leaf buffer and inserts no balancing loads
- puts the clock pin buffers in after the tree, where the clock ECO stage added them after routing
- splits the clk_cfg root, which drove 16 buffers, with the ECO loop's procedure
- removes the repeaters that the 300 um buffer distance puts along the long H-tree segments (16)
- sizes every tree buffer to its load, the smallest of buf_4, buf_8 and buf_16 with at most 15 fF
  per unit of drive, once after the tree and again after the SRAM clock pins have joined it
- matches the clk_cfg and clk_mem register means to clk_core's with a chain of sg13g2_buf_4 in
  place of delay cells

The clock ECO stage keeps a pin buffer that is already there, resizes the chain buffers among buf_2,
buf_4 and buf_8, and now reads each option at the output of the chain cell that drives the tree.
Before, it read them at the chain's last cell by name, which is the one nearest the pin, so the
cells below it were chosen blind.

Earlier findings
----------------

Each finding kept in the stage's settings was tried again on the placed database of release 1.0,
with a scratch copy of the stage's first part (tree, pin buffers and figures, no repair) kept under
build/, at the slow corner:

- At a buffer distance of 600 and of 1000 um the builder still leaves branch points unbuffered:
  ``clkbuf_0_clk_mem/X`` and the gated roots drove 32 and 16 loads, ``clkbuf_4_*_clk_core_regs/X``
  16. With ``-branching_point_buffers_distance`` (50 or 100 um) it buffers every H-tree level
  instead, 888 buffers and clk_core at 3.15 ns mean (buf_8 trunk: 3.42 ns). The 300 um distance
  stays, and the repeaters go afterwards.
- A non-default rule on the root nets (``-apply_ndr root_only``, 20 nets) did not stop repair:
  setup repair found nothing to do and hold repair inserted 621 buffers without ODB-0445. The rule
  stays off for the power reason given in flow/dint_clock.tcl, and its routing was not tried.
- The builder's balancing loads changed clk_core skew from 0.457 to 0.454 ns, so they are left out.
- The fanout limit of 8 still binds: the trees were built with clusters of 8, and the only driver
  over 8 after the tree is the clk_cfg root, now split in the stage.

Clock figures
-------------

C6 was the first ``make cts`` of the new stage (5 threads). It sized the trees before the SRAM clock
pins joined them and read the register means twice for each delay buffer, which took the stage to
28 minutes. C7 sizes again after the taps and reads the means about four times a clock (14
minutes), and C8 is C7 with ``make cts THREADS=6`` and the stage as committed. C7 and C8 gave the
same figures. All three started from the placed database of release 1.0, whose own tree stage (12
threads, folder cts under the release's build) is the reference. Slow corner, placement
parasitics, as cts/clocks.txt measures them. The slews are the worst over the 11,756 register and
clock gate clock pins, the typical one read with the slow corner's wire capacitance:

.. list-table:: Clock figures after the tree, slow corner
   :header-rows: 1

   * - figure
     - release 1.0 tree
     - C8
   * - clk_core min / mean / max (ns)
     - 2.412 / 2.688 / 2.846
     - 1.753 / 2.042 / 2.173
   * - clk_core skew (ns)
     - 0.434
     - 0.420
   * - clk_cfg mean against clk_core, skew (ns)
     - -0.026, 0.163
     - -0.050, 0.310
   * - clk_mem mean against clk_core, skew (ns)
     - -0.043, 0.149
     - +0.053, 0.324
   * - worst register clock pin slew (ns)
     - 0.156 slow, 0.115 typical
     - 0.138 slow, 0.103 typical
   * - clk_cfg, clk_mem root delays
     - dlygate4sd3_1 + 3 buf_4, 2 dlygate4sd3_1
     - 8 buf_4, 7 buf_4
   * - setup WNS clk_core / clk_cfg / clk_mem (ns)
     - +0.146 / +3.124 / +0.276
     - +0.109 / +3.159 / +0.352
   * - hold WNS (ns), hold buffers
     - +0.030, 259
     - +0.031, 199
   * - cells, cell area (um2)
     - 117,058, 1,878,886
     - 116,630, 1,805,301

The project's own clock figure check (scripts/clock_figures.tcl with ``PARASITICS=placement``, one
run for each corner, folders build/dint/checks_c8_slow and checks_c8_fast, and checks_base_* for the
release's tree) reads both modes on the same databases:

.. list-table:: Own clock check on placement parasitics
   :header-rows: 1

   * - figure
     - release 1.0 tree, slow / fast
     - C8, slow / fast
   * - worst insertion (ns)
     - 2.846 / 1.258
     - 2.173 / 1.023
   * - worst skew (ns)
     - 0.434 / 0.218 (func clk_core)
     - 0.441 / 0.221 (shift, all trees)
   * - clk_core / clk_cfg means apart (ns)
     - 0.026 / 0.019
     - 0.050 / 0.035
   * - three means apart, shift (ns)
     - 0.042 / 0.031
     - 0.102 / 0.048

::

   pass clock_figures worst skew 0.441 ns (shift slow clk_scan), insertion 2.173 ns (func slow clk_core), pair 0.102 ns (shift slow clk_core/clk_cfg/clk_mem) against 0.6, 3.0 and 0.3 ns
   pass clock_figures worst skew 0.221 ns (shift fast clk_scan), insertion 1.023 ns (func fast clk_core), pair 0.048 ns (shift fast clk_core/clk_cfg/clk_mem) against 0.6, 3.0 and 0.3 ns

The release's tree had no pin buffers at this stage. They came in the clock ECO after routing,
which moved the means by 0.19 to 0.59 ns (run record Closure pass, section Clock figures), so its close
match here did not survive to the routed database. In C8 the pin buffers are already in place, and
the spread of 0.102 ns is what the chains leave of a buffer step at the slow corner.

The skew of clk_cfg and clk_mem alone rose from about 0.15 to 0.31 and 0.32 ns. Their earliest sinks
are the scan lockup latches, which close on the falling edge, and a buf_4 passes a falling edge
about 0.02 ns sooner than a rising one, so the chains of 8 and 7 buffers put them about 0.25 ns
ahead of the register mean. Without the 8 lockup latches of each, the clk_cfg registers span
0.057 ns (1.985 to 2.042 ns) and the clk_mem registers 0.232 ns.

Power
-----

The sign-off power check cannot judge the clock tree stage. ``signoff run signoff/dint.toml -D
stage=cts --only power`` (folders build/dint/signoff/power_base for the release's tree database,
copied to build/dint/cts_base, and power_c8 for C8) simulated the workload on the stage's netlist
and then stopped:

::

   ERROR power        0 of 1 items passed, 398 s
           error run: extraction found no routed net; see .../power_base/parasitics/slow_1p08V_125C.log

since it extracts parasitics from routed wires. Its activity file (``activity/activity.tcl``) is
written before that, so ``scripts/clock_power.tcl`` stands in: the flow's own power analysis at the
typical corner with placement parasitics and the activity of the same database's workload run. On
the release's tree database it reads 33.50 mW of clock network and 79.01 mW in all, against the
sign-off check's 33.57 and 79.54 mW on the routed F4.

.. list-table:: Power by group, typical corner, bench workload (mW)
   :header-rows: 1

   * - group
     - F4, sign-off check
     - release 1.0 tree, stand-in
     - C8, stand-in
   * - clock network
     - 33.57
     - 33.50
     - 14.63
   * - registers
     - 29.70
     - 29.71
     - 29.39
   * - SRAMs
     - 10.21
     - 10.20
     - 10.20
   * - other cells
     - 6.07
     - 5.61
     - 5.60
   * - total
     - 79.54
     - 79.01
     - 59.81

.. list-table:: Clock network by level, stand-in (mW, cells)
   :header-rows: 1

   * - part
     - release 1.0 tree
     - C8
   * - clk_core leaves (ungated)
     - 16.57, 924 buf_16
     - 8.07, 891 buf_4, 26 buf_8, 7 buf_16
   * - clk_core level above the leaves
     - 6.18, 247 buf_16
     - 2.33, 211 buf_4, 30 buf_8, 6 buf_16
   * - clk_core pin buffer and upper levels
     - 3.87, 186 buf_16 (no pin buffer)
     - 1.70, 124 buf_4, 42 buf_8, 6 buf_16
   * - clk_core clock gates (5)
     - 0.01
     - 0.01
   * - balancing loads
     - 1.59, 366 cells
     - none
   * - clk_mem tree
     - 4.80, 166 buf_16, 2 delay cells
     - 2.31, 156 buf_4, 14 buf_8, 4 buf_16
   * - clk_cfg tree
     - 0.44, 49 buf_16, 3 buf_4, 1 delay cell
     - 0.22, 55 buf_4, 3 buf_8, 1 buf_16
   * - gated clk_core trees
     - 0.03, 644 buf_16
     - 0.01, 378 buf_4, 256 buf_8, 10 buf_16
   * - all tree cells
     - 33.50, 2,354 buf_16, 44 buf_8, 3 buf_4, 184 inverters
     - 14.63, 34 buf_16, 371 buf_8, 1,815 buf_4

Lines of the C8 table from ``scripts/clock_power.tcl``:

::

   clk_core       level7     247     0.94     1.39     2.33  buf_16:6 buf_4:211 buf_8:30
   clk_core       leaf       924     3.08     4.99     8.07  buf_16:7 buf_4:891 buf_8:26
   tree cells               2225     5.79     8.84    14.63  buf_16:34 buf_4:1815 buf_8:371 slgcp_1:5
   all instances                    46.91    12.86    59.81

The clock network falls from 33.50 to 14.63 mW on the stand-in, and the block from 79.01 to
59.81 mW. What is left in the trees is mostly the switching of the leaf nets, the register
clock pins and their wires (5.0 mW), and the leaf buffers' own power (3.1 mW).

Not run or not checked
----------------------

Global routing, detailed routing and the clock ECO were not run, so no figure here comes from an
extraction. The ECO stage's changes (pin buffer kept, chain sizes, chain end) have not run on a
routed database. Only their tests of the netlist were tried, in a scratch session on C8, which
found the three pin buffers and the chain cells that drive the clk_cfg and clk_mem roots. The
power figures after the change are the stand-in's, not the sign-off check's. scripts/clock_power.tcl
stops with an error on a table that it cannot read (tried with a missing file, exit status 1). The stage repaired
hold at the slow and fast corners with the scan clock added, as before, and the typical corner was
not timed. The routing file keeps the clocks on Metal3 to Metal5, and no wider or spaced rule was
routed. The Makefile's stamp of the clock tree stage does not yet list flow/clock_fanout.tcl,
which the stage now sources.

Run C12: the tree stage on the gated RTL
----------------------------------------

P12 is ``make place THREADS=12`` from an empty build/ at commit 76d5f32 (the RTL with the time
deinterleaver's clock gates, the setup file's 0.8 ns slew target); C12 is ``make cts THREADS=12``
on it at commit 0ad7f8e, and G12 ``make grt THREADS=12`` on C12. Tree figures at the slow corner,
placement parasitics, from cts/clocks.txt:

::

   clk_core registers 10683 insertion_ns min 1.650 mean 1.963 max 2.240 skew_ns 0.589 setup_wns_ns 0.054 hold_wns_ns 0.031 buffers 1764
   clk_cfg registers 147 insertion_ns min 1.636 mean 1.874 max 1.917 skew_ns 0.281 against_clk_core_ns -0.089 buffers 49
   clk_mem registers 948 insertion_ns min 1.661 mean 1.917 max 2.011 skew_ns 0.350 against_clk_core_ns -0.046 buffers 179

The stage's own targets pass for each tree alone. The tree holds 1,524 sg13g2_buf_4, 367 buf_8 and
93 buf_16. The builder's delay buffers above 1,585 clk_core registers (delaybuf_0 to 2) and above
the four clk_mem synchronizer flops ahead of tdi_mem_gate (delaybuf_0 to 7) are kept at the
builder's size: in trials on the same placement, removing them as repeaters took clk_mem skew to
0.986 ns and resizing them took clk_core skew to 0.688 ns. The stage's rule that should drop a delay
buffer above registers arriving late reads no clock arrival at the buffers' pins and removed none
in C12; the clk_core chain's registers arrive about 0.21 ns after the mean in an earlier trial, so
the rule, once it reads the arrivals, would take out skew and insertion there.

The project's own clock check on C12 (scripts/clock_figures.tcl, ``PARASITICS=placement``, one run
per corner, folders build/dint/checks_c12_slow and checks_c12_fast) fails at the slow corner in
shift mode, where the scan clock's tree spans all three:

::

   fail clock_figures skew 0.604 ns on shift slow clk_scan; worst skew 0.604 ns (shift slow clk_scan), insertion 2.240 ns (func slow clk_core), pair 0.089 ns (func slow clk_core/clk_cfg) against 0.6, 3.0 and 0.3 ns
   pass clock_figures worst skew 0.341 ns (shift fast clk_scan), insertion 1.057 ns (func fast clk_core), pair 0.122 ns (shift fast clk_core/clk_cfg/clk_mem) against 0.6, 3.0 and 0.3 ns

So section one's target, the tree stage meeting skew 0.6 ns in both modes, is missed by 0.004 ns in
shift mode on C12; the early clk_cfg and clk_mem lockup latches (about 1.64 ns) and the late clk_core
registers below the kept delay chain (2.240 ns) set it.

Global routing of C12 (G12) ends with repair at clk_core WNS -0.287 ns and TNS -2.161 ns, clk_cfg
+2.919 ns, clk_mem +0.310 ns, hold +0.032 ns, 119,709 cells and 1,870,924 um2 of cell area; the
paths were not read. Release 1.0's global routing (G5) ended at -0.077 ns, so detailed routing was
not started.

The sign-off power check was run at the tree stage of C12 (``signoff run signoff/dint.toml -D
stage=cts --only power``, folder build/sig-power-c12) and again stopped before its analysis,
``extraction found no routed net``, after writing the workload's activity. The stand-in power of
C12 (scripts/clock_power.tcl with that activity, placement parasitics, typical corner, log
build/clock_power_c12.log) reads 50.68 mW in all, an estimate: tree cells 11.76 mW (1,532 buf_4,
367 buf_8, 93 buf_16, 7 clock gates), registers 23.07 mW, SRAMs 10.20 mW, other cells 5.66 mW. The
gated clk_mem tree below tdi_mem_gate reads 0.00 mW. Against C8 (59.81 mW, same stand-in, RTL of
1.0 with the sized tree), the gates took 2.87 mW from the tree and 6.32 mW from the registers.

Runs C13 to C16: delay chains and the bank read paths
-----------------------------------------------------

The delay chain rule of the tree stage read no arrival at the delay buffers' pins in C12 because the
timer's search is lazy and had not run since the last edit. From commit f5b8053 the rule brings the
timer up to date first. C13 (``make cts THREADS=12`` on a placement rebuilt from an empty build/ and
equal to P12 in every figure) then drops two of the three clk_core delay buffers:

::

   clock tree: delaybuf_1_clk_core removed, registers below 0.204 ns after the mean
   clock tree: delaybuf_2_clk_core removed, registers below 0.127 ns after the mean

.. list-table:: clk_core tree and own clock check, slow corner, placement parasitics
   :header-rows: 1

   * - run
     - insertion min / mean / max (ns)
     - clk_core skew (ns)
     - own check, shift skew (ns)
   * - C12
     - 1.650 / 1.963 / 2.240
     - 0.589
     - 0.604 (fail)
   * - C13
     - 1.650 / 1.941 / 2.104
     - 0.453
     - 0.468 (pass)
   * - C16
     - 1.671 / 1.947 / 2.100
     - 0.430
     - 0.464 (pass)

The own check ran as ``DATABASE=build/dint/cts/dint.odb PARASITICS=placement openroad ...
scripts/clock_figures.tcl``. It had failed in that mode with both corners, because the session's
corner list was taken from the caller and the fitted layer RC then named a corner the session does
not define. The session now sets its own list. On C14's tree the check passed at 0.466 ns shift
skew (slow) with 2.102 ns worst insertion.

Global routing of C13 (G13) ended at clk_core -0.335 ns, on bank read paths. bank 4's read_data[32]
register lay 2.3 mm from its SRAM pin behind 12 repeaters (1.7 ns), with the SRAM clocked 0.31 ns
after the register:

::

   2.229 ^ banks[4].port.sram.macro/A_CLK
   9.513  11.742 ^ banks[4].port.sram.macro/A_DOUT[32]
   ... 12 buffers ...
   13.430 ^ banks[4].port.read_data[32]$_DFF_P_/D
   -0.335   slack (VIOLATED)

Timing-driven placement had already buffered bank 4's output nets, so the placement step that moves
each single output register to its SRAM pin saw a buffer as the load and skipped all 64 of them. The
56 registers of bank 0 whose pins face the write-combining buffer across the 60 um band were skipped
by design and lay up to 2.3 mm away too. The step now removes such buffers first, and places a
facing pin's register at the band's end toward the spine where that is nearer its pin than the
placer's location (runs P14 to P16 in runs.rst give the two trials that led there). Global routing
of C16 (G16) ends without overflow at clk_core +0.254 ns, clk_cfg +2.953 ns, clk_mem +0.343 ns and
hold +0.030 ns, against G12's -0.287 ns and release 1.0's G5 at -0.077 ns.

The stand-in power of C16 (scripts/clock_power.tcl with the activity of ``signoff run
signoff/dint.toml --only power -D stage=cts``, which again stopped at ``extraction found no routed
net``; placement parasitics, typical corner) reads 50.61 mW, an estimate: tree cells 11.53 mW
(1,535 buf_4, 373 buf_8, 79 buf_16, 7 clock gates), registers 23.07 mW, SRAMs 10.20 mW, other cells
5.82 mW.

First sign-off run
==================

`make signoff THREADS=8 SIGNOFF_ARGS=--record` built the layout of run F1 (runs/routing.rst) and
started the whole sign-off run on it at 14:38 with `-j 8`, with the hand-off views written beside it
by `make views THREADS=4`. The project's own checks ran at the same time on the same final
database and netlist (`make signoff-checks`). This record was written while the run was still going:
drc, routing, macros, clocks, electrical, sdc, constrained and exceptions had not ended, so they are
not judged here, and runs/signoff.csv does not exist yet.

Checks that had ended
---------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  bench        16 of 16 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 81 s
   FAIL  structure    7 of 8 items passed, 89 s
           fail pending/*: nothing fails under the pending row dint:structure: remove the row
   FAIL  equiv        6 of 7 items passed, 233 s
           fail pending/*: nothing fails under the pending row dint:equiv: remove the row
           note: compared only with scan_en = 0
   OPEN  antenna      0 of 1 items passed, 614 s
           fail nets: 6 nets break an antenna rule: banks[5].port.command_data[33] on Metal4 at
           hold59519/A (ratio 838.69, at most 200.00), banks[6].port.command_data[36] on Metal4 at
           hold59504/A (ratio 393.76, at most 200.00), banks[6].port.command_mask[0] on Metal3 at
           hold59485/A (ratio 216.94, at most 200.00) and 3 more
   FAIL  gatesim      22 of 23 items passed, 835 s
           fail pending/*: nothing fails under the pending row dint:gatesim: remove the row
   FAIL  crossings    6 of 7 items passed, 950 s
           fail pending/*: nothing fails under the pending row dint:crossings: remove the row
   PASS  mutants      2 of 2 items passed, 1767 s
   FAIL  grid         7 of 8 items passed, 2296 s
           fail pending/*: nothing fails under the pending row dint:grid: remove the row
   FAIL  rtl          6 of 7 items passed, 2563 s
           fail pending/*: nothing fails under the pending row dint:rtl: remove the row
           note: compared only with scan_en = 0
   FAIL  placement    3 of 4 items passed, 2564 s
           fail pending/*: nothing fails under the pending row dint:placement: remove the row
   FAIL  power        5 of 6 items passed, 3052 s
           fail pending/*: nothing fails under the pending row dint:power: remove the row
           note: activity comes from a run without cell delays, so glitch power is left out
   FAIL  parasitics   3 of 4 items passed, 3666 s
           fail pending/*: nothing fails under the pending row dint:parasitics: remove the row
   OPEN  slack        41 of 42 items passed, 3676 s
           fail setup/func/slow_1p08V_125C: -0.15107 ns (at least 0),
           slave.access_address[6]$_DFFE_PN0P_/Q to core_registers.bridge_read_data[4]$_DFFE_PN0P_/D;
           18 of 24708 endpoints miss, by 0.7381 ns in all
   FAIL  corners      12 of 13 items passed, 3678 s
           fail pending/*: nothing fails under the pending row dint:corners: remove the row
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times
           1.12 and 0.88
   FAIL  ir           2 of 3 items passed, 3883 s
           fail pending/*: nothing fails under the pending row dint:ir: remove the row
           note: static, with ideal supplies: VDD over its 51 pin shapes on TopMetal1; VSS over its
           51 pin shapes on TopMetal1
   FAIL  lvs          11 of 12 items passed, 4157 s
           fail pending/*: nothing fails under the pending row dint:lvs: remove the row
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
           RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

Structure, equiv, gatesim, crossings, grid, rtl, placement, power, parasitics, corners, ir and lvs
failed only on their pending rows, which were written before the final database existed, and the rows are now removed. The power
check's instance table (power/instances.tsv) sums to 77.8 mW on the workload run at the typical
corner, 10.2 mW of it in the ten SRAMs; the check's own power figure was not yet in its report.
The static drop at that power is 0.08% on VDD (1.01 mV) and 0.06% on VSS (0.75 mV), fed over the
TopMetal1 straps. gatesim passes every run on the
synthesized and the final netlist from three random starts and from all ones, after the testbench's
scan_out check was changed to accept the stitched chains (runs/routing.rst gives the cause).

The six antenna violations are on nets that the ECO round rerouted to its new hold buffers
(hold59485 to hold59519). The round has no antenna repair after its reroute.

Timing
------

Worst slack by mode and corner (ns). The slack check fails only on functional setup at the slow
corner:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func, slow
     - -0.151
     - +0.077
   * - func, typical
     - +1.812
     - +0.042
   * - func, fast
     - +2.741
     - +0.010
   * - shift, typical
     - +17.951
     - +0.042
   * - shift, fast
     - +18.662
     - +0.010
   * - shift, slow
     - +16.658
     - +0.077

Sign-off's fast corner meets hold where the flow's own extraction read -0.008 ns at bank 6's
A_BM[11]. The setup miss runs from slave.access_address[6] (clk_cfg) to core_registers.bridge_read_data[4]
(clk_core), the bridge read path that the flow's own extraction gave as -0.081 ns. The functional
slow corner also reports 37 slew, 60 capacitance and 29 fanout violations:

::

   banks[0].port.sram.macro/A_MEN          0.595200    1.338212   -0.743012 (VIOLATED)
   deinterleaver_memory.capture_data[2]$_DFF_P_/Q  300.000000  461.163116 -161.163101 (VIOLATED)
   place41413/X                              8     18    -10 (VIOLATED)

The SRAM inputs allow 0.595 ns of slew. The flow runs repair_design after placement and after
global routing only, so nets that detailed routing and the ECO round lengthened keep their drivers.

Own checks
----------

::

   pass scan_flush 8 chains of 1468 to 1471 flops, 11751 of 11751 scan flops, at least 10856 bits
        out intact on each
   fail xcheck 7 of 22 control outputs unknown after reset (scan_out[7] scan_out[6] scan_out[5]
        scan_out[3] scan_out[2] scan_out[1]) in 148 samples
   pass clock_figures worst skew 0.398 ns (shift slow clk_scan), insertion 1.529 ns (func slow
        clk_mem), pair 0.162 ns (shift slow clk_core/clk_cfg/clk_mem) against 0.6, 3.0 and 0.3 ns

   pass hold_report 553 hold buffers, 9030.5 um2, 0.54% of 1664003 um2 of standard cells against
        10% (by binding corner: slow 1551.3, fast 7479.1 um2; by cause: sram_input 5895.1,
        clk_core/clk_cfg 32.7, port_input 767.5, scan_within_tree 2286.2, other 49.0 um2)

`make test-signoff-checks` then ran each of the four on its bad input, and each failed as it must:
a chain cut at its first scan input (chain 7 broken, 10,280 of 11,751 flops shifted), grp_valid's
register with its reset tied off (grp_valid unknown from 441 ns), the placed database without clock
trees (skew 63.1 ns) and a limit of 0.01% on the hold buffer area.

Seven chains end on registers that have no reset (for example banks[0].port.read_data[5]), so in the
four-state simulation their scan_out bits stay unknown after reset while scan_mode is low. The
synthesized netlist, where scan_out is tied low, passes the same check. The fix is in scan
stitching, which must end each chain on a reset register, and needs placement to run again.

Next work
---------

In order: an antenna round and repair_design after the ECO reroute, a second ECO round for the
remaining setup and hold misses, chains ending on reset registers, and a complete sign-off run
with --record.

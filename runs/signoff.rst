Sign-off runs
=============

Four complete runs of the whole sign-off command, each started by `make signoff
SIGNOFF_ARGS=--record` on the final database of one pass of the flow (runs/routing.rst,
runs/closure.rst). The newest run, of F4 (the final stage of P10, the released pass), wrote the
runs/signoff.csv of this commit.

Run of F4 (pass P10)
--------------------

A clean checkout of commit c3788a6 with an empty build/ ran `make signoff THREADS=12
SIGNOFF_ARGS=--record` from 14:21 on 21 December (closure.rst, The final pass P10). The flow ended at
19:30 and the whole sign-off command (`-j 12`) ran on the final database after it; the last check,
drc, ended after 5,481 s, at 21:02. The checkout had no lock folder beside it, so the lock check had
nothing to compare and reads N/A. The verdict is **SIGNOFF PASS**: all 28 checks that apply pass, in
both modes at all three corners, with the die area inside its goal.

The tool's lines (F4)
~~~~~~~~~~~~~~~~~~~~~

Lines are wrapped at 100 characters, and the lock line's path is shown as <lock folder>; nothing
else is changed.

::

   N/A   lock         there is no <lock folder>, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  bench        17 of 17 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  structure    7 of 7 items passed, 105 s
           note: latches that are listed: 24
           note: constant outputs that are listed: 18
           note: unread inputs that are listed: 7
   PASS  equiv        6 of 6 items passed, 274 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
             and 3 more
   PASS  antenna      1 of 1 items passed, 413 s
   PASS  placement    3 of 3 items passed, 583 s
   PASS  crossings    6 of 6 items passed, 622 s
           note: declared related, and left to timing where the SDC times them together: clk_core,
             clk_cfg
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are
             not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a
             [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the
             bench
   PASS  gatesim      24 of 24 items passed, 730 s
   PASS  mutants      2 of 2 items passed, 887 s
           note: survivor 9 (all): rtl/cfg_slave.sv:110: slave.cfg_rresp is never reset
   PASS  grid         7 of 7 items passed, 2157 s
   PASS  power        5 of 5 items passed, 2536 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  macros       11 of 11 items passed, 2594 s
   PASS  rtl          6 of 6 items passed, 2602 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
             and 3 more
   PASS  parasitics   3 of 3 items passed, 2781 s
   PASS  electrical   19 of 19 items passed, 2782 s
   PASS  slack        42 of 42 items passed, 2791 s
   PASS  corners      12 of 12 items passed, 2793 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12
             and 0.88
   PASS  exceptions   3 of 3 items passed, 3169 s
   PASS  clocks       16 of 16 items passed, 3169 s
   PASS  constrained  19 of 19 items passed, 3169 s
   PASS  sdc          22 of 22 items passed, 3171 s
   PASS  ir           2 of 2 items passed, 3377 s
           note: static, with ideal supplies: VDD over its 51 pin shapes on TopMetal1; VSS over its 51
             pin shapes on TopMetal1
   PASS  routing      6 of 6 items passed, 4008 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  lvs          11 of 11 items passed, 4088 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
             RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 5481 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
             RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over
             10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dint: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Worst slack by mode and corner (ns), from the run's own extraction (worst paths in
p10_paths.rst):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func, slow
     - +0.0014 (columns.column[5].combiner.entry[0][81] to column[6].combiner.entry[1][79])
     - +0.0858 (bank 6 A_DIN[13])
   * - func, typical
     - +2.1817 (axi_wready to deinterleaver_memory.axi_wdata[2])
     - +0.0409 (bank 6 A_DIN[1])
   * - func, fast
     - +2.9684 (axi_wready to deinterleaver_memory.queue_data[1][28])
     - +0.0112 (bank 6 A_ADDR[0])
   * - shift, slow
     - +17.1265 (scan_lockup_7_0 to slave.access_write_data[12])
     - +0.0857 (bank 6 A_DIN[13])
   * - shift, typical
     - +18.0816
     - +0.0408 (bank 6 A_DIN[1])
   * - shift, fast
     - +18.6320
     - +0.0112 (bank 6 A_ADDR[0])

The layout checks are all clean: antenna, routing (0 router violations, 9,167,064 um of signal
wire), drc (0 markers from the kit's main rules; extra rules and density not run), lvs (SRAMs as
black boxes), macros and grid. The static IR drop is 0.080% on VDD (0.96 mV) and 0.078% on VSS
(0.94 mV), with the supplies ideal at the 51 TopMetal1 pin shapes of each net. Power at the typical
corner on the bench's workload is 79.5 mW: 63.5 mW internal, 16.0 mW switching, 0.04 mW leakage;
33.6 mW of it in the clock network and 10.2 mW in the SRAMs. Die 10,085,373 um2, core 9,945,396 um2,
standard cells 1,919,412 um2. Gate-level simulation of the final netlist passes all 24 runs, with a
frame latency of 7 cycles. Against the record of F3, setup moved from +0.0018 to +0.0014 ns, power
from 79.4 to 79.5 mW and the cell area by 282 um2.

Own checks (F4)
~~~~~~~~~~~~~~~

The own checks ran on the same final database and netlist with ``make signoff-checks THREADS=2
CHECKS_OUT=build/dint/checks_f4``, beside the sign-off run:

::

   pass scan_flush 8 chains of 1468 to 1471 flops, 11751 of 11751 scan flops, at least 10856 bits
        out intact on each
   pass xcheck 0 of 22 control outputs unknown after reset in 148 samples
   pass clock_figures worst skew 0.553 ns (shift slow clk_scan), insertion 2.441 ns (func slow
        clk_core), pair 0.229 ns (shift slow clk_core/clk_cfg/clk_mem) against 0.6, 3.0 and 0.3 ns
   pass hold_report 361 hold buffers, 5895.1 um2, 0.31% of 1919412 um2 of standard cells against
        10% (buffers and um2 by binding corner: slow 0, 0.0; typical 0, 0.0; fast 361, 5895.1; by
        cause: sram_input 251, 4098.8, port_input 36, 587.9, scan_within_tree 58, 947.1, other 16,
        261.3)

All four pass. At the slow corner clk_core's registers are clocked 1.924 to 2.441 ns after the pin
(mean 2.113 ns, skew 0.517 ns), clk_cfg's 2.164 to 2.307 ns (mean 2.209 ns) and clk_mem's 1.888 to
2.053 ns (mean 1.980 ns); the clk_core and clk_cfg means lie 0.096 ns apart. In shift mode the
three trees together span 0.553 ns, with their means 0.229 ns apart. The fast corner reads clk_core
0.867 to 1.171 ns and the three means 0.136 ns apart. The hold report is in hold_report.rst.

Run of F3 (pass P9)
-------------------

`make signoff THREADS=12 SIGNOFF_ARGS=--record` on the flow of commit c4c1109 (RTL of 8c64ac2) ran
the whole sign-off command (`-j 12`) on the final database of P9 from 10:53 on 21 December; the last
check, drc, ended after 6,750 s. The stamps of the earlier stages had been written by a build with
another output path, so make would have run the flow again from the floorplan. The floorplan, scan
and power grid stages did run again and gave databases equal byte for byte to those of a clean
checkout of the same commit. That checkout also gave equal placement, clock tree and detailed
routing databases; its global-routing database differs from this build's in content, which was not
examined. The later stamps were rewritten to the relative path after their hashes were checked
against the files, and make then found every stage up to date. The verdict is **SIGNOFF PASS**: all
29 checks pass, in both modes at all three corners, with the die area inside its goal. The project's
own clock figure check fails on the same database (below), so `make signoff` ends with an error.

The tool's lines (F3)
~~~~~~~~~~~~~~~~~~~~~

Lines are wrapped at 100 characters; nothing else is changed.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  bench        17 of 17 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  structure    7 of 7 items passed, 130 s
           note: latches that are listed: 24
           note: constant outputs that are listed: 18
           note: unread inputs that are listed: 7
   PASS  equiv        6 of 6 items passed, 360 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
             scan_out[4] and 3 more
   PASS  crossings    6 of 6 items passed, 462 s
           note: declared related, and left to timing where the SDC times them together: clk_core,
             clk_cfg
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are
             not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a
             [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the
             bench
   PASS  antenna      1 of 1 items passed, 632 s
   PASS  gatesim      24 of 24 items passed, 928 s
   PASS  grid         7 of 7 items passed, 969 s
   PASS  placement    3 of 3 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 996 s
           note: survivor 9 (all): rtl/cfg_slave.sv:110: slave.cfg_rresp is never reset
   PASS  parasitics   3 of 3 items passed, 2454 s
   PASS  electrical   19 of 19 items passed, 2671 s
   PASS  macros       11 of 11 items passed, 2730 s
   PASS  slack        42 of 42 items passed, 2739 s
   PASS  corners      12 of 12 items passed, 2761 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times
             1.12 and 0.88
   PASS  exceptions   3 of 3 items passed, 3225 s
   PASS  constrained  19 of 19 items passed, 3227 s
   PASS  clocks       16 of 16 items passed, 3228 s
   PASS  sdc          22 of 22 items passed, 3234 s
   PASS  power        5 of 5 items passed, 3250 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          6 of 6 items passed, 3409 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
             scan_out[4] and 3 more
   PASS  ir           2 of 2 items passed, 4256 s
           note: static, with ideal supplies: VDD over its 51 pin shapes on TopMetal1; VSS over its
             51 pin shapes on TopMetal1
   PASS  routing      6 of 6 items passed, 4779 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  lvs          11 of 11 items passed, 5019 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
             RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 6750 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
             RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over
             10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dint: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack by mode and corner (ns), from the run's own extraction:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func, slow
     - +0.002 (columns.column[4].combiner.entry_valid[0] to column[6].combiner.entry[1][79])
     - +0.086 (bank 6 A_DIN[13])
   * - func, typical
     - +2.153
     - +0.041
   * - func, fast
     - +2.952
     - +0.011 (bank 6 A_ADDR[0])
   * - shift, slow
     - +16.846
     - +0.019 (prefetch_write_gray[2] into its synchronizer)
   * - shift, typical
     - +17.937
     - +0.011
   * - shift, fast
     - +18.530
     - +0.011 (bank 6 A_ADDR[0])

The layout checks are all clean: antenna, routing (no opens or shorts, 9,166,840 um of signal
wire), drc (0 markers from the kit's main rules; extra rules and density not run), lvs (SRAMs as
black boxes), macros and grid. The static IR drop is 0.080% on VDD (0.96 mV at
clkbuf_3_7_0_clk_mem) and 0.078% on VSS (0.94 mV), with the supplies ideal at the 51 TopMetal1 pin
shapes of each net. Power at the typical corner on the bench's workload is 79.4 mW: 63.5 mW
internal, 15.9 mW switching, 0.04 mW leakage; 33.5 mW of it in the clock network and 10.2 mW in the
SRAMs. Die 10,085,400 um2, core 9,945,400 um2, standard cells 1,919,130 um2. Gate-level simulation
of the final netlist passes all 24 runs, with a frame latency of 7 cycles.

Own checks (F3)
~~~~~~~~~~~~~~~

::

   pass scan_flush 8 chains of 1468 to 1471 flops, 11751 of 11751 scan flops, at least 10856 bits
        out intact on each
   pass xcheck 0 of 22 control outputs unknown after reset in 148 samples
   fail clock_figures skew 0.604 ns on func slow clk_core, insertion 3.019 ns on func slow
        clk_core, pair 0.307 ns on func slow clk_core/clk_cfg, skew 0.740 ns on shift slow clk_scan
        and 2 more; worst skew 0.740 ns (shift slow clk_scan), insertion 3.019 ns (func slow
        clk_core), pair 0.307 ns (func slow clk_core/clk_cfg) against 0.6, 3.0 and 0.3 ns
   pass hold_report 355 hold buffers, 5797.1 um2, 0.30% of 1919125 um2 of standard cells against
        10% (buffers and um2 by binding corner: slow 0, 0.0; typical 0, 0.0; fast 355, 5797.1; by
        cause: sram_input 251, 4098.8, port_input 36, 587.9, scan_within_tree 58, 947.1, other 10,
        163.3)

The clock figures miss all three limits at the slow corner. clk_core's registers are clocked 2.415 to
3.019 ns after the pin (mean 2.703 ns), clk_cfg's 2.279 to 2.436 ns (mean 2.396 ns) and clk_mem's
2.405 to 2.570 ns. The cause: each clock pin drives the wire to its tree root at the centre of its
registers, and the constraints give the pin the chip's driver, sg13g2_buf_2. On clk_core that is 328
fF, 0.81 ns in the pin alone at 1.04 ns of slew, and the root buffer then takes 0.37 ns more on that
slew. The earliest sinks are two lockup latches and single registers on clock-gated branches. The
fix is the clock ECO stage (runs/closure.rst, Clock figures). This run stays the record of P9, and
sign-off of the pass with that stage replaces it.

Run of F2
---------

`make signoff THREADS=10 SIGNOFF_ARGS=--record` on the flow of commit 70a266d found every stage of
F2 up to date by its inputs' content and ran the whole sign-off command (`-j 10`) on its final
database from 19:59; the last check, drc, ended after 5,901 s. The project's own checks ran beside
it on the same database and netlist (`make signoff-checks THREADS=3
CHECKS_OUT=build/dint/checks_par`), and `make test-signoff-checks` on the same netlist then failed
each of the four on its bad input, as it must. The verdict is SIGNOFF OPEN: 27 checks pass, and
slack and electrical are open.

The tool's lines (F2)
~~~~~~~~~~~~~~~~~~~~~

Lines are wrapped at 100 characters, the build folder is shortened, and the pending list's reason,
which the tool repeats after each open item, is cut to a reference; nothing else is changed.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  structure    7 of 7 items passed, 102 s
           note: latches that are listed: 24
           note: constant outputs that are listed: 18
           note: unread inputs that are listed: 7
   PASS  equiv        6 of 6 items passed, 204 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
             scan_out[4] and 3 more
   PASS  placement    3 of 3 items passed, 485 s
   PASS  gatesim      22 of 22 items passed, 707 s
   PASS  rtl          6 of 6 items passed, 981 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
             scan_out[4] and 3 more
   PASS  mutants      2 of 2 items passed, 986 s
           note: survivor 9 (all): rtl/cfg_slave.sv:110: slave.cfg_rresp is never reset
           note: survivor 105 (control): rtl/read_sequencer.sv:71: 'read_frame_slot ==
             active_slot' inverted, in the logic of sequencer.frame_present
   PASS  crossings    6 of 6 items passed, 1305 s
           note: declared related, and left to timing where the SDC times them together: clk_core,
             clk_cfg
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks,
             are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a
             [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to
             the bench
   PASS  power        5 of 5 items passed, 2770 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  grid         7 of 7 items passed, 2842 s
   PASS  antenna      1 of 1 items passed, 3207 s
   PASS  parasitics   3 of 3 items passed, 3873 s
   OPEN  electrical   15 of 19 items passed, 3874 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst banks[6].port.sram.macro/A_ADDR[9]
             0.6465 ns (at most 0.5952), prefetch_buffer.macro/A_ADDR[0] 0.6265 ns (at most 0.5952)
             [open: run F2's own extraction at the slow corner leaves 4 slew violations at SRAM
             inputs (worst banks[6] A_ADDR[9] at 0.64 ns against 0.595 ns), 5 fanout violations on
             the ECO round's new buffers (up to 13 against 8) and 3 capacitance violations of up to
             0.32 pF against 0.30 pF]
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout59823/X 320.2 fF (at
             most 300), combine_buffer.macro/B_DOUT[22] 69.02 fF (at most 64) [open: run F2's own
             extraction at the slow corner leaves 4 slew violations at SRAM inputs (worst banks[6]
             A_ADDR[9] at 0.64 ns against 0.595 ns), 5 fanout violations on the ECO round's new
             buffers (up to 13 against 8) and 3 capacitance violations of up to 0.32 pF against 0.30
             pF]
           fail slew/shift/slow_1p08V_125C: 4 pins over; worst banks[6].port.sram.macro/A_ADDR[9]
             0.6465 ns (at most 0.5952), prefetch_buffer.macro/A_ADDR[0] 0.6265 ns (at most 0.5952)
             [open: run F2's own extraction at the slow corner leaves 4 slew violations at SRAM
             inputs (worst banks[6] A_ADDR[9] at 0.64 ns against 0.595 ns), 5 fanout violations on
             the ECO round's new buffers (up to 13 against 8) and 3 capacitance violations of up to
             0.32 pF against 0.30 pF]
           fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst fanout59823/X 320.2 fF (at
             most 300), combine_buffer.macro/B_DOUT[22] 69.02 fF (at most 64) [open: run F2's own
             extraction at the slow corner leaves 4 slew violations at SRAM inputs (worst banks[6]
             A_ADDR[9] at 0.64 ns against 0.595 ns), 5 fanout violations on the ECO round's new
             buffers (up to 13 against 8) and 3 capacitance violations of up to 0.32 pF against 0.30
             pF]
           note: antenna diodes count as capacitance, and not as fanout
   OPEN  slack        40 of 42 items passed, 3884 s
           fail setup/func/slow_1p08V_125C: -0.80488 ns (at least 0),
             sequencer.beat_row[10]$_DFFE_PP_/Q to
             columns.column[1].combiner.entry[1][3]$_DFFE_PP_/D; 85 of 24708 endpoints miss, by
             14.27 ns in all [open: func slow setup misses after the ECO round of run F2: the flow's
             own extraction reads -0.757 ns (sequencer.beat_row[10] to a combiner entry), since the
             round's repair_design built buffer trees on new nets without parasitics and their
             routed wires came out long]
           fail hold/shift/fast_1p32V_m40C: -0.006666 ns (at least 0),
             deinterleaver_memory.mem_done$_DFFE_PN0P_/Q to
             deinterleaver_core.flag_sync.first_stage[0]$_DFF_PN0_/D; 3 of 24708 endpoints miss, by
             0.01099 ns in all [open: func slow setup misses after the ECO round of run F2: the
             flow's own extraction reads -0.757 ns (sequencer.beat_row[10] to a combiner entry),
             since the round's repair_design built buffer trees on new nets without parasitics and
             their routed wires came out long]
           note: the worst paths are in build/dint/signoff/full/timing/MODE/CORNER/setup.rpt and
             hold.rpt
   PASS  corners      12 of 12 items passed, 3888 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times
             1.12 and 0.88
   PASS  ir           2 of 2 items passed, 4094 s
           note: static, with ideal supplies: VDD over its 51 pin shapes on TopMetal1; VSS over
             its 51 pin shapes on TopMetal1
   PASS  lvs          11 of 11 items passed, 4426 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
             RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  exceptions   3 of 3 items passed, 4693 s
   PASS  clocks       16 of 16 items passed, 4694 s
   PASS  constrained  19 of 19 items passed, 4694 s
   PASS  sdc          22 of 22 items passed, 4695 s
   PASS  routing      6 of 6 items passed, 4865 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  macros       11 of 11 items passed, 4874 s
   PASS  drc          3 of 3 items passed, 5901 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
             RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of
             over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dint (not signed off): 27 passed; open: slack, electrical; not applicable: frozen,
     rebuilt, levels, faults, record

Open items (F2)
~~~~~~~~~~~~~~~

- Timing, slack: functional setup at the slow corner is -0.805 ns at 85 of 24,708 endpoints (TNS
  -14.27 ns), from sequencer.beat_row[10] to columns.column[1].combiner.entry[1][3]. The path passes
  buffers that the ECO round's repair_design added on nets with no parasitics yet; after routing,
  each sg13g2_buf_1 of them drives 90 to 120 fF (runs/routing.rst, Second pass). Hold in shift mode
  at the fast corner is -0.007 ns at 3 endpoints, from deinterleaver_memory.mem_done into
  deinterleaver_core.flag_sync. Functional mode treats that path as a crossing, and the flow repairs
  hold with the functional constraints alone.
- Timing, electrical: at the slow corner, in both modes, 4 slews at SRAM inputs (worst bank 6's
  A_ADDR[9] at 0.647 ns against 0.595 ns) and 3 loads (worst fanout59823 at 320 fF against 300 fF).
  The typical and fast corners and all fanouts pass. F1 had 36 slews and 59 loads over at the slow
  corner.

Everything else passes, with the layout checks all clean: antenna, routing (0 router violations, no
opens or shorts, 8,884,564 um of signal wire), drc (0 markers from 590 main rules), lvs, macros,
grid and ir. The static IR drop is 0.084% on VDD (1.0 mV) and 0.063% on VSS (0.75 mV), with the
supplies ideal at the TopMetal1 pin shapes. Power at the typical corner on the bench's workload is
77.8 mW, 33.4 mW of it in the clock network.

Worst slack by mode and corner (ns), from the run's own extraction:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func, slow
     - -0.805
     - +0.100
   * - func, typical
     - +1.918
     - +0.060
   * - func, fast
     - +2.729
     - +0.025
   * - shift, slow
     - +16.790
     - +0.100
   * - shift, typical
     - +17.903
     - +0.060
   * - shift, fast
     - +18.574
     - -0.007

Own checks (F2)
~~~~~~~~~~~~~~~

::

   pass scan_flush 8 chains of 1468 to 1471 flops, 11751 of 11751 scan flops, at least 10856 bits
        out intact on each
   pass xcheck 0 of 22 control outputs unknown after reset in 148 samples
   pass clock_figures worst skew 0.398 ns (shift slow clk_scan), insertion 1.529 ns (func slow
        clk_mem), pair 0.162 ns (shift slow clk_core/clk_cfg/clk_mem) against 0.6, 3.0 and 0.3 ns
   pass hold_report 643 hold buffers, 10500.2 um2, 0.63% of 1670059 um2 of standard cells against
        10% (by binding corner: slow 1567.7, fast 8932.5 um2; by cause: sram_input 7266.8,
        clk_core/clk_cfg 32.7, port_input 767.5, scan_within_tree 2286.2, other 147.0 um2)

All four pass. The chains now end on reset registers, so no scan_out bit is unknown after reset.

Run of F1
---------

`make signoff THREADS=6 SIGNOFF_ARGS=--record` found every stage of run F1 (runs/routing.rst) up to
date by its inputs' content, so it ran only the whole sign-off command (`signoff run
signoff/dint.toml -j 6 --record`) on the final database of F1 and then the project's own checks on
the same database and netlist. It is the first complete sign-off run of the block: every check
ended, and the run wrote runs/signoff.csv (since replaced by the run of F2). It took 111 minutes
(6,669 s for the last check, ir).

The configuration leaves out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release
of a design over 10,000 cells does; an earlier attempt with them had not ended after 75 minutes,
since they run flat on one thread over the 10 mm2 core. The main rules (590) ran in full. The
density rules were not run: the layout has no metal fill yet.

The tool's lines (F1)
~~~~~~~~~~~~~~~~~~~~~

Lines are wrapped at 100 characters and the build folder is shortened; nothing else is changed.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 108 s
           note: latches that are listed: 24
           note: constant outputs that are listed: 18
           note: unread inputs that are listed: 7
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  bench        16 of 16 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 251 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
             scan_out[4] and 3 more
   PASS  grid         7 of 7 items passed, 688 s
   PASS  placement    3 of 3 items passed, 740 s
   PASS  gatesim      22 of 22 items passed, 1342 s
   OPEN  antenna      0 of 1 items passed, 1597 s
           fail nets: 6 nets break an antenna rule: banks[5].port.command_data[33] on Metal4 at
             hold59519/A (ratio 838.69, at most 200.00), banks[6].port.command_data[36] on Metal4 at
             hold59504/A (ratio 393.76, at most 200.00), banks[6].port.command_mask[0] on Metal3 at
             hold59485/A (ratio 216.94, at most 200.00) and 3 more; see
             build/dint/signoff/full/antenna/antenna.rpt [open: 6 nets break the antenna rule after
             the ECO round, worst banks[5].port.command_data[33] on Metal4 at hold59519/A (ratio
             838.69 against 200); the round's reroute has no antenna repair yet]
   PASS  mutants      2 of 2 items passed, 4552 s
           note: survivor 9 (all): rtl/cfg_slave.sv:110: slave.cfg_rresp is never reset
           note: survivor 105 (control): rtl/read_sequencer.sv:71: 'read_frame_slot ==
             active_slot' inverted, in the logic of sequencer.frame_present
   FAIL  routing      6 of 7 items passed, 4813 s
           fail pending/*: nothing fails under the pending row dint:routing: remove the row
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   FAIL  macros       11 of 12 items passed, 4813 s
           fail pending/*: nothing fails under the pending row dint:macros: remove the row
   PASS  rtl          6 of 6 items passed, 4813 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3],
             scan_out[4] and 3 more
   PASS  lvs          11 of 11 items passed, 4948 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
             RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  parasitics   3 of 3 items passed, 5074 s
   OPEN  electrical   7 of 19 items passed, 5074 s
           fail slew/func/slow_1p08V_125C: 36 pins over; worst banks[0].port.sram.macro/A_MEN
             1.338 ns (at most 0.5952), combine_buffer.macro/A_DIN[14] 1.051 ns (at most 0.5952)
             [open: func slow: 37 slew, 60 capacitance and 29 fanout violations, worst bank 0 A_MEN
             at 1.338 ns against the SRAM's 0.595 ns, deinterleaver_memory.capture_data[2] Q driving
             461 fF against 300 fF, and place41413 with fanout 18; repair_design does not run after
             global routing's last change nor in the ECO round]
           fail capacitance/func/slow_1p08V_125C: 59 pins over; worst
             deinterleaver_memory.capture_data[2]$_DFF_P_/Q 461.2 fF (at most 300),
             deinterleaver_memory.capture_data[10]$_DFF_P_/Q 457.7 fF (at most 300) [open: func
             slow: 37 slew, 60 capacitance and 29 fanout violations, worst bank 0 A_MEN at 1.338 ns
             against the SRAM's 0.595 ns, deinterleaver_memory.capture_data[2] Q driving 461 fF
             against 300 fF, and place41413 with fanout 18; repair_design does not run after global
             routing's last change nor in the ECO round]
           fail slew/func/typ_1p20V_25C: 3 pins over; worst banks[0].port.sram.macro/A_MEN 0.8002
             ns (at most 0.476), combine_buffer.macro/A_DIN[14] 0.6285 ns (at most 0.476) [open:
             func slow: 37 slew, 60 capacitance and 29 fanout violations, worst bank 0 A_MEN at
             1.338 ns against the SRAM's 0.595 ns, deinterleaver_memory.capture_data[2] Q driving
             461 fF against 300 fF, and place41413 with fanout 18; repair_design does not run after
             global routing's last change nor in the ECO round]
           fail capacitance/func/typ_1p20V_25C: 39 pins over; worst
             deinterleaver_memory.capture_data[2]$_DFF_P_/Q 412.8 fF (at most 300),
             deinterleaver_memory.capture_data[10]$_DFF_P_/Q 409.7 fF (at most 300) [open: func
             slow: 37 slew, 60 capacitance and 29 fanout violations, worst bank 0 A_MEN at 1.338 ns
             against the SRAM's 0.595 ns, deinterleaver_memory.capture_data[2] Q driving 461 fF
             against 300 fF, and place41413 with fanout 18; repair_design does not run after global
             routing's last change nor in the ECO round]
           fail slew/func/fast_1p32V_m40C: 1 pins over; worst banks[0].port.sram.macro/A_MEN
             0.4875 ns (at most 0.38) [open: func slow: 37 slew, 60 capacitance and 29 fanout
             violations, worst bank 0 A_MEN at 1.338 ns against the SRAM's 0.595 ns,
             deinterleaver_memory.capture_data[2] Q driving 461 fF against 300 fF, and place41413
             with fanout 18; repair_design does not run after global routing's last change nor in
             the ECO round]
           fail capacitance/func/fast_1p32V_m40C: 17 pins over; worst
             deinterleaver_memory.capture_data[2]$_DFF_P_/Q 364.4 fF (at most 300),
             deinterleaver_memory.capture_data[10]$_DFF_P_/Q 361.7 fF (at most 300) [open: func
             slow: 37 slew, 60 capacitance and 29 fanout violations, worst bank 0 A_MEN at 1.338 ns
             against the SRAM's 0.595 ns, deinterleaver_memory.capture_data[2] Q driving 461 fF
             against 300 fF, and place41413 with fanout 18; repair_design does not run after global
             routing's last change nor in the ECO round]
           fail slew/shift/slow_1p08V_125C: 36 pins over; worst banks[0].port.sram.macro/A_MEN
             1.338 ns (at most 0.5952), combine_buffer.macro/A_DIN[14] 1.051 ns (at most 0.5952)
             [open: func slow: 37 slew, 60 capacitance and 29 fanout violations, worst bank 0 A_MEN
             at 1.338 ns against the SRAM's 0.595 ns, deinterleaver_memory.capture_data[2] Q driving
             461 fF against 300 fF, and place41413 with fanout 18; repair_design does not run after
             global routing's last change nor in the ECO round]
           fail capacitance/shift/slow_1p08V_125C: 59 pins over; worst
             deinterleaver_memory.capture_data[2]$_DFF_P_/Q 461.2 fF (at most 300),
             deinterleaver_memory.capture_data[10]$_DFF_P_/Q 457.7 fF (at most 300) [open: func
             slow: 37 slew, 60 capacitance and 29 fanout violations, worst bank 0 A_MEN at 1.338 ns
             against the SRAM's 0.595 ns, deinterleaver_memory.capture_data[2] Q driving 461 fF
             against 300 fF, and place41413 with fanout 18; repair_design does not run after global
             routing's last change nor in the ECO round]
           fail slew/shift/typ_1p20V_25C: 3 pins over; worst banks[0].port.sram.macro/A_MEN 0.8002
             ns (at most 0.476), combine_buffer.macro/A_DIN[14] 0.6285 ns (at most 0.476) [open:
             func slow: 37 slew, 60 capacitance and 29 fanout violations, worst bank 0 A_MEN at
             1.338 ns against the SRAM's 0.595 ns, deinterleaver_memory.capture_data[2] Q driving
             461 fF against 300 fF, and place41413 with fanout 18; repair_design does not run after
             global routing's last change nor in the ECO round]
           fail capacitance/shift/typ_1p20V_25C: 39 pins over; worst
             deinterleaver_memory.capture_data[2]$_DFF_P_/Q 412.8 fF (at most 300),
             deinterleaver_memory.capture_data[10]$_DFF_P_/Q 409.7 fF (at most 300) [open: func
             slow: 37 slew, 60 capacitance and 29 fanout violations, worst bank 0 A_MEN at 1.338 ns
             against the SRAM's 0.595 ns, deinterleaver_memory.capture_data[2] Q driving 461 fF
             against 300 fF, and place41413 with fanout 18; repair_design does not run after global
             routing's last change nor in the ECO round]
           fail slew/shift/fast_1p32V_m40C: 1 pins over; worst banks[0].port.sram.macro/A_MEN
             0.4875 ns (at most 0.38) [open: func slow: 37 slew, 60 capacitance and 29 fanout
             violations, worst bank 0 A_MEN at 1.338 ns against the SRAM's 0.595 ns,
             deinterleaver_memory.capture_data[2] Q driving 461 fF against 300 fF, and place41413
             with fanout 18; repair_design does not run after global routing's last change nor in
             the ECO round]
           fail capacitance/shift/fast_1p32V_m40C: 17 pins over; worst
             deinterleaver_memory.capture_data[2]$_DFF_P_/Q 364.4 fF (at most 300),
             deinterleaver_memory.capture_data[10]$_DFF_P_/Q 361.7 fF (at most 300) [open: func
             slow: 37 slew, 60 capacitance and 29 fanout violations, worst bank 0 A_MEN at 1.338 ns
             against the SRAM's 0.595 ns, deinterleaver_memory.capture_data[2] Q driving 461 fF
             against 300 fF, and place41413 with fanout 18; repair_design does not run after global
             routing's last change nor in the ECO round]
           note: antenna diodes count as capacitance, and not as fanout
   OPEN  slack        41 of 42 items passed, 5088 s
           fail setup/func/slow_1p08V_125C: -0.15107 ns (at least 0),
             slave.access_address[6]$_DFFE_PN0P_/Q to
             core_registers.bridge_read_data[4]$_DFFE_PN0P_/D; 18 of 24708 endpoints miss, by 0.7381
             ns in all [open: func slow setup -0.151 ns, 18 of 24,708 endpoints missing by 0.738 ns
             in all (worst slave.access_address[6] to core_registers.bridge_read_data[4], clk_cfg to
             clk_core); every other mode and corner meets setup and hold; the ECO round's reroute
             undid part of its repair and no second round was run]
           note: the worst paths are in build/dint/signoff/full/timing/MODE/CORNER/setup.rpt and
             hold.rpt
   PASS  corners      12 of 12 items passed, 5090 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times
             1.12 and 0.88
   PASS  crossings    6 of 6 items passed, 5301 s
           note: declared related, and left to timing where the SDC times them together: clk_core,
             clk_cfg
           note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks,
             are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a
             [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to
             the bench
   PASS  power        5 of 5 items passed, 5850 s
           note: activity comes from a run without cell delays, so glitch power is left out
   FAIL  exceptions   3 of 4 items passed, 6206 s
           fail pending/*: nothing fails under the pending row dint:exceptions: remove the row
   FAIL  clocks       16 of 17 items passed, 6206 s
           fail pending/*: nothing fails under the pending row dint:clocks: remove the row
   FAIL  constrained  19 of 20 items passed, 6206 s
           fail pending/*: nothing fails under the pending row dint:constrained: remove the row
   FAIL  sdc          22 of 23 items passed, 6208 s
           fail pending/*: nothing fails under the pending row dint:sdc: remove the row
   FAIL  drc          3 of 4 items passed, 6222 s
           fail pending/*: nothing fails under the pending row dint:drc: remove the row
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
             RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of
             over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 6669 s
           note: static, with ideal supplies: VDD over its 51 pin shapes on TopMetal1; VSS over
             its 51 pin shapes on TopMetal1
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row dint:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dint (not signed off): 19 passed; failed: macros, routing, drc, clocks, sdc,
     constrained, exceptions, record; open: antenna, slack, electrical; not applicable: frozen,
     rebuilt, levels, faults

Verdict by class (F1)
~~~~~~~~~~~~~~~~~~~~~

The verdict is SIGNOFF FAIL. Eight checks failed only because their pending rows, written before the
final database existed, named misses that the run did not find: macros, routing, drc, clocks, sdc,
constrained, exceptions and record. Those rows are now removed. What remains open:

- Timing, slack: functional setup at the slow corner, -0.151 ns at 18 of 24,708 endpoints (TNS
  -0.738 ns), on the clk_cfg to clk_core bridge read data. Every other mode and corner meets setup
  and hold; worst hold is +0.010 ns at the fast corner.
- Timing, electrical: in both modes alike, 36, 3 and 1 slew violations and 59, 39 and 17
  capacitance violations at the slow, typical and fast corners. The worst slew is bank 0's A_MEN at
  1.338 ns against the SRAM's 0.595 ns; the worst load is
  deinterleaver_memory.capture_data[2]'s Q at 461 fF against 300 fF. Fanout passes (at most 8).
- Layout, antenna: 6 nets that the ECO round rerouted to its hold buffers, worst ratio 838.69
  against 200.
- Own checks: xcheck (below).

Passed: lock, design, size, structure, coverage, bench, equiv, grid, placement, gatesim, mutants,
rtl, lvs, parasitics, corners, crossings, power, ir and goals; and, once their stale rows are taken
away, macros, routing (0 router violations, no opens or shorts, 8,864,717 um of signal wire),
drc (0 markers from the main rules), clocks (clock pin slew at most 64.9 ps, port register skew at
most 0.314 ns against 0.5 ns), sdc, constrained (52,053 timed endpoints, none unconstrained) and
exceptions (12, each with its reason, 258 excepted endpoints). Not applicable: frozen, rebuilt,
levels and faults.

Power at the typical corner on the bench's workload is 77.8 mW: internal 62.1, switching 15.7 and
leakage 0.04 mW; 33.4 mW of it in the clock network. The static IR drop at that power is 0.084% on
VDD (1.01 mV at clkbuf_3_3_0_clk_mem) and 0.063% on VSS, with the supplies ideal at the TopMetal1
pin shapes.

Timing (F1)
~~~~~~~~~~~

Worst slack by mode and corner (ns), from the run's own extraction:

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
   * - shift, slow
     - +16.658
     - +0.077
   * - shift, typical
     - +17.951
     - +0.042
   * - shift, fast
     - +18.662
     - +0.010

The setup miss runs from slave.access_address[6] (clk_cfg) to core_registers.bridge_read_data[4]
(clk_core). On the flow's own extraction the same path shows where the time goes: a sg13g2_nor2_2
drives 348 fF at a 2.23 ns slew (1.72 ns of delay) and a sg13g2_o21ai_1 drives 136 fF at 2.03 ns
(1.64 ns). Both are under the kit's 2.51 ns slew limit, so repair_design left them alone.

Own checks (F1)
~~~~~~~~~~~~~~~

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

The xcheck miss: seven chains end on registers that have no reset (for example
banks[0].port.read_data[5]), so in the four-state simulation their scan_out bits stay unknown after
reset while scan_mode is low. The synthesized netlist, where scan_out is tied low, passes the same
check. `make test-signoff-checks` ran each of the four own checks on its bad input in the earlier,
incomplete run on the same database, and each failed as it must.

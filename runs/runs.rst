Runs
====

Each row is one run of the flow or of a check that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.33 ns setup uncertainty, with parasitics estimated from
placement up to row C6 and from global routing in row G1. Rows P1 to P4 have ideal clocks, so their
hold figures are only indicative. The commit is the last one in the tree the run was built from; P1
and P3 also held uncommitted edits of the units that were committed shortly after.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_core / clk_cfg / clk_mem (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - P1
     - c72ae13
     - placement, RTL without the time deinterleaver, two tables
     - -1.202 / +2.962 / none
     - -277.278
     - -0.590 (SRAM inputs)
     - not run
     - not run
     - 1,579,366
   * - P2
     - 83532f2
     - placement with setup repair on the legal placement, same RTL
     - +0.006 / +2.186 / none
     - 0
     - not recorded
     - not run
     - not run
     - 1,411,669
   * - P3
     - 777e02e
     - placement, full RTL with the time deinterleaver, one table
     - +0.010 / +2.859 / -0.620
     - -26.468 (clk_mem)
     - not recorded
     - not run
     - not run
     - 1,558,334
   * - P4
     - c491d81
     - placement, write response registered in tdi_mem
     - +0.018 / +2.849 / +0.280
     - 0
     - -0.552 (SRAM inputs)
     - not run
     - not run
     - 1,542,848
   * - C5
     - 0ac9a65
     - clock trees on the P4 placement, setup and hold repair at the slow corner (record Clock trees
       C1 to C5)
     - +0.019 / +2.449 / +0.406
     - 0
     - +0.031 (slow corner only, 126 hold buffers)
     - not run
     - not run
     - 1,653,706

   * - C6
     - 0437aba
     - clock trees on the P4 placement (rebuilt to the same figures), repair at the slow and fast
       corners (record First pass to GDS)
     - +0.019 / +2.449 / +0.407
     - 0
     - +0.030 (slow and fast, 349 hold buffers)
     - not run
     - not run
     - 1,656,718
   * - G1
     - 0437aba
     - global routing with repair, antenna diodes and fill
     - +0.064 / +3.551 / +0.102
     - 0
     - +0.030 (127 more hold buffers)
     - 0
     - not run
     - 1,662,143
   * - R1
     - 0437aba
     - detailed routing with the fill in place; stopped while removing the fill for diodes, not saved
     - not read
     - not read
     - not read
     - 0
     - 0 router violations, 32 antenna
     - not read
   * - R2
     - 0ee3975
     - detailed routing with the fill out, two antenna rounds (61 diodes)
     - -1.236 (worst of all clocks, slow extraction scaled 1.11)
     - not read
     - -0.078 (fast)
     - 0
     - 0 router violations, 0 antenna
     - not read
   * - F1
     - 6f58197
     - ECO round (69 resized cells, 33 hold buffers, 318 nets rerouted), fill, final database and GDS
     - -0.089 (worst of all clocks); sign-off -0.151
     - not read
     - -0.008 (fast)
     - 0
     - 0 router violations, 6 antenna, 0 markers from the kit's main rules (sign-off)
     - not read
   * - P5
     - 70a266d
     - placement with chains ending on reset registers (106,461 cells, 58.08%)
     - +0.018 / +2.849 / +0.280
     - 0
     - not read
     - not run
     - not run
     - 1,542,928
   * - C7
     - 70a266d
     - clock trees, repair at slow and fast (348 hold buffers)
     - +0.016 / +2.449 / +0.407
     - 0
     - not read
     - not run
     - not run
     - 1,656,781
   * - G2
     - 70a266d
     - global routing with repair_design at a 30% margin before and after setup repair
     - +0.051 / +3.408 / +0.110
     - 0
     - not read
     - 0
     - not run
     - 1,666,240
   * - R3
     - 70a266d
     - detailed routing, two antenna rounds (59 diodes)
     - -1.443 (worst of all clocks, slow extraction scaled 1.11)
     - not read
     - -0.133 (slow), -0.094 (fast)
     - 0
     - 0 router violations, 0 antenna
     - not read
   * - F2
     - 70a266d
     - ECO round with repair_design (188 buffers), 77 resized cells, 79 hold buffers, 816 nets rerouted, two antenna rounds (71 diodes); fill, final database and GDS
     - -0.757 (worst of all clocks)
     - not read
     - +0.005 (fast)
     - 0
     - 0 router violations, 0 antenna (flow)
     - not read
   * - P6
     - 722b58b
     - closure flow on the RTL of 8c64ac2 (fitted RC, pin cells, wires over 400 um buffered, no buf_1
       or nor4), 8 threads from synthesis (record closure.rst)
     - +0.023 / +3.309 / +0.442
     - 0
     - -0.518 (ideal clocks)
     - not run
     - not run
     - 1,764,511
   * - C8
     - 722b58b
     - clock trees on P6, with the scan clock in the hold repair
     - +0.001 / +3.064 / +0.154
     - 0
     - +0.030 (273 hold buffers)
     - not run
     - not run
     - 1,879,007
   * - G3
     - b283f40
     - global routing on C8; stopped with GRT-0116 after 68 extra iterations, overflow over the two
       time deinterleaver buffers
     - not read
     - not read
     - not read
     - 5,231
     - not run
     - not read
   * - P7
     - 7d40cc5
     - placement with no pin cells in the bands between facing macros, setup repaired to +0.3 ns, 12
       threads from synthesis (the same netlist as P6)
     - +0.335 / +3.309 / +0.341
     - 0
     - -0.518 (ideal clocks)
     - not run
     - not run
     - 1,760,768
   * - C9
     - 7d40cc5
     - clock trees on P7
     - +0.104 / +3.058 / +0.164
     - 0
     - +0.031
     - not run
     - not run
     - 1,876,088
   * - G4
     - 7d40cc5
     - global routing on C9; stopped with GRT-0116 after 100 extra iterations, overflow in the band
       between the two time deinterleaver buffers
     - not read
     - not read
     - not read
     - 226
     - not run
     - not read
   * - E1
     - 7d40cc5
     - trial ECO round on the R3 database, 4 threads: extraction figures read back, setup repaired to
       +0.045 ns against its target, then 787 routed nets rebuffered; stopped in detailed routing
     - -1.510 before the round (worst of all clocks)
     - not read
     - -0.131 before the round
     - not run
     - 21,248 at 60% of the first pass, stopped
     - not read
   * - P8
     - fe5abf1
     - placement with the band between the buffers widened to 60 um; stopped in the clock tree step,
       since the 60 um look-ahead for facing macros left no pin out
     - +0.301 / +3.349 / not read
     - 0
     - ideal clocks
     - not run
     - not run
     - 1,769,287
   * - P9
     - 945411e
     - placement with the 60 um band and a 100 um look-ahead (1,009 pin buffers, 382 registers moved),
       12 threads from synthesis
     - +0.301 / +3.349 / +0.369
     - 0
     - -0.508 (ideal clocks)
     - not run
     - not run
     - 1,765,413
   * - C10
     - 945411e
     - clock trees on P9
     - +0.146 / +3.124 / +0.276
     - 0
     - +0.030
     - not run
     - not run
     - 1,878,886
   * - G5
     - 945411e
     - global routing of C10 with repair on the fitted estimate: setup repair from -0.674 to +0.045 ns
       (155 resized, 34 buffers), then electrical and hold repair; 1 slew miss (bank 0 A_CLK, 0.39
       against 0.38 ns) and the clk_cfg root buffer's fanout of 16 left
     - -0.077 / +2.879 / +0.230
     - -0.160
     - -0.035 (bank 0 A_ADDR[10], fast corner)
     - 0
     - not run
     - 1,918,828
   * - R4
     - 945411e
     - detailed routing of G5, two antenna repair rounds (21 diodes), extracted at three corners with
       capacitance scaled 1.12 and 0.88; 1 load miss (0.31 against 0.30 pF) and the clk_cfg root's
       fanout of 16 left
     - -0.117 (worst of all clocks)
     - not read
     - -0.002 (fast corner)
     - 0
     - 0 router violations, 0 antenna violations
     - 1,918,828 (G5)
   * - E3
     - 945411e
     - first ECO round on R4 (12 changed cells, 32 rerouted nets, 4 hold buffers), extracted; judged
       by ``signoff run --only slack,electrical``: every slack item passes in both modes at all three
       corners, electrical open only on the clk_cfg root's fanout of 16; the loop was stopped in its
       second round to add the clock driver split (548aba2)
     - +0.011 (flow and sign-off alike)
     - 0
     - +0.011 (func fast; sign-off)
     - 0
     - 0 router violations, 0 antenna violations
     - not read
   * - E4
     - c4c1109
     - ECO loop from R4 again, round 1 with the clock driver split (14 changed cells, 35 rerouted nets,
       clkbuf_0_clk_cfg cloned); judged by ``signoff run --only slack,electrical``: every slack and
       electrical item passes in both modes at all three corners
     - +0.002 (flow), +0.0018 (sign-off)
     - 0
     - +0.011 (func fast; flow and sign-off)
     - 0
     - 0 router violations, 0 antenna violations
     - not read
   * - E5
     - c4c1109
     - ECO round 2: one pin swap, reroute and extraction unchanged at +0.002 ns; the loop stops on no
       gain and keeps E4's database
     - +0.002
     - 0
     - +0.011
     - 0
     - not read
     - not read
   * - F3
     - c4c1109
     - final stage of P9 on E4's database (fill, GDS); complete sign-off run SIGNOFF PASS, 29 of 29
       checks (signoff.rst); own clock check fails: clk_core 3.019 ns insertion, 0.604 ns skew,
       0.307 ns from clk_cfg at the slow corner
     - +0.0018 (sign-off)
     - 0
     - +0.011 (func fast, sign-off)
     - 0
     - 0 markers (main rules)
     - 1,919,130
   * - K1
     - 2decac1
     - clock ECO on the routed database of P10, a clean checkout equal to P9 through detailed routing:
       pin buffers on the three clocks, 6 sink delays, 3 root delay cells resized (closure.rst, Clock
       figures); own clock check on its extraction: clk_core 2.439 ns insertion, 0.515 ns skew, three
       means 0.276 ns apart
     - -0.116 (flow)
     - not read
     - -0.022 (flow, fast corner)
     - 0
     - not read
     - not read
   * - E6
     - c3788a6
     - P10 from an empty build/ (equal to P9 through detailed routing, clock ECO as K1); ECO loop
       round 1 on the clock ECO's database: 20 changed cells (10 hold buffers, 2 clock driver
       clones), 47 rerouted nets, no antenna round (closure.rst, The final pass P10)
     - +0.001 (flow)
     - 0
     - +0.011 (fast corner, flow)
     - 0
     - 0 router violations, 0 antenna violations
     - not read
   * - E7
     - c3788a6
     - ECO loop round 2: no change; the loop stops on no gain and keeps E6
     - +0.001 (flow)
     - 0
     - +0.011 (flow)
     - 0
     - not read
     - not read
   * - F4
     - c3788a6
     - final stage of P10 on E6's database (fill, GDS); complete sign-off run with --record
       (signoff.rst): SIGNOFF PASS, 28 checks pass and lock N/A (no lock folder beside the checkout);
       own checks pass: clock skew 0.553 ns, insertion 2.441 ns, means 0.229 ns apart; hold buffers
       0.31%
     - +0.0014 (sign-off)
     - 0
     - +0.011 (func fast, sign-off)
     - 0
     - 0 markers (main rules)
     - 1,919,412
   * - release run
     - 711363d
     - F4's database again, the same checkout with the lock folder beside it: `make signoff` without
       --record (signoff.rst, Release run of 1.0): SIGNOFF PASS, 30 checks pass, lock and record among
       them; own checks pass with F4's figures; `make views`, check-views and test-check-views at
       7374583
     - +0.0014 (sign-off)
     - 0
     - +0.011 (func fast, sign-off)
     - 0
     - 0 markers (main rules)
     - 1,919,412
   * - E2
     - 2cf1343
     - trial ECO round on the R3 database, 3 threads, without the long-wire rule: 64 resized cells, one
       buffer, 30 nets repaired, 29 hold buffers; reroute's first pass clean; stopped in its antenna
       reroute
     - -1.510 before the round (worst of all clocks)
     - not read
     - -0.131 before the round
     - not run
     - 0 after the first pass of the reroute
     - not read
   * - P12
     - 76d5f32
     - placement from an empty build/ on the RTL with the time deinterleaver's clock gates and the
       0.8 ns slew target, 12 threads
     - +0.313 / +3.327 / +0.367
     - 0
     - -0.484 (ideal clocks)
     - not run
     - not run
     - 1,781,590
   * - C12
     - 0ad7f8e
     - clock trees on P12 (clock_power.rst, Run C12): every tree target of the stage passes per
       tree; the own clock check fails shift slow skew 0.604 ns against 0.6 ns
     - +0.054 / +3.168 / +0.529
     - 0
     - +0.030
     - not run
     - not run
     - not read
   * - G12
     - 0ad7f8e
     - global routing of C12 with repair; detailed routing not started
     - -0.287 / +2.919 / +0.310
     - -2.161
     - +0.032
     - not read
     - not run
     - 1,870,924
   * - C13
     - f5b8053
     - clock trees on a placement equal to P12 (rebuilt from an empty build/, every placement figure
       equal); the delay chain rule drops delaybuf_1 and delaybuf_2 of clk_core; insertion
       1.650 / 1.941 / 2.104 ns (min / mean / max), skew 0.453 ns; the own clock check on placement
       parasitics passes at 0.468 ns shift skew (slow) and 0.282 ns (fast)
     - +0.054 / +3.168 / +0.529
     - 0
     - +0.030
     - not run
     - not run
     - 1,820,204
   * - G13
     - f5b8053
     - global routing of C13 with repair; setup repair starts at -0.335 ns and stops at -0.091 ns on
       bank read paths, which read -0.335 ns again at the stage's end: the output registers of bank 4
       and of 56 bank 0 pins lie 1.5 to 2.3 mm from their SRAM pins behind 12 repeaters (1.7 ns),
       bank 4 because timing-driven placement had buffered those nets before the pin step and
       bank 0 because its pins face the write-combining buffer; detailed routing not started
     - -0.335 / +2.926 / +0.313
     - -2.721
     - +0.030
     - not read
     - not run
     - 1,871,071
   * - P14
     - f5b8053 with an uncommitted flow/place.tcl
     - placement: the SRAM pin step now removes the buffers that timing-driven placement put ahead
       of an output register (104 buffers) and puts the registers of pins that face another macro
       at the nearer end of the band between them; 544 output registers moved, against 360 in P12
     - +0.577 / +3.327 / +0.259
     - 0
     - -0.484 (ideal clocks)
     - not run
     - not run
     - 1,798,847
   * - C14
     - as P14
     - clock trees on P14; insertion 1.671 / 1.946 / 2.102 ns, skew 0.431 ns (clk_core); the own
       clock check on placement parasitics passes at 0.466 ns shift skew
     - +0.295 / +3.161 / +0.347
     - 0
     - +0.031
     - not run
     - not run
     - not read
   * - G14
     - as P14
     - global routing of C14 stops with GRT-0116 after its extra iterations, 1,663 overflows (10 / 4
       / 1,663 max H / max V / total), every one over bank 0 and the two TDI buffers (x under 800 um,
       y 1,600 to 2,100 um): the nets from the registers at the band's west end to the aligner cross
       the macros; the band ends were changed to the end that faces the spine
     - not reached
     - not reached
     - not reached
     - 1,663
     - not run
     - not reached
   * - P15
     - ee7b5ee
     - placement with every register of a pin that faces another macro at the band's end toward the
       spine: bank 0's and the write-combining buffer's; the buffer's capture registers, moved about
       700 um east, leave clk_mem at +0.004 ns (combine_buffer B_DOUT[0] to
       deinterleaver_memory.capture_data[0], 7.002 ns clock-to-output of 8 ns); stopped in its clock
       tree stage, and a register now moves only where the band end is nearer its pin than the
       placer's location
     - +0.577 / +3.327 / +0.004
     - 0
     - -0.484 (ideal clocks)
     - not run
     - not run
     - 1,799,856
   * - P16
     - ee7b5ee with the next commit's flow/place.tcl
     - placement where a register moves to its band end only if that is nearer its pin than the
       placer's location: 479 output registers moved, 104 buffers removed ahead of them
     - +0.577 / +3.327 / +0.367
     - 0
     - -0.484 (ideal clocks)
     - not run
     - not run
     - 1,797,343
   * - C16
     - 6925ad1
     - clock trees on P16; delay chain rule drops delaybuf_1 and delaybuf_2 of clk_core; insertion
       1.671 / 1.947 / 2.100 ns, skew 0.430 ns (clk_core); clk_cfg mean -0.073 ns and clk_mem
       mean -0.030 ns from clk_core; 1,535 buf_4, 373 buf_8, 79 buf_16 and 7 clock gates in the
       trees; the own clock check on placement parasitics passes at 0.464 ns shift skew
       (runs/clock_power.rst, Runs C13 to C16)
     - +0.343 / +3.154 / +0.481
     - 0
     - +0.031
     - not run
     - not run
     - not read
   * - G16
     - 6925ad1
     - global routing of C16 with repair: setup repair starts at +0.114 ns (9 endpoints under the
       0.2 ns margin) and the worst path is now inside the column combiners; 46 hold buffers; the
       stage report's 15 setup paths hold no bank read path
     - +0.254 / +2.953 / +0.343
     - 0
     - +0.030
     - 0
     - not run
     - 1,883,881
   * - R16
     - 6925ad1
     - detailed routing of G16 (about 30 minutes on 12 threads), extracted at three corners; part
       of the complete ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` run
     - +0.458 (worst of all clocks)
     - not read
     - -0.018 (fast corner); +0.010 typical, +0.054 slow
     - 0
     - 0 router violations, 0 antenna violations
     - 1,883,881 (G16)
   * - K16
     - 6925ad1
     - clock ECO on R16 (clock/figures.txt): pin buffers on the three clocks, one sink delay
       (banks[3].port.read_data[23]), clk_cfg and clk_mem root delay cells resized to buf_2; the
       stage's prediction meets its targets (clk_core skew 0.487 ns, means 0.102 ns apart); the
       antenna step put 232 margin diodes on 188 nets and 2 pin diodes at combine_buffer A_ADDR[6]
       and [7] (8.3% and 7.2% of the limit left), and its check loop needed no round
     - +0.460 (slow)
     - not read
     - -0.017 (fast); +0.002 typical, +0.043 slow
     - 0
     - 0 antenna violations
     - not read
   * - E16
     - 6925ad1
     - ECO loop round 1 on K16's database: 21 changed cells, 40 rerouted nets, 4 diodes from the
       antenna step, no check-loop round; the loop stops clean after it (eco/round1/stop)
     - +0.460 (flow)
     - 0
     - +0.011 (fast corner, flow)
     - 0
     - 0 antenna violations
     - not read
   * - F16
     - 6925ad1
     - final stage on E16's database (fill, GDS, extraction at three corners), ending at 20:41, 1 h 9
       min after detailed routing started (runs/p16_layout.png); the flow's slack by corner: slow
       +0.460 / +0.048, typical +2.070 / +0.026, fast +2.847 / +0.011 (setup / hold)
     - +0.460 (flow)
     - 0
     - +0.011 (fast corner, flow)
     - 0
     - not read
     - not read
   * - K17
     - 2f110ed
     - clock ECO on R16 with the trunk-net rule: leaf buffers at 10 registers (9 clk_core, 1 clk_mem),
       pin buffers, the sink delay and root delay cells as in K16; prediction clk_core skew
       0.451 ns, means 0.102 ns apart; 232 margin diodes and the same 2 SRAM pin diodes
     - +0.457 (slow)
     - not read
     - -0.017 (fast); +0.002 typical, +0.043 slow
     - 0
     - 0 antenna violations
     - not read
   * - E17
     - 2f110ed
     - ECO loop round 1 on K17: 21 changed cells, 40 rerouted nets, 5 diodes; stops clean
     - +0.457 (flow)
     - 0
     - +0.010 (fast corner, flow)
     - 0
     - 0 antenna violations
     - not read
   * - F17
     - 2f110ed
     - final stage on E17's database; complete sign-off run with --record (signoff.rst, Run of
       F17): SIGNOFF PASS, 29 checks pass, power 50.89 mW; own checks pass: clock skew 0.452 ns,
       insertion 2.222 ns, means 0.105 ns apart, 312 hold buffers (0.27%); release 1.1
     - +0.457 (sign-off)
     - 0
     - +0.010 (func fast, sign-off)
     - 0
     - 0 markers (main rules)
     - 1,885,682
   * - X1
     - 9814531
     - ECO 1 trial on F17's final database, 4 threads (eco1.rst, Trial on F17): 10 cells added, 1
       removed, none moved, 26 nets rerouted; the frozen, equiv and rtl checks of
       signoff/dint_eco1.toml pass
     - +0.457 (flow)
     - 0
     - +0.010 (fast corner, flow)
     - not read
     - 0 router violations
     - not read
   * - F17r
     - e0fb78f
     - F17 rebuilt from an empty build/ with make layout, 12 threads, 02:56 to 05:06 (release run of
       1.2): final database, DEF and netlist equal F17's byte for byte; sign-off run again alone
       (signoff.rst, Release run of 1.2): SIGNOFF PASS, 29 checks, figures equal to F17's
     - +0.457 (sign-off)
     - 0
     - +0.010 (func fast, sign-off)
     - not read
     - 0 markers (main rules)
     - 1,885,682
   * - X2
     - 26a0ad3
     - ECO 1 on F17r in the release run of 1.2, 12 threads (eco1.rst, Release run): equal to X1 byte
       for byte; sign-off run of signoff/dint_eco1.toml with --record: SIGNOFF PASS, 30 checks,
       10 cells added, 1 removed, none moved, 26 nets rerouted, power 50.89 mW; release 1.2
     - +0.457 (sign-off)
     - 0
     - +0.010 (func fast, sign-off)
     - not read
     - 0 markers (main rules)
     - 1,885,737
   * - D1, D2
     - 10a369e, bfe5948
     - derivative dint_two_tables, placement, clock trees and global routing on 8 threads
       (derivative.rst): D1 placed clk_mem at +0.017 ns, D2 with the buffer's capture registers at
       their pins at +0.314 ns, and D2's global route stopped on 65 overflows
     - D2 after the tree: +0.308 / +3.034 / +0.125
     - 0
     - +0.030 (D2 after the tree)
     - 65 (D2)
     - not run
     - 2,053,199 (D2 after the tree)
   * - D3
     - 26b138e
     - derivative release run on 12 threads with 90 um bands (derivative.rst, signoff.rst):
       final database and sign-off run; lvs fails on one short, own clock figures fail in shift
       mode; release 2.0, not signed off
     - +0.172 (flow)
     - 0
     - +0.017 (fast corner, flow)
     - 0
     - 0 router violations; 1 LVS short
     - 2,113,865
   * - D4
     - 413f3e0
     - derivative on D3's RTL, 6 threads, clock ECO option with buf_4 (derivative.rst, D4): final
       database; clock ECO targets met, own clock check passes; ``--only lvs`` repeats D3's short
     - +0.172 (flow)
     - 0
     - +0.017 (fast corner, flow)
     - 0
     - 0 router violations; 1 LVS short
     - not read
   * - F18a, D5a
     - e1854a5
     - repaired RTL, first version of the tdi_mem change, 6 threads each (tdi_repair.rst): stopped
       in global routing when the store model found three faults in that change
     - F18a +0.182 / +3.145 / +0.193, D5a +0.161 / +3.127 / +0.151 (clock tree)
     - 0
     - +0.030 (clock tree, both)
     - not reached
     - not run
     - 1,858,942 and 2,055,294 (clock tree)
   * - F18b, D5b
     - 8aa9ac0
     - repaired RTL with the store model's faults mended (tdi_repair.rst): stopped after placement,
       whose clk_mem paths through the range compare missed
     - F18b +0.317 / +3.280 / -0.430, D5b +0.358 / +3.197 / -0.993 (placement)
     - D5b -102.6 (clk_mem, repair log)
     - -0.551 and -0.505 (placement, ideal hold)
     - not reached
     - not run
     - not read
   * - F18, D5
     - 66fe044
     - repaired RTL, range compare moved off the counter path, clean clones on 6 threads each
       (signoff.rst, F18 and D5): final databases and sign-off runs; both fail electrical on bank
       0's A_CLK clock slew and the own clock figure check in shift mode; not signed off
     - F18 +0.103, D5 +0.168 (sign-off, func slow); global route F18 -0.081 / +2.899 / +0.135,
       D5 +0.209 / +3.012 / +0.153
     - 0 and 0 (sign-off)
     - F18 +0.009, D5 +0.012 (sign-off, fast corner)
     - 0 and 0
     - 0 router violations, 0 DRC markers, LVS clean each
     - 1,926,468 and 2,145,592
   * - F20, D6
     - 689b624
     - F18 and D5 from the clock ECO stage on with its mended rule (SRAM clock pins on trunk nets
       buffered, delay cells ahead of an early tree's chain), clean clones on 6 threads, build
       folders copied through detailed routing (signoff.rst, F20 and D6): both SIGNOFF PASS, own
       checks and views pass
     - F20 +0.064, D6 +0.169 (sign-off, func slow)
     - 0 and 0 (sign-off)
     - F20 +0.012, D6 +0.012 (sign-off, fast corner)
     - 0 and 0
     - 0 router violations, 0 DRC markers, LVS clean each
     - 1,926,976 and 2,145,728

Rows C6 to F2 have built clock trees, and from R2 on the slack comes from extracted parasitics
(records First pass to GDS and Second pass in routing.rst, with the sign-off runs in signoff.rst).

Other decisive runs: the sizing synthesis (record size.rst), the workload run under writes-first
arbitration (record drain.rst), and the clk_mem input path of P3 (record clk_mem_input.rst).
P1 and P2 are described in queue_pop.rst. The protocol models and the bank check are in models.rst,
and the mutation runs in mutants.rst.

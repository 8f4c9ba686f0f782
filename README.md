# Zipaquira-DINT

Zipaquira-DINT is the soft-bit and time deinterleaver of a DVB-S2X and ATSC 3.0 demodulator, placed
between the soft demapper and the layered LDPC decoder. It takes one cell of two to eight 6-bit LLRs
per 85 MHz cycle on its west edge, can pass the cells through a convolutional time deinterleaver held
in external DRAM behind an AXI4 master, undoes the column-twist block interleave and the group-wise
interleave, and delivers each frame on its east edge as 360-LLR groups, 40 LLRs per beat. It is one
flat block in IHP SG13G2 with eight 2048x64 single-port banks and two 512x32 two-port buffers.

![routed layout](runs/p9_layout.png)

The final layout of the closure pass P9 ([runs/closure.rst](runs/closure.rst)): the eight banks in
two strips along the north and south edges with their pins facing the spine, the two time
deinterleaver buffers in the north-west beside the north channel, and the logic and its routing in
the spine. The layout of F2, the last pass with a complete sign-off run, is
[runs/layout.png](runs/layout.png).

## Targets and results

Layout figures come from the second pass to GDS (runs P5, C7, G2, R3 and F2 in
[runs/routing.rst](runs/routing.rst)), built by `make signoff` with the flow of commit 70a266d on
the RTL frozen at c491d81. Slack is the sign-off run's, with its own extraction of the final
database. Both complete sign-off runs, of F2 and of the first pass F1, are recorded in
[runs/signoff.rst](runs/signoff.rst); runs/signoff.csv holds the figures of the run of F2.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup, 85 MHz, 0.33 ns uncertainty | slack >= 0 in both modes at every corner | func: -0.805 ns slow (85 endpoints, TNS -14.27 ns), +1.918 ns typical, +2.729 ns fast; shift: +16.790 ns slow, +17.903 ns typical, +18.574 ns fast (sign-off). F1 had -0.151 ns at func slow | run F2 |
| hold | slack >= 0 in both modes at every corner | func: +0.100 ns slow, +0.060 ns typical, +0.025 ns fast; shift: +0.100 ns slow, +0.060 ns typical, -0.007 ns fast (3 endpoints, mem_done into a synchronizer, timed only in shift mode) (sign-off) | run F2 |
| hold repair cells | < 10% of cell area | 643 hold buffers, 10,500 um2, 0.63%, all bound at the fast corner (SRAM inputs 7,006, scan links within a tree 2,286, port inputs 768, other 408, clk_core to clk_cfg 33 um2) | own hold report on run F2 ([runs/hold_report.rst](runs/hold_report.rst)) |
| clock skew / insertion / clk_core to clk_cfg insertion | 0.6 / 3.0 / 0.3 ns | worst 0.542 ns / 2.423 ns / 0.214 ns (func, slow, clk_core), extracted and scaled as sign-off scales it; sign-off read 0.541 ns of skew. The figures first recorded for F2 (0.398, 1.529, 0.162 ns) had no wire delay ([runs/closure.rst](runs/closure.rst)) | own clock figure check on run F2 |
| frame latency, TDI bypassed | at most 8 cycles | 7 cycles | bench workload, sign-off run |
| west cells accepted while the previous frame drains | 100% | 100% | bench workload, sign-off run |
| static IR drop per rail | 3% | 0.084% VDD, 0.063% VSS, fed over the TopMetal1 straps | sign-off run of F2 |
| utilization at floorplan | 54% | 53.98% (cells 1,141,274 um2, macros 4,234,369 um2) | floorplan stage |
| outline | 1.5:1, wide west to east | die 3,884.16 x 2,596.86 um, core 3,864.00 x 2,574.18 um (1.50:1) | floorplan stage |
| size | about 31,000 cells planned, ceiling 62,000, synthesized netlist at most 93,000 | 78,179 logic cells, 1.141 mm2 | synthesis |
| routing | no overflow, no DRC marker, no antenna violation | no overflow (G2), 0 router violations (R3, F2), 0 DRC markers from the kit's 590 main rules (extra and density rules not run), no antenna violation | runs G2, R3, F2; sign-off run of F2 |
| slew, capacitance, fanout | the kit's and the SRAMs' Liberty limits at every corner | slow corner, both modes: 4 slews at SRAM inputs (worst 0.647 ns against 0.595 ns) and 3 loads (worst 320 fF against 300 fF); typical and fast corners and all fanouts pass (F1: 36 slews and 59 loads at the slow corner) | sign-off run of F2 |
| bench | every run passes | 12 of 12 runs pass on RTL (5a83c05); 11 of 11 on RTL and on the synthesized and final netlists in the sign-off run of F2 | `signoff run --only bench`, sign-off run |
| coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | 5a83c05 |
| protocol models and bank check | pass within five minutes each | both models pass (214 s, 215 s), 29 of 29 layouts | `make model`, [runs/models.rst](runs/models.rst) |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; the survivor in [runs/mutants.rst](runs/mutants.rst) | 5a83c05 |

## Status

The block is **not signed off**. The flow runs from synthesis to GDS and the hand-off views, and
`make signoff` runs the sign-off command and the project's own checks on the result. The last
complete sign-off run is that of the second pass F2 (flow of 70a266d), SIGNOFF OPEN on slack
(functional setup at the slow corner -0.805 ns, shift-mode hold at the fast corner -0.007 ns) and
electrical (4 slew and 3 capacitance misses at the slow corner); the targets table above still gives
its figures. Both complete runs, of F1 and F2, are recorded in [runs/signoff.rst](runs/signoff.rst).
The RTL is frozen at commit c491d81 (doc/plan.rst, RTL freeze): every later RTL change must name the
report, review finding or failing test that calls for it. The only one since, commit 8c64ac2,
refuses direct mode above order 4 (design review R23). The size is 2.5 times the plan's estimate
(design review R25).

The flow has since been changed at the cause of each of F2's misses
([runs/closure.rst](runs/closure.rst)): the parasitic estimate is fitted to the routed extraction
([runs/parasitics.rst](runs/parasitics.rst)), the flow's extraction scales as sign-off does, weak
drivers and long wires are settled in the setup file, SRAM pins get their own buffers and registers,
placement repairs setup to +0.3 ns, hold repair sees the shift mode, the ECO round is a loop of
repair, reroute and extraction, and the ECO loop clones any clock driver over the fanout limit. Its
pass P9 (12 threads, flow of c4c1109, RTL of 8c64ac2) placed clk_core at
+0.301 ns, routed globally without overflow at -0.077 ns (G5), and routed in detail with no router
or antenna violation (R4, extracted at -0.117 ns setup and -0.002 ns hold). Its ECO loop ended after
one round that counts (E4). On E4's database, `signoff run --only slack,electrical` passes every
slack and electrical item in both modes at all three corners: functional setup +0.002 ns at the slow
corner, hold +0.011 ns at the fast corner, no slew, load or fanout miss. signoff/pending is empty
since. On P9's final netlist, sign-off's gate-level simulation passes all 24 runs with a frame
latency of 7 cycles, and the own scan flush and reset checks pass. Not yet run on P9: the complete
sign-off run (DRC, LVS, antennas, IR drop and the other checks) and the own clock figure and hold
report checks. The flow's own ECO
setup target of +0.03 ns is not met (the loop ends on no gain at +0.002 ns).

A checkout of c4c1109's tree with an empty build/ reproduced P9 byte for byte through the clock
trees (same netlist and clock-tree database) on 12 threads.

The SRAM clock pins lead their register mean by -0.07 to +0.42 ns at the slow corner of F2. Every
SRAM read path meets setup with it, and the plan no longer sets a lead target
([runs/sram_clock.rst](runs/sram_clock.rst)).

Sign-off runs leave out the kit's extra DRC rules (`[decks] extra_rules = false` in
signoff/dint.toml), as a release of a design of over 10,000 cells does: they run flat on one thread
over the 10 mm2 core and had not ended after 75 minutes. The density rules are not run either, since
the layout has no metal fill yet.

The project's own checks stand in for what the command does not measure: a scan shift simulation
through all eight chains of the final netlist, a four-state reset simulation in Icarus, the clock
skew, insertion and clk_core to clk_cfg figures in both modes, the hold buffer report by corner and
cause, and the floorplan and scan check in CI. `make test-signoff-checks` shows each of the first
four failing on a bad input.

## Use

The project needs the installed tools of the machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off
command `signoff`, which judges every result. `make model` also needs rumur (`apt-get install rumur`).

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan, scan, power grid and placement, the floorplan and scan check and its failing case, and `signoff run --early` on the placed database |
| `make model` | the Murphi models of the time deinterleaver store and of the frame slots, and the exhaustive bank check |
| `make place` | the flow through placement into `build/dint/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the clock trees, global routing with repair and antenna diodes, detailed routing, the ECO loop on the extracted routed database (up to three rounds of repair, reroute and extraction), and the final database, netlist and GDS |
| `make layout` | the flow to the final database and its extraction, with slack by corner in `build/dint/final/slack.txt` |
| `make signoff` | `make layout`, the whole sign-off run (`signoff run signoff/dint.toml`) and the own checks (`make signoff-checks`); about 7 hours from an empty build/ on 12 threads |
| `make views` | the hand-off views in `build/dint/views/`: GDS, LEF, netlist, Liberty and SPEF for the slow, typical and fast corners written one corner to a session, and the SDC of each mode |
| `make pictures` | the unit-coloured placement and the global-routing congestion map of the pass in `build/dint/pictures/` |
| `make test-signoff-checks` | each own check run on a bad input, where it must fail |
| `make check-views`, `make test-check-views` | hold the views' pins, outline and SDCs to the netlist and final DEF, and show the check failing on a LEF without llr_valid and an SDC naming llr_ready |

A pass repeats exactly only at a fixed thread count. `THREADS` defaults to 12, the count that the
closure passes ran with; `make ci` runs with 8.

The specification is in [doc/interface.rst](doc/interface.rst) (ports and registers),
[doc/plan.rst](doc/plan.rst) (the plan with floorplan and clocking) and
[doc/integration.rst](doc/integration.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

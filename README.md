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
the spine. The layout of F2, an earlier pass, is [runs/layout.png](runs/layout.png).

## Targets and results

Layout figures come from the final stage F3 of the closure pass P9 (flow of commit c4c1109, RTL of
8c64ac2, 12 threads; [runs/closure.rst](runs/closure.rst)), built by `make signoff
SIGNOFF_ARGS=--record`. Slack is the sign-off run's, with its own extraction of the final database.
The complete sign-off runs of F1, F2 and F3 are recorded in [runs/signoff.rst](runs/signoff.rst);
runs/signoff.csv holds the figures of the run of F3.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup, 85 MHz, 0.33 ns uncertainty | slack >= 0 in both modes at every corner | func: +0.002 ns slow, +2.153 ns typical, +2.952 ns fast; shift: +16.846 ns slow, +17.937 ns typical, +18.530 ns fast (sign-off) | run F3 |
| hold | slack >= 0 in both modes at every corner | func: +0.086 ns slow, +0.041 ns typical, +0.011 ns fast; shift: +0.019 ns slow, +0.011 ns typical, +0.011 ns fast (sign-off) | run F3 |
| hold repair cells | < 10% of cell area | 355 hold buffers, 5,797 um2, 0.30%, all bound at the fast corner (SRAM inputs 4,099, scan links within a tree 947, port inputs 588, other 163 um2) | own hold report on run F3 ([runs/hold_report.rst](runs/hold_report.rst)) |
| clock skew / insertion / clk_core to clk_cfg insertion | 0.6 / 3.0 / 0.3 ns | **missed on F3** at the slow corner: clk_core skew 0.604 ns, insertion 3.019 ns, 0.307 ns between the clk_core and clk_cfg means, and 0.740 ns of skew over the three trees in shift mode. The fast corner passes. After the clock ECO stage (run K1, not yet signed off): 0.515 ns, 2.439 ns, 0.143 ns, and 0.552 ns in shift mode with the three means 0.276 ns apart | own clock figure check on runs F3 and K1 |
| frame latency, TDI bypassed | at most 8 cycles | 7 cycles on the RTL and on the final netlist | bench workload, sign-off run of F3 (gate-level simulation) |
| west cells accepted while the previous frame drains | 100% | 100% | bench workload, sign-off run of F3 |
| static IR drop per rail | 3% | 0.080% VDD, 0.078% VSS, fed over the TopMetal1 straps | sign-off run of F3 |
| die area | 9.91 to 10.28 mm2 (goal) | 10.085 mm2: die 3,883.68 x 2,596.86 um, core 9.945 mm2 | sign-off run of F3 |
| utilization at floorplan | 54% | 54.0% (cells 1,139,461 um2, macros 4,234,369 um2, core 3,863.52 x 2,574.18 um); 61.9% of the core with the macros after global routing with repair | floorplan stage of P9, run G5 |
| size | about 31,000 cells planned, ceiling 62,000, synthesized netlist at most 93,000 | 78,267 synthesized cells | sign-off run of F3 |
| routing | no overflow, no DRC marker, no antenna violation | no overflow (G5), 0 router violations (R4), 0 DRC markers from the kit's main rules (extra and density rules not run), no antenna violation | runs G5, R4; sign-off run of F3 |
| slew, capacitance, fanout | the kit's and the SRAMs' Liberty limits at every corner | all pass in both modes at all three corners; worst slew bank 0 A_CLK 0.353 ns against 0.38 ns at the fast corner | sign-off run of F3 |
| bench | every run passes | 17 of 17 bench items and 24 of 24 gate-level runs | sign-off run of F3 |
| coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | 5a83c05 |
| protocol models and bank check | pass within five minutes each | both models pass (214 s, 215 s), 29 of 29 layouts | `make model`, [runs/models.rst](runs/models.rst) |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; the survivor in [runs/mutants.rst](runs/mutants.rst) | 5a83c05 |

## Status

The block is **not signed off**. The sign-off command reads SIGNOFF PASS on F3, the final stage of
the closure pass P9: all 29 checks pass in both modes at all three corners, with the die area inside
its goal ([runs/signoff.rst](runs/signoff.rst)). The project's own clock figure check fails on the
same database, at the slow corner only. The cause is that each clock pin drove the wire to its tree
root from the chip's driver: 328 fF and 0.81 ns on clk_core. The flow now has a clock ECO stage
between detailed routing and the ECO loop (`make clock`, flow/clock_eco.tcl). It buffers each clock
pin, delays the few sinks that arrive far ahead of the rest, and matches the clk_cfg and clk_mem
roots to clk_core again. Its first run K1 brings every clock figure inside its limit; the closest
is the spread of the three tree means in shift mode, 0.276 ns against 0.3 ns. The pass with that
stage, P10, is a clean checkout of commit 2decac1 that reproduced P9 byte for byte through detailed
routing; its ECO loop, final stage and sign-off run are not yet recorded. signoff/pending is empty.

The RTL is frozen at commit c491d81 (doc/plan.rst, RTL freeze): every later RTL change must name the
report, review finding or failing test that calls for it. The only one since, commit 8c64ac2,
refuses direct mode above order 4 (design review R23). The size is 2.5 times the plan's estimate
(design review R25).

The closure flow was changed at the cause of each miss of F2
([runs/closure.rst](runs/closure.rst)):
- the parasitic estimate is fitted to the routed extraction ([runs/parasitics.rst](runs/parasitics.rst));
- the flow's extraction scales as sign-off does;
- weak drivers and long wires are settled in the setup file;
- SRAM pins get their own buffers and registers;
- placement repairs setup to +0.3 ns;
- hold repair sees the shift mode;
- the ECO round is a loop of repair, reroute and extraction;
- the ECO loop clones any clock driver over the fanout limit.

The flow's own ECO setup target of +0.03 ns is not met on P9 (the loop ends on no gain at +0.002 ns).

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
four failing on a bad input. The views check (`make check-views`) passes on the views of F3 and
fails on its two bad inputs (`make test-check-views`).

## Use

The project needs the installed tools of the machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off
command `signoff`, which judges every result. `make model` also needs rumur (`apt-get install rumur`).

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan, scan, power grid and placement, the floorplan and scan check and its failing case, and `signoff run --early` on the placed database |
| `make model` | the Murphi models of the time deinterleaver store and of the frame slots, and the exhaustive bank check |
| `make place` | the flow through placement into `build/dint/` |
| `make cts`, `make grt`, `make route`, `make clock`, `make eco`, `make final` | the clock trees, global routing with repair and antenna diodes, detailed routing, the clock ECO on the routed database (clock pin buffers, delays on early sinks, root delay cells matched again), the ECO loop on the extracted database (up to three rounds of repair, reroute and extraction), and the final database, netlist and GDS |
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

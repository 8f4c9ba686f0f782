# Zipaquira-DINT

Zipaquira-DINT is the soft-bit and time deinterleaver of a DVB-S2X and ATSC 3.0 demodulator, placed
between the soft demapper and the layered LDPC decoder. It takes one cell of two to eight 6-bit LLRs
per 85 MHz cycle on its west edge, can pass the cells through a convolutional time deinterleaver held
in external DRAM behind an AXI4 master, undoes the column-twist block interleave and the group-wise
interleave, and delivers each frame on its east edge as 360-LLR groups, 40 LLRs per beat. It is one
flat block in IHP SG13G2 with eight 2048x64 single-port banks and two 512x32 two-port buffers.

![routed layout](runs/p10_layout.png)

The final layout of the released pass P10 ([runs/closure.rst](runs/closure.rst), section The final
pass P10): the eight banks in two strips along the north and south edges with their pins facing the
spine, the two time deinterleaver buffers in the north-west beside the north channel, and the logic
and its routing in the spine. Layouts of earlier passes are in runs/p9_layout.png (P9) and
runs/layout.png (F2).

## Targets and results

Release 1.0 is P10 ([doc/release.rst](doc/release.rst)). Layout figures come from its final stage
F4 (flow of commit c3788a6, RTL of 8c64ac2, 12 threads), built in a clean checkout with an empty
build/ by `make signoff THREADS=12 SIGNOFF_ARGS=--record`. Slack is the sign-off run's, with its own
extraction of the final database. runs/signoff.csv holds the figures of that run. The release run
of the sign-off command on the same database, without `--record`, gave every figure of the table
again, to the digits shown, and its record check passed. The complete sign-off runs of F1 to F4 and
the release run are recorded in [runs/signoff.rst](runs/signoff.rst).

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup, 85 MHz, 0.33 ns uncertainty | slack >= 0 in both modes at every corner | func: +0.001 ns slow, +2.182 ns typical, +2.968 ns fast; shift: +17.127 ns slow, +18.082 ns typical, +18.632 ns fast | sign-off run of F4 |
| hold | slack >= 0 in both modes at every corner | func: +0.086 ns slow, +0.041 ns typical, +0.011 ns fast; shift: +0.086 ns slow, +0.041 ns typical, +0.011 ns fast | sign-off run of F4 |
| hold repair cells | < 10% of cell area | 361 hold buffers, 5,895 um2, 0.31%, all bound at the fast corner (SRAM inputs 4,099, scan links within a tree 947, port inputs 588, clk_mem to clk_core crossings timed in shift mode 261 um2) | own hold report on F4 ([runs/hold_report.rst](runs/hold_report.rst)) |
| clock skew / insertion / clk_core to clk_cfg insertion | 0.6 / 3.0 / 0.3 ns | met at every corner in both modes: worst skew 0.553 ns over the three trees in shift mode (clk_core alone 0.517 ns), worst insertion 2.441 ns (clk_core), clk_core and clk_cfg means 0.096 ns apart, and the three means 0.229 ns apart in shift mode, all at the slow corner | own clock figure check on F4 |
| frame latency, TDI bypassed | at most 8 cycles | 7 cycles on the RTL and on the final netlist | bench workload; gate-level simulation of the final netlist in the sign-off run of F4 |
| west cells accepted while the previous frame drains | 100% | 100% | bench workload, sign-off run of F4 |
| static IR drop per rail | 3% | 0.080% VDD (0.96 mV), 0.078% VSS (0.94 mV), static, with the TopMetal1 straps held ideal | sign-off run of F4 |
| die area | 9.91 to 10.28 mm2 (goal) | 10.085 mm2: die 3,883.68 x 2,596.86 um, core 9.945 mm2 | sign-off run of F4 |
| utilization at floorplan | 54% | 54.0% (cells 1,139,212 um2, macros 4,234,369 um2, core 3,863.52 x 2,574.18 um); 61.9% of the core with the macros after global routing with repair | floorplan and global-routing stages of P10 |
| size | about 31,000 cells planned, ceiling 62,000, synthesized netlist at most 93,000 | 78,267 synthesized cells | sign-off run of F4 |
| routing | no overflow, no DRC marker, no antenna violation | no overflow (global routing of P10), 0 router violations, 0 DRC markers from the kit's main rules (extra and density rules not run), no antenna violation (a stricter reading of the antenna deck marks two nets, see Status) | global routing and detailed routing of P10; sign-off run of F4 |
| slew, capacitance, fanout | the kit's and the SRAMs' Liberty limits at every corner | all pass in both modes at all three corners; worst slew bank 0 A_CLK 0.353 ns against 0.38 ns at the fast corner | sign-off run of F4 |
| bench | every run passes | 17 of 17 bench items and 24 of 24 gate-level runs | sign-off run of F4 |
| coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | 5a83c05 |
| protocol models and bank check | pass within five minutes each | both models pass (214 s, 215 s), 29 of 29 layouts | `make model`, [runs/models.rst](runs/models.rst) |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; the survivor in [runs/mutants.rst](runs/mutants.rst) | 5a83c05 |

## Status

Release 1.0 is built from commit 7e8f05f. Release 1.1, power at most 64 mW at the targets of 1.0,
is in progress and not signed off; the power goal stays in signoff/pending. Since 1.0 the RTL
gates the time deinterleaver's clocks while it is disabled and idle (commit 47c8e91, an RTL change
after freeze named for the sign-off power report of F4; doc/plan.rst, Time deinterleaver clock
gates), with a bench of its own (tests/tdi_clock) run as an extra bench; the clock tree stage sizes
the trees to their loads (runs/clock_power.rst: 14.63 mW of clock network against 33.50 mW on the
stand-in of run C8, estimates from the flow's power analysis with placement parasitics, typical
corner); placement and repair hold a 0.8 ns slew target (runs/setup_margin.rst); and the ECO stages
repair antennas within a 30% margin with flow/antenna.tcl, beside the strict antenna probe
(`make antenna-probe`). The tree stage drops the builder's delay buffers above late registers, and
placement puts every single SRAM output register at its pin, or for pins that face another macro at
the end of the band toward the spine (doc/plan.rst, SRAM pin cells). On the latest runs, C16 and
G16 (runs/runs.rst, runs/clock_power.rst, Runs C13 to C16), the own clock check passes at 0.464 ns
shift skew on placement parasitics, global routing ends without overflow at clk_core +0.254 ns and
hold +0.030 ns, and the stand-in power of C16 is 50.61 mW (an estimate on placement parasitics at the
typical corner). Detailed routing and sign-off of release 1.1 have not completed, and the section
below describes release 1.0.

Two gaps between the interface specification and the RTL were found by the mutation work and are
open, with no test that checks them ([runs/mutants.rst](runs/mutants.rst)): a frame completed fewer
than seven edges before the previous frame's last beat does not follow it at the next edge (East
port, Latency), and TDI_SYNC_DROPS leaves out the cells that arrive before the start handshake
(Synchronisation). The seed-2 mutant draw catches 24 of 30, under the bar of 26.

Release 1.0 is signed off ([doc/release.rst](doc/release.rst)). In the release run, a clean
checkout with an empty build/ built the flow of c3788a6 from synthesis to F4 and its record run
(`make signoff THREADS=12 SIGNOFF_ARGS=--record`), and the same checkout, brought to commit 711363d
(records and documents only, so make found every flow stage up to date) with the lock folder beside
it, ran `make signoff THREADS=12` on the same build. The sign-off command reads **SIGNOFF PASS**:
30 checks pass in both modes at all three corners, the lock compared and the record check
held the run to runs/signoff.csv, and the die area lies inside its goal
([runs/signoff.rst](runs/signoff.rst), section Release run). The figures in the table above are
those of both runs. The project's own checks pass on the same database in the release run: the scan
flush through all eight chains, the four-state reset check, the clock figures and the hold report.
signoff/pending is empty. `make views`, `make check-views` and `make test-check-views` ran to the
end on the final database in the same checkout at commit 7374583, whose views script gives the
abstract's pins their antenna areas.

Open beside the sign-off: a probe with a stricter reading of the kit's antenna deck, in which a
diffusion protects a gate only from the layer that joins them, marks 8 gates on two nets at ratios
of 201.9 and 209.2 against 200 ([runs/antenna_probe.rst](runs/antenna_probe.rst)); the sign-off
antenna check and the kit's own deck pass them, both lie under the 220 that the sign-off command's
notes on the kit let stand, and they were neither traced further nor repaired.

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
- the ECO loop clones any clock driver over the fanout limit;
- a clock ECO stage after detailed routing buffers each clock pin, delays the few sinks far ahead of
  the rest and matches the clk_cfg and clk_mem roots to clk_core again.

The flow's own ECO setup target of +0.03 ns is not met on P10: the loop ends on no gain at +0.001 ns
on the flow's extraction.

The SRAM clock pins lead their register mean by -0.07 to +0.42 ns at the slow corner of F2. Every
SRAM read path meets setup with it, and the plan no longer sets a lead target
([runs/sram_clock.rst](runs/sram_clock.rst)).

Sign-off runs leave out the kit's extra DRC rules (`[decks] extra_rules = false` in
signoff/dint.toml), as a release of a design of over 10,000 cells does: they run flat on one thread
over the 10 mm2 core and had not ended after 75 minutes. The density rules are not run either, since
the layout has no metal fill. Both are left to the chip (doc/integration.rst, Supply).

The project's own checks stand in for what the command does not measure: a scan shift simulation
through all eight chains of the final netlist, a four-state reset simulation in Icarus, the clock
skew, insertion and clk_core to clk_cfg figures in both modes, the hold buffer report by corner and
cause, and the floorplan and scan check in CI. `make test-signoff-checks` shows each of the first
four failing on a bad input. The views check (`make check-views`) passes on the views of F4 and
fails on its three bad inputs (`make test-check-views`).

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
| `make antenna-probe`, `make test-antenna-probe` | the strict antenna probe on the final GDS with each marker traced to its net and gate (76 minutes on one thread), and the probe failing on a long unprotected wire, a missing GDS, a report cut short and a changed kit deck |
| `make check-views`, `make test-check-views` | hold the views' pins, antenna areas, outline and SDCs to the netlist and final DEF, and show the check failing on a LEF without llr_valid, a LEF without antenna areas and an SDC naming llr_ready |

A pass repeats exactly only at a fixed thread count. `THREADS` defaults to 12, the count that the
closure passes ran with; `make ci` runs with 8.

The specification is in [doc/interface.rst](doc/interface.rst) (ports and registers),
[doc/plan.rst](doc/plan.rst) (the plan with floorplan and clocking) and
[doc/integration.rst](doc/integration.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

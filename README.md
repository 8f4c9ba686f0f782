# Zipaquira-DINT

Zipaquira-DINT is the soft-bit and time deinterleaver of a DVB-S2X and ATSC 3.0 demodulator, placed
between the soft demapper and the layered LDPC decoder. It takes one cell of two to eight 6-bit LLRs
per 85 MHz cycle on its west edge, can pass the cells through a convolutional time deinterleaver held
in external DRAM behind an AXI4 master, undoes the column-twist block interleave and the group-wise
interleave, and delivers each frame on its east edge as 360-LLR groups, 40 LLRs per beat. It is one
flat block in IHP SG13G2 with eight 2048x64 single-port banks and two 512x32 two-port buffers.

![routed layout](runs/p17_layout.png)

The final layout of release 1.1, pass P17 ([runs/runs.rst](runs/runs.rst), row F17): the eight
banks in two strips along the north and south edges with their pins facing the spine, the two time
deinterleaver buffers in the north-west beside the north channel, and the logic and its routing in
the spine. Release 1.0's layout is runs/p10_layout.png, and earlier passes are in
runs/p9_layout.png (P9) and runs/layout.png (F2).

## Targets and results

Release 1.1 is P17 ([doc/release.rst](doc/release.rst)). Layout figures come from its final stage
F17 (flow of commit 2f110ed, RTL of 47c8e91, 12 threads), whose sign-off run `make signoff
THREADS=12 SIGNOFF_ARGS=--record` wrote runs/signoff.csv. Slack is the sign-off run's, with its own
extraction of the final database. The complete sign-off runs are recorded in
[runs/signoff.rst](runs/signoff.rst), and release 1.0's figures (F4) in doc/release.rst.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup, 85 MHz, 0.33 ns uncertainty | slack >= 0 in both modes at every corner | func: +0.457 ns slow, +2.007 ns typical, +2.855 ns fast; shift: +17.170 ns slow, +18.232 ns typical, +18.732 ns fast | sign-off run of F17 |
| hold | slack >= 0 in both modes at every corner | func: +0.075 ns slow, +0.038 ns typical, +0.010 ns fast; shift: +0.075 ns slow, +0.038 ns typical, +0.010 ns fast | sign-off run of F17 |
| power (goal of release 1.1) | at most 64 mW at the typical corner on the bench workload | 50.89 mW: clock network 11.49, sequential 23.06, SRAMs 10.20, combinational 6.14 (release 1.0: 79.54 mW) | sign-off run of F17 |
| hold repair cells | < 10% of cell area | 312 hold buffers, 5,095 um2, 0.27%, all bound at the fast corner (SRAM inputs 4,066, port inputs 702, other 327 um2) | own hold report on F17 |
| clock skew / insertion / clk_core to clk_cfg insertion | 0.6 / 3.0 / 0.3 ns | met at every corner in both modes: worst skew 0.452 ns (clk_core, func slow), worst insertion 2.222 ns (clk_core), the three means 0.105 ns apart (shift fast) | own clock figure check on F17 |
| frame latency, TDI bypassed | at most 8 cycles | 7 cycles on the RTL and on the final netlist | bench workload; gate-level simulation of the final netlist in the sign-off run of F17 |
| west cells accepted while the previous frame drains | 100% | 100% | bench workload, sign-off run of F17 |
| static IR drop per rail | 3% | 0.072% (0.86 mV), static, with the TopMetal1 straps held ideal | sign-off run of F17 |
| die area | 9.91 to 10.28 mm2 (goal) | 10.105 mm2: die 3,885.60 x 2,600.64 um, core 9.965 mm2 | sign-off run of F17 |
| utilization at floorplan | 54% | 54.0% at floorplan; 61.4% of the core with the macros after global routing with repair (G16) | floorplan and global-routing stages of P16 |
| size | about 31,000 cells planned, ceiling 62,000, synthesized netlist at most 93,000 | 78,930 synthesized cells | sign-off run of F17 |
| routing | no overflow, no DRC marker, no antenna violation | no overflow (G16), 0 router violations, 0 DRC markers from the kit's main rules (extra and density rules not run), no antenna violation; the strict antenna probe was not run on F17 | global and detailed routing of P16; sign-off run of F17 |
| slew, capacitance, fanout | the kit's and the SRAMs' Liberty limits at every corner | all pass in both modes at all three corners | sign-off run of F17 |
| bench | every run passes | 17 of 17 bench items and 24 of 24 gate-level runs | sign-off run of F17 |
| coverage | 90% of lines and branches | 99.6% lines, 98.8% branches by the design's own bench | sign-off run of F17 |
| protocol models and bank check | pass within five minutes each | both models pass (214 s, 215 s), 29 of 29 layouts | `make model`, [runs/models.rst](runs/models.rst) (release 1.0) |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; the survivor in [runs/mutants.rst](runs/mutants.rst) | sign-off run of F17 |

## Status

Release 1.1 is signed off ([doc/release.rst](doc/release.rst), Release 1.1). Its sign-off run on
F17 reads **SIGNOFF PASS**: 29 checks pass in both modes at all three corners, the lock among them,
and the power goal of 64 mW is met at 50.89 mW against release 1.0's 79.54 mW. signoff/pending is
empty. The project's own checks pass on the same database: the scan flush through all eight chains,
the four-state reset check, the clock figures and the hold report. Since 1.0 the RTL gates the time
deinterleaver's clocks while it is disabled and idle (commit 47c8e91, an RTL change after freeze
named for the sign-off power report of F4; doc/plan.rst, Time deinterleaver clock gates), with a
bench of its own (tests/tdi_clock) run as an extra bench. The clock tree stage sizes the trees to
their loads and drops the builder's delay buffers above late registers, and the clock ECO gives each
register on a trunk net a leaf buffer (runs/clock_power.rst). Placement and repair hold a 0.8 ns
slew target (runs/setup_margin.rst), placement puts every single SRAM output register at its pin or
at the spine end of the band in front of it (doc/plan.rst, SRAM pin cells), and the ECO stages
repair antennas within a 30% margin with flow/antenna.tcl.

The hand-off views of F17 are built, and `make check-views` passes on them with 614 ports and fails
on its three bad inputs (`make test-check-views`). The strict antenna probe (`make antenna-probe`)
marks no gate on F17. doc/integration.rst gives the pins, clocks and port budgets from these views.
Not run on release 1.1: a second sign-off run without `--record` against the committed
runs/signoff.csv.

Two gaps between the interface specification and the RTL were found by the mutation work and are
open, with no test that checks them ([runs/mutants.rst](runs/mutants.rst)): a frame completed fewer
than seven edges before the previous frame's last beat does not follow it at the next edge (East
port, Latency), and TDI_SYNC_DROPS leaves out the cells that arrive before the start handshake
(Synchronisation). The seed-2 mutant draw catches 24 of 30, under the bar of 26 that binds the
default draw.

Release 1.0 is signed off ([doc/release.rst](doc/release.rst)). In the release run, a clean
checkout with an empty build/ built the flow of c3788a6 from synthesis to F4 and its record run
(`make signoff THREADS=12 SIGNOFF_ARGS=--record`), and the same checkout, brought to commit 711363d
(records and documents only, so make found every flow stage up to date) with the lock folder beside
it, ran `make signoff THREADS=12` on the same build. The sign-off command reads **SIGNOFF PASS**:
30 checks pass in both modes at all three corners, the lock compared and the record check
held the run to the runs/signoff.csv of release 1.0, and the die area lies inside its goal
([runs/signoff.rst](runs/signoff.rst), section Release run of 1.0). The figures of release 1.0 are
in doc/release.rst. The project's own checks pass on the same database in the release run: the scan
flush through all eight chains, the four-state reset check, the clock figures and the hold report.
`make views`, `make check-views` and `make test-check-views` ran to the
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
four failing on a bad input. The views check (`make check-views`) passes on the views of F4 and of
F17 and fails on its three bad inputs (`make test-check-views`).

## Use

The project needs the installed tools of the machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off
command `signoff`, which judges every result. `make model` also needs rumur (`apt-get install rumur`).

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan, scan, power grid and placement, the floorplan and scan check and its failing case, and `signoff run --early` on the placed database; beside them, on two threads, ECO 1's patched copy with `signoff run signoff/dint_eco1.toml --only lock,design,bench,coverage` and the cone copy's failing cases (`make ci-eco1`) |
| `make model` | the Murphi models of the time deinterleaver store and of the frame slots, and the exhaustive bank check |
| `make place` | the flow through placement into `build/dint/` |
| `make cts`, `make grt`, `make route`, `make clock`, `make eco`, `make final` | the clock trees, global routing with repair and antenna diodes, detailed routing, the clock ECO on the routed database (clock pin buffers, delays on early sinks, root delay cells matched again), the ECO loop on the extracted database (up to three rounds of repair, reroute and extraction), and the final database, netlist and GDS |
| `make layout` | the flow to the final database and its extraction, with slack by corner in `build/dint/final/slack.txt` |
| `make eco1`, `make eco1-layout` | ECO 1 on release 1.1's final database into `build/dint/eco1/`: the patches of eco/eco1 applied to a copy of the RTL and bench, the copy synthesized, the changed register's fan-in cone copied in with every other cell locked, the touched nets routed again, antennas, fill and GDS, then its extraction |
| `make eco1-checks`, `make eco1-views` | the own checks and the hand-off views with `make check-views` on ECO 1's final database |
| `make signoff` | `make layout`, the sign-off run of release 1.1's database (`signoff run signoff/dint.toml`) while ECO 1 is built on it, the sign-off run of ECO 1's database (`signoff run signoff/dint_eco1.toml`), the own checks on both and ECO 1's views; SIGNOFF_TIME |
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

# Zipaquira-DINT

Zipaquira-DINT is the soft-bit and time deinterleaver of a DVB-S2X and ATSC 3.0 demodulator, placed
between the soft demapper and the layered LDPC decoder. It takes one cell of two to eight 6-bit LLRs
per 85 MHz cycle on its west edge, can pass the cells through a convolutional time deinterleaver held
in external DRAM behind an AXI4 master, undoes the column-twist block interleave and the group-wise
interleave, and delivers each frame on its east edge as 360-LLR groups, 40 LLRs per beat. It is one
flat block in IHP SG13G2 with eight 2048x64 single-port banks and two 512x32 two-port buffers.

![routed layout](runs/d3_layout.png)

The final layout of release 2.0's release run, D3 ([runs/derivative.rst](runs/derivative.rst)):
the two-table derivative on its 3,931.20 by 2,630.88 um die. The eight banks lie in two strips along
the north and south edges with their pins facing the spine, the two time deinterleaver buffers in
the north-west beside the north channel with 90 um bands around the write-combining buffer, and the
logic and its routing in the spine. Release 1.2's layout is runs/x2_layout.png.

## Release 2.0, the two-table derivative

Release 2.0 is the derivative `dint_two_tables`: release 1.2's function with two group tables, so
that a code-rate change costs no east-port cycle ([doc/release.rst](doc/release.rst), Release 2.0).
It is built by `make signoff-two-tables`, which builds it from a patched copy of rtl/ to GDS and runs
`signoff run signoff/dint_two_tables.toml`, the own checks and the views. **Release 2.0 is not signed
off.** Its release run (D3, a clean clone at commit 26b138e brought to 9619c6e before the sign-off
step, 12 threads) reads SIGNOFF FAIL on one LVS short between two abutting cells, and the own clock
figure check fails in shift mode; both stand in signoff/pending with their figures and causes.

| target | limit | release 2.0 (D3) | source |
| --- | --- | --- | --- |
| setup, 85 MHz, 0.33 ns uncertainty | slack >= 0 in both modes at every corner | func: +0.172 ns slow, +1.942 ns typical, +2.805 ns fast; shift: +17.121, +18.045, +18.584 ns | sign-off run of D3 ([runs/d3_paths.rst](runs/d3_paths.rst)) |
| hold | slack >= 0 in both modes at every corner | func: +0.131 ns slow, +0.056 ns typical, +0.017 ns fast; shift: +0.132, +0.056, +0.017 ns | sign-off run of D3 |
| code-rate change | rate_change_gap_cycles 0 | 0 (one table: 2,179, no goal) | bench run rate_change, sign-off run of D3 |
| hold repair cells | < 10% of cell area | 389 buffers, 6,352.4 um2, 0.30%, all bound at the fast corner | own hold report on D3 |
| clock skew / insertion / clk_core to clk_cfg | 0.6 / 3.0 / 0.3 ns | **missed in shift mode**: clk_scan skew 0.676 ns, three means 0.323 ns apart; functional skew, insertion (2.460 ns) and the clk_core to clk_cfg spread (0.036 ns) met | own clock figure check on D3 |
| frame latency, TDI bypassed | at most 8 cycles | 7 cycles on the RTL and on the final netlist | bench workload; gatesim in the sign-off run of D3 |
| west cells accepted | 100% | 100% | bench workload |
| die area | 10.14 to 10.53 mm2 (goal) | 10.343 mm2, die 3,931.20 x 2,630.88 um | floorplan of D3 |
| utilization at floorplan | 54% | 53.98% | floorplan check in CI |
| size | ceiling 62,000, synthesized netlist at most 93,000 | 86,617 cells | first synthesis ([runs/size.rst](runs/size.rst)); size check of D3 |
| routing | no overflow, no DRC or antenna violation, strict probe clean | no global-route overflow, 0 router violations, the antenna check passes; LVS **fails** on 1 short | flow and sign-off run of D3 |
| coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | sign-off run of D3 |
| mutants | 26 of 30 and 14 of 20 | default draw passes in the sign-off run; seed-2 draw 26 of 30 and 20 of 20 with the extra benches | sign-off run of D3; [runs/mutants.rst](runs/mutants.rst) |
| power (goal) | at most 64 mW at the typical corner on the workload | 51.48 mW (clock network 12.28 mW) | sign-off run of D3 |
| static IR drop per rail | 3% | 0.089% (1.07 mV) | sign-off run of D3 |
| DRC, antennas | no violation | 0 DRC markers (main rules), antenna check passes; strict probe not finished | sign-off run of D3 |

The sign-off run of D3 reads SIGNOFF FAIL with 28 checks passed and lvs failed
([runs/signoff.rst](runs/signoff.rst), Release run of 2.0).

## Release 1.2

Release 1.2 is release 1.1 with ECO 1 ([doc/release.rst](doc/release.rst), Release 1.2;
[runs/eco1.rst](runs/eco1.rst)). The ECO makes TDI_SYNC_DROPS count every cell that the time
deinterleaver discards, the cells of its start handshake included, by copying one register's
fan-in cone into release 1.1's final database. The figures come from the release run: release 1.1's
database F17 rebuilt from an empty build/ and ECO 1 applied to it (X2, commit 26a0ad3, 12 threads),
with the sign-off run of signoff/dint_eco1.toml on X2, which wrote the dint_eco1 rows of
runs/signoff.csv. Slack is the sign-off run's, with its own extraction. Release 1.1 is built from
commit e0fb78f and release 1.0 from 7e8f05f; their figures are in doc/release.rst.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup, 85 MHz, 0.33 ns uncertainty | slack >= 0 in both modes at every corner | func: +0.457 ns slow, +2.007 ns typical, +2.855 ns fast; shift: +17.170 ns slow, +18.232 ns typical, +18.732 ns fast (equal to release 1.1) | sign-off run of X2 |
| hold | slack >= 0 in both modes at every corner | func: +0.075 ns slow, +0.038 ns typical, +0.010 ns fast; shift: +0.075 ns slow, +0.038 ns typical, +0.010 ns fast (equal to release 1.1) | sign-off run of X2 |
| power (goal of releases 1.1 and 1.2) | at most 64 mW at the typical corner on the bench workload | 50.89 mW: clock network 11.49, sequential 23.06, SRAMs 10.20, combinational 6.14 (release 1.1: 50.89, release 1.0: 79.54 mW) | sign-off run of X2 |
| ECO 1 (goals of signoff/dint_eco1.toml) | at most 10 cells added, none moved, at most 30 nets rerouted | 10 cells added, 1 removed, 0 resized, 0 moved, 26 nets rerouted | frozen check in the sign-off run of X2 |
| hold repair cells | < 10% of cell area | 312 hold buffers, 5,095 um2, 0.27%, all bound at the fast corner | own hold report on X2 |
| clock skew / insertion / clk_core to clk_cfg insertion | 0.6 / 3.0 / 0.3 ns | met at every corner in both modes: worst skew 0.452 ns (clk_core, func slow), worst insertion 2.222 ns (clk_core), the three means 0.105 ns apart (shift fast); equal to F17 | own clock figure check on X2 |
| frame latency, TDI bypassed | at most 8 cycles | 7 cycles on the RTL and on the final netlist | bench workload; gate-level simulation of the final netlist in the sign-off run of X2 |
| west cells accepted while the previous frame drains | 100% | 100% | bench workload, sign-off run of X2 |
| static IR drop per rail | 3% | 0.072% (0.86 mV), static, with the TopMetal1 straps held ideal | sign-off run of X2 |
| die area | 9.91 to 10.28 mm2 (goal) | 10.105 mm2: die 3,885.60 x 2,600.64 um, core 9.965 mm2 | sign-off run of X2 |
| utilization at floorplan | 54% | 54.0% at floorplan; 61.4% of the core with the macros after routing | floorplan stage of P16; sign-off run of X2 |
| size | about 31,000 cells planned, ceiling 62,000, synthesized netlist at most 93,000 | 78,261 cells in the patched copy synthesized again (release 1.1: 78,930) | sign-off run of X2 |
| routing | no overflow, no DRC marker, no antenna violation | 0 router violations, 0 DRC markers from the kit's main rules (extra and density rules not run), no antenna violation; the strict antenna probe marks no gate on F17 or on X2 | sign-off run of X2; `make antenna-probe` on F17 and X2 |
| slew, capacitance, fanout | the kit's and the SRAMs' Liberty limits at every corner | all pass in both modes at all three corners | sign-off run of X2 |
| bench | every run passes | 17 of 17 bench items and 24 of 24 gate-level runs; the ten runs of ECO 1's patched clock gate bench and the three of the frame timing bench pass | sign-off run of X2; `make ci-eco1` |
| coverage | 90% of lines and branches | 99.6% lines, 98.8% branches by the design's own bench | sign-off run of X2 |
| protocol models and bank check | pass within five minutes each | both models pass (214 s, 215 s), 29 of 29 layouts | `make model`, [runs/models.rst](runs/models.rst) (release 1.0) |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20, none in the changed line; eight hand mutants of that line all caught ([runs/eco1.rst](runs/eco1.rst)) | sign-off run of X2 |

## Status

Release 1.2 is signed off ([doc/release.rst](doc/release.rst), Release 1.2). The sign-off run of
signoff/dint_eco1.toml on X2 reads **SIGNOFF PASS**: 30 checks pass in both modes at all three
corners, the lock, the frozen check against F17 (ports, pins, pin order, outline, placement and
clock tree), equivalence with the patched RTL and the ECO's goals among them. The sign-off run of
signoff/dint.toml on F17, rebuilt in the same run from an empty build/ and equal to release 1.1's
database byte for byte, reads **SIGNOFF PASS** with 29 checks. The project's own checks pass on X2:
the scan flush through all eight chains, the four-state reset check, the clock figures (skew 0.452
ns, insertion 2.222 ns) and the hold report (312 buffers, 0.27%). `make eco1-views` built the views
of X2 and `make check-views` passes on them; against F17's views only the netlist, GDS, parasitics
and Liberty arcs change (doc/integration.rst, Release 1.2). signoff/pending is empty.

ECO 1 is a functional ECO in the way the statement of work sets out: release 1.1's RTL and flow
scripts are unchanged, so make still builds F17, and eco/eco1 holds the RTL and bench changes as
patches that make applies to a copy under build/dint/eco1. flow/functional_eco.tcl copies the
changed register's fan-in cone, read from the copy's synthesized netlist by scripts/cone_copy.py,
into F17's final database with every other cell locked, and routes only the touched nets again. It
is an RTL change after freeze, named for the tdi_clock bench's reset_enable run, in which 7 cells
were discarded after the enable and TDI_SYNC_DROPS rose by 2 ([runs/mutants.rst](runs/mutants.rst)).
The interface specification now says that a marked cell that arrives before the start handshake
has ended is discarded and counted (Synchronisation), gives the first beat of a frame that completes
while the previous one drains as the read side delivers it (East port, Latency; no RTL change,
checked by the frame timing bench's drain_follow run), and gives the edge at which a CONTROL write
takes effect (AXI4-Lite slave port).

The release run was two make invocations on one build/ that started empty, `make layout` at
e0fb78f and `make signoff SIGNOFF_ARGS=--record` at 26a0ad3, and the kernel stopped the sign-off run
of F17 in it for lack of memory, so that run was repeated alone (doc/release.rst, Release 1.2). Open
beside the sign-off: the mutation draws hold no mutant in the changed line (eight hand mutants stand
in), the bench run enable_edge joined after the release run, the seed-2 draw catches 24 of 30 (the
bar of 26 binds the default draw), and the handshake figure of the specification rests on bench
runs at the nominal clocks.

Release 1.1 is signed off ([doc/release.rst](doc/release.rst), Release 1.1), and built from commit
e0fb78f. Its sign-off run on F17 reads **SIGNOFF PASS** with 29 checks, and the power goal of 64 mW
is met at 50.89 mW against release 1.0's 79.54 mW. Since 1.0 the RTL gates the time deinterleaver's
clocks while it is disabled and idle (commit 47c8e91; doc/plan.rst, Time deinterleaver clock
gates). The clock tree stage sizes the trees to their loads, the clock ECO gives each register on a
trunk net a leaf buffer (runs/clock_power.rst), placement and repair hold a 0.8 ns slew target
(runs/setup_margin.rst), placement puts every single SRAM output register at its pin or at the
spine end of the band in front of it (doc/plan.rst, SRAM pin cells), and the ECO stages repair
antennas within a 30% margin with flow/antenna.tcl. The hand-off views of F17 are built and
`make check-views` passes on them with 614 ports and fails on its three bad inputs. The strict
antenna probe (`make antenna-probe`) marks no gate on F17.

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
report, review finding or failing test that calls for it. Three have followed: commit 8c64ac2
refuses direct mode above order 4 (design review R23), commit 47c8e91 gates the time
deinterleaver's clocks (the power report of F4), and ECO 1 (eco/eco1/rtl.patch, commit 9814531)
counts every discarded cell in TDI_SYNC_DROPS (the reset_enable run). The size is 2.5 times the
plan's estimate (design review R25).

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
| `make ci` | the test command: for release 1.x and the derivative side by side on six threads each, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan, scan, power grid and placement, the floorplan and scan check and its failing case, and `signoff run --early` on the placed database. CI_TIME |
| `make model` | the Murphi models of the time deinterleaver store and of the frame slots, and the exhaustive bank check |
| `make place` | the flow through placement into `build/dint/`; with `LEVEL=dint_two_tables`, every flow target builds the derivative into `build/dint_two_tables/` from the copy that `make LEVEL=dint_two_tables source` writes |
| `make cts`, `make grt`, `make route`, `make clock`, `make eco`, `make final` | the clock trees, global routing with repair and antenna diodes, detailed routing, the clock ECO on the routed database (clock pin buffers, delays on early sinks, root delay cells matched again), the ECO loop on the extracted database (up to three rounds of repair, reroute and extraction), and the final database, netlist and GDS |
| `make layout` | the flow to the final database and its extraction, with slack by corner in `build/dint/final/slack.txt` |
| `make signoff` | release 1.x in one invocation: `make layout`, `signoff run signoff/dint.toml` with the own checks beside it, then the views and `make check-views`; about 3 hours from an empty build/ on 12 threads (estimate from D3, the derivative's release run: flow 2 h 26 min, sign-off run about 35 min). Release 1.2 is `make signoff` at commit 4a5aed6, which rebuilds F17 and applies ECO 1 to it |
| `make signoff-two-tables` | release 2.0 in one invocation on 12 threads: the derivative from its source copy to GDS and its final extraction, `signoff run signoff/dint_two_tables.toml` with the own checks beside it, then its views and `make check-views` (D3: flow 2 h 26 min, sign-off run about 35 min) |
| `make views` | the hand-off views in `build/dint/views/`: GDS, LEF, netlist, Liberty and SPEF for the slow, typical and fast corners written one corner to a session, and the SDC of each mode |
| `make pictures` | the unit-coloured placement and the global-routing congestion map of the pass in `build/dint/pictures/` |
| `make test-signoff-checks` | each own check run on a bad input, where it must fail |
| `make antenna-probe`, `make test-antenna-probe` | the strict antenna probe on the final GDS with each marker traced to its net and gate (76 minutes on one thread), and the probe failing on a long unprotected wire, a missing GDS, a report cut short and a changed kit deck |
| `make check-views`, `make test-check-views` | hold the views' pins, antenna areas, outline and SDCs to the netlist and final DEF, and show the check failing on a LEF without llr_valid, a LEF without antenna areas, an SDC naming llr_ready and a LEF whose VSS strap ends 0.41 um past the DEF's |

A pass repeats exactly only at a fixed thread count. `THREADS` defaults to 12, the count that the
closure passes ran with; `make ci` runs with 8.

The specification is in [doc/interface.rst](doc/interface.rst) (ports and registers),
[doc/plan.rst](doc/plan.rst) (the plan with floorplan and clocking) and
[doc/integration.rst](doc/integration.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

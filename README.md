# Zipaquira-DINT

Zipaquira-DINT is the soft-bit and time deinterleaver of a DVB-S2X and ATSC 3.0 demodulator, placed
between the soft demapper and the layered LDPC decoder. It takes one cell of two to eight 6-bit LLRs
per 85 MHz cycle on its west edge, can pass the cells through a convolutional time deinterleaver held
in external DRAM behind an AXI4 master, undoes the column-twist block interleave and the group-wise
interleave, and delivers each frame on its east edge as 360-LLR groups, 40 LLRs per beat. It is one
flat block in IHP SG13G2 with eight 2048x64 single-port banks and two 512x32 two-port buffers.

![routed layout](runs/x2_layout.png)

The final layout of release 1.2, X2 ([runs/eco1.rst](runs/eco1.rst)), on its 3,885.60 by 2,600.64 um
die. The eight banks lie in two strips along the north and south edges with their pins facing the
spine, the two time deinterleaver buffers in the north-west beside the north channel, and the logic
and its routing in the spine.

## Status

Release 1.2 is signed off and is the current release. It is built from commit 4a5aed6 with `make
signoff` there, which rebuilds release 1.1's database F17 and applies ECO 1 to it (table below).

Main holds the repaired RTL: five faults of the west port and the time deinterleaver that lost cells
or delivered wrong frames are mended in both configurations, each with a bench part that fails on
the RTL before and passes after, and ECO 1's change now stands in rtl/ itself
([runs/tdi_repair.rst](runs/tdi_repair.rst); [doc/release.rst](doc/release.rst), Repaired RTL).
Its layouts F20 (dint, the candidate for release 1.3) and D6 (dint_two_tables, the candidate for
release 2.0) both read **SIGNOFF PASS** at the locked limits, and the own checks and the views pass
on both ([runs/signoff.rst](runs/signoff.rst), F20 and D6; table below). They are the layouts F18
and D5 of commit 66fe044 run again from the clock ECO stage with the mended flow/clock_eco.tcl of
commit 689b624, in clean clones on 6 threads, from copies of F18's and D5's build folders through
detailed routing. F18 and D5 had failed sign-off on bank 0's A_CLK clock slew and the own clock
figure check in shift mode; the clock ECO now gives such SRAM clock pins a leaf buffer and delays a
tree that stays early. The stages before the clock ECO are the same at both commits, so from an
empty build/ at this commit `make THREADS=6 layout` and `make THREADS=8 signoff` run F20's stages,
and `make LEVEL=dint_two_tables OUT=build/dint_two_tables SETUP=flow/dint_two_tables_setup.tcl
THREADS=6 layout` ahead of `make signoff-two-tables` runs D6's. That run from an empty build/ has not
been made; its giving F20 and D6 exactly rests on runs repeating at a fixed thread count.

## Repaired RTL

| target | limit | dint (F20) | dint_two_tables (D6) | source |
| --- | --- | --- | --- | --- |
| setup, 85 MHz, 0.33 ns uncertainty | slack >= 0 in both modes at every corner | func: +0.064 ns slow, +2.143 typical, +2.925 fast; shift: +17.118 slow | func: +0.169 ns slow, +1.975 typical, +2.820 fast; shift: +16.790 slow | sign-off runs of F20 and D6 (SIGNOFF PASS) |
| hold | slack >= 0 in both modes at every corner | func: +0.061 ns slow, +0.044 typical, +0.012 fast; shift: +0.012 fast | func: +0.086 ns slow, +0.045 typical, +0.012 fast; shift: +0.012 fast | sign-off runs of F20 and D6 |
| routing, DRC, LVS, antennas | no overflow, no DRC marker, LVS clean, no antenna violation | 0 overflow at global route, 0 router violations, 0 DRC markers, LVS and antenna checks pass (strict antenna probe not run) | the same | sign-off runs of F20 and D6 |
| size | ceiling 62,000, synthesized netlist at most 93,000 | 78,348 synthesized cells | 87,292 synthesized cells | synthesis of F18 and D5, which F20 and D6 keep |
| die area | 9.91 to 10.28 mm2 (dint), 10.14 to 10.53 mm2 (dint_two_tables), goals | 10.132 mm2, 3,890.40 x 2,604.42 um | 10.383 mm2, 3,940.80 x 2,634.66 um | floorplan of F18 and D5, which F20 and D6 keep |
| frame latency, TDI bypassed | at most 8 cycles | 7 cycles | 7 cycles | bench workload ([runs/tdi_repair.rst](runs/tdi_repair.rst)) |
| west cells accepted | 100% | 100% | 100% | bench workload |
| code-rate change | rate_change_gap_cycles 0 (dint_two_tables) | 2,179 (one table, no goal) | 0 | bench run rate_change |
| bench | every run passes | 17 of 17 items; 24 of 24 gate-level runs of the final netlist | 17 of 17 items; 24 of 24 gate-level runs of the final netlist | `make ci` at commit f878f89; sign-off runs of F20 and D6 |
| coverage | 90% of lines and branches | 99.7% lines, 99.1% branches | 99.7% lines, 99.1% branches | `make ci` at f878f89; sign-off runs of F20 and D6 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 ([runs/mutants.rst](runs/mutants.rst)) | 29 of 30 and 19 of 20 | `make ci` at f878f89; sign-off runs of F20 and D6 |
| protocol models | pass within five minutes each | slots, tdi_store parts 0 to 2 and the bank check pass (163, 139, 37 and 71 s) | same models | `make model` ([runs/models.rst](runs/models.rst)) |
| slew, capacitance, fanout | the kit's and the SRAMs' Liberty limits at every corner | all pass in both modes at all three corners | all pass in both modes at all three corners | sign-off runs of F20 and D6 |
| clock skew / insertion / means of the three trees | 0.6 / 3.0 / 0.3 ns | skew 0.478 ns (shift, slow), insertion 2.332 ns, means 0.114 ns apart | skew 0.532 ns (shift, slow), insertion 2.417 ns, means 0.150 ns apart | own clock figure check on F20 and D6 |
| power | at most 64 mW at the typical corner on the bench workload | 51.66 mW | 51.34 mW | sign-off runs of F20 and D6 |
| static IR drop per rail | 3% | 0.075% (0.90 mV) | 0.083% (0.99 mV) | sign-off runs of F20 and D6 |
| hold repair cells | < 10% of cell area | 442 buffers, 0.37% | 426 buffers, 0.32% | own hold report on F20 and D6 |
| scan and reset | every chain shifts, no control output unknown after reset | 8 chains, 12,029 flops; 0 of 22 unknown | 8 chains, 13,477 flops; 0 of 22 unknown | own scan flush and reset checks on F20 and D6 |
| views | the checks of `make check-views` | pass (614 ports, 51 VSS and 51 VDD straps) | pass (614 ports, 52 VSS and 52 VDD straps) | `make signoff` and `make signoff-two-tables` |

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

## Sign-off of release 1.2

The sign-off run of signoff/dint_eco1.toml on X2 reads **SIGNOFF PASS**: 30 checks pass in both modes
at all three corners, the lock, the frozen check against F17 (ports, pins, pin order, outline,
placement and clock tree), equivalence with the patched RTL and the ECO's goals among them. The
sign-off run of signoff/dint.toml on F17, rebuilt in the same run from an empty build/, reads
**SIGNOFF PASS** with 29 checks. The project's own checks pass on X2: the scan flush through all
eight chains, the four-state reset check, the clock figures (skew 0.452 ns, insertion 2.222 ns) and
the hold report (312 buffers, 0.27%). The views of X2 pass `make check-views`. The release run was
two make invocations on one build/ that started empty, `make layout` at e0fb78f and `make signoff
SIGNOFF_ARGS=--record` at 26a0ad3 (doc/release.rst, Release 1.2).

ECO 1 was a functional ECO in the way the statement of work sets out, a copy of one register's
fan-in cone into F17's final database with every other cell locked. Its patches (eco/eco1), its cone
copy (flow/functional_eco.tcl, scripts/cone_copy.py) and its configuration (signoff/dint_eco1.toml)
stay in the tree as the record of release 1.2 and run at commit 4a5aed6. On main, rtl/ holds the
change itself, and the make targets of the ECO are gone. Releases 1.1 and 1.0 are built from commits
e0fb78f and 7e8f05f; their records are in doc/release.rst.

## Notes

The RTL was frozen at commit c491d81 (doc/plan.rst, RTL freeze), and every later RTL change names
the report, review finding or failing test that calls for it: commit 8c64ac2 refuses direct mode
above order 4 (design review R23), commit 47c8e91 gates the time deinterleaver's clocks (the power
report of F4), ECO 1 counts every discarded cell in TDI_SYNC_DROPS (the reset_enable run), and the
repair of the five west port and time deinterleaver faults follows from the failing bench parts and
store model traces of runs/tdi_repair.rst. The size is 2.5 times the plan's estimate (design review
R25).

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
F17 and fails on each of its bad inputs (`make test-check-views`).

## Use

The project needs the installed tools of the machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off
command `signoff`, which judges every result. `make model` also needs rumur (`apt-get install rumur`).

| command | what it does |
| --- | --- |
| `make ci` | the test command: for release 1.x and the derivative side by side on six threads each, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan, scan, power grid and placement, the floorplan and scan check and its failing case, and `signoff run --early` on the placed database. At commit f878f89 it passed in 49 min 33 s on a clean clone with an empty HOME, while two flows ran on 6 threads each beside it |
| `make model` | the Murphi models of the time deinterleaver store and of the frame slots, and the exhaustive bank check |
| `make place` | the flow through placement into `build/dint/`; with `LEVEL=dint_two_tables`, every flow target builds the derivative into `build/dint_two_tables/` from the copy that `make LEVEL=dint_two_tables source` writes |
| `make cts`, `make grt`, `make route`, `make clock`, `make eco`, `make final` | the clock trees, global routing with repair and antenna diodes, detailed routing, the clock ECO on the routed database (clock pin buffers, delays on early sinks, leaf buffers at registers and far SRAM clock pins on trunk nets, root delay cells matched again and added while the shift-mode skew is over 0.5 ns), the ECO loop on the extracted database (up to three rounds of repair, reroute and extraction), and the final database, netlist and GDS |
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

# Zipaquira-DINT

Zipaquira-DINT is the soft-bit and time deinterleaver of a DVB-S2X and ATSC 3.0 demodulator, placed
between the soft demapper and the layered LDPC decoder. It takes one cell of two to eight 6-bit LLRs
per 85 MHz cycle on its west edge, can pass the cells through a convolutional time deinterleaver held
in external DRAM behind an AXI4 master, undoes the column-twist block interleave and the group-wise
interleave, and delivers each frame on its east edge as 360-LLR groups, 40 LLRs per beat. It is one
flat block in IHP SG13G2 with eight 2048x64 single-port banks and two 512x32 two-port buffers.

![routed layout](runs/layout.png)

The routed block (run F1 of [runs/routing.rst](runs/routing.rst)): the eight banks in two strips
along the north and south edges with their pins facing the spine, the two time deinterleaver buffers
in the north-west beside the north channel, and the logic and its routing in the spine.

## Targets and results

Layout figures come from the first pass to GDS (runs C6, G1, R2 and F1 in
[runs/routing.rst](runs/routing.rst)), built by `make signoff` with the flow of commit 6f58197 on
the RTL frozen at c491d81. Slack is the sign-off run's, with its own extraction of the final
database. The sign-off run is recorded in [runs/signoff.rst](runs/signoff.rst).

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup, 85 MHz, 0.33 ns uncertainty | slack >= 0 in both modes at every corner | func: -0.151 ns slow (18 endpoints, clk_cfg to clk_core), +1.812 ns typical, +2.741 ns fast; shift: +16.658 ns slow, +17.951 ns typical, +18.662 ns fast (sign-off) | run F1 |
| hold | slack >= 0 in both modes at every corner | func: +0.077 ns slow, +0.042 ns typical, +0.010 ns fast; shift: +0.077 ns slow, +0.042 ns typical, +0.010 ns fast (sign-off) | run F1 |
| hold repair cells | < 10% of cell area | 553 hold buffers, 9,031 um2, 0.54% (SRAM inputs 5,895, scan links within a tree 2,286, port inputs 768, other 49, clk_core to clk_cfg 33 um2) | own hold report on run F1 |
| clock skew / insertion / clk_core to clk_cfg insertion | 0.6 / 3.0 / 0.3 ns | worst 0.398 ns (shift, slow) / 1.529 ns (func, slow, clk_mem) / 0.162 ns (shift, slow), extracted | own clock figure check on run F1 |
| frame latency, TDI bypassed | at most 8 cycles | 7 cycles | bench workload, sign-off run |
| west cells accepted while the previous frame drains | 100% | 100% | bench workload, sign-off run |
| static IR drop per rail | 3% | 0.08% VDD, 0.06% VSS, fed over the TopMetal1 straps | sign-off run of F1 |
| utilization at floorplan | 54% | 53.98% (cells 1,141,274 um2, macros 4,234,369 um2) | floorplan stage |
| outline | 1.5:1, wide west to east | die 3,884.16 x 2,596.86 um, core 3,864.00 x 2,574.18 um (1.50:1) | floorplan stage |
| size | about 31,000 cells planned, ceiling 62,000, synthesized netlist at most 93,000 | 78,179 logic cells, 1.141 mm2 | synthesis |
| routing | no overflow, no DRC marker, no antenna violation | no overflow (G1), 0 router violations (R2, F1), 0 DRC markers from the kit's main rules (extra and density rules not run), 6 antenna violations after the ECO round | runs G1, R2, F1; sign-off run of F1 |
| bench | every run passes | 11 of 11 runs pass, on RTL and on the synthesized and final netlists | sign-off run |
| coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | c491d81; the sign-off run passes it again |
| protocol models and bank check | pass within five minutes each | both models pass (214 s, 215 s), 29 of 29 layouts | `make model`, [runs/models.rst](runs/models.rst) |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20; survivors in [runs/mutants.rst](runs/mutants.rst) | e15e0bc |

## Status

The block is **not signed off**. The flow now runs from synthesis to GDS and the hand-off views, and
`make signoff` runs the sign-off command and the project's own checks on the result. The first
complete run left the misses listed in [signoff/pending](signoff/pending), each with its figure and
cause, and recorded in [runs/signoff.rst](runs/signoff.rst). The RTL is frozen at commit c491d81
(doc/plan.rst, RTL freeze): every later RTL change must name the report, review finding or failing
test that calls for it. The size is 2.5 times the plan's estimate (design review R25).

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
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the clock trees, global routing with repair and antenna diodes, detailed routing, an ECO round on the extracted routed database, and the final database, netlist and GDS |
| `make layout` | the flow to the final database and its extraction, with slack by corner in `build/dint/final/slack.txt` |
| `make signoff` | `make layout`, the whole sign-off run (`signoff run signoff/dint.toml`) and the own checks (`make signoff-checks`); hours on 8 threads |
| `make views` | the hand-off views in `build/dint/views/`: GDS, LEF, netlist, Liberty and SPEF for the slow, typical and fast corners written one corner to a session, and the SDC of each mode |
| `make test-signoff-checks` | each own check run on a bad input, where it must fail |

The specification is in [doc/interface.rst](doc/interface.rst) (ports and registers),
[doc/plan.rst](doc/plan.rst) (the plan with floorplan and clocking) and
[doc/integration.rst](doc/integration.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

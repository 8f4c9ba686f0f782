# Zipaquira-DINT

Zipaquira-DINT is the soft-bit and time deinterleaver of a DVB-S2X and ATSC 3.0 demodulator, placed
between the soft demapper and the layered LDPC decoder. It takes one cell of two to eight 6-bit LLRs
per 85 MHz cycle on its west edge, can pass the cells through a convolutional time deinterleaver held
in external DRAM behind an AXI4 master, undoes the column-twist block interleave and the group-wise
interleave, and delivers each frame on its east edge as 360-LLR groups, 40 LLRs per beat. It is one
flat block in IHP SG13G2 with eight 2048x64 single-port banks and two 512x32 two-port buffers.

![placed layout](runs/layout.png)

The placed block (run P4 of [runs/runs.rst](runs/runs.rst)): the eight banks in two strips along the
north and south edges with their pins facing the spine, the two time deinterleaver buffers in the
north-west beside the north channel, and the logic in the spine. The block is not routed yet.

## Targets and results

Figures from placement and from the clock tree trial are estimates with placement parasitics, and
the placement figures also have ideal clocks. Bench figures
come from `signoff run --only lock,design,bench,coverage,mutants` on the commit named; `make ci` on
a clean clone of 03b6b2b passed in 25 minutes on 8 threads.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup, slow corner, 85 MHz, 0.33 ns uncertainty | slack >= 0 on clk_core, clk_cfg, clk_mem | +0.018, +2.849, +0.280 ns at placement (estimate) | run P4, c491d81 |
| hold in both modes at three corners, repair cells < 10% of cell area | met | slow corner only after the clock tree: +0.031 ns with 126 hold buffers; fast and typical corners and shift mode not run | run C5 |
| clock skew / insertion / clk_core to clk_cfg insertion | 0.6 / 3.0 / 0.3 ns | clk_core 0.578 / 2.715 ns, clk_cfg 0.114 / 2.459 ns, clk_mem 0.183 / 2.512 ns; clk_cfg and clk_mem means 0.056 and 0.057 ns from clk_core's (slow corner, placement parasitics, outside CI) | `make cts`, run C5 in [runs/cts.rst](runs/cts.rst) |
| frame latency, TDI bypassed | at most 8 cycles | 7 cycles | bench workload, 03b6b2b |
| west cells accepted while the previous frame drains | 100% | 100% | bench workload, 03b6b2b |
| static IR drop per rail | 3% | not run | |
| utilization at floorplan | 54% | 53.98% | run P4 |
| outline | 1.5:1, wide west to east | 3,884 x 2,597 um (1.496:1) | run P4 |
| size | about 31,000 cells planned, ceiling 62,000, synthesized netlist at most 93,000 | 78,179 logic cells, 1.141 mm2 | synthesis, c491d81 |
| bench | every run passes | 11 of 11 runs pass | 03b6b2b |
| coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | c491d81 |
| protocol models and bank check | pass within five minutes each | both models pass (214 s, 215 s), 29 of 29 layouts | `make model`, [runs/models.rst](runs/models.rst) |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20; survivors in [runs/mutants.rst](runs/mutants.rst) | e15e0bc |

## Status

The block is **not signed off**. The RTL of every unit, the testbench, the reference model, the
protocol models, the constraints of both modes and the flow through placement are complete at full
size. Placement meets setup on all three clocks and the floorplan and scan check passes. The flow
runs a clock tree stage outside CI (`make cts`, with setup met and the tree limits met at the slow
corner) but does not yet route or build the GDS or the hand-off views, so every sign-off check that
needs the final layout is open and listed in [signoff/pending](signoff/pending). The size
is 2.5 times the plan's estimate (design review R25). The RTL is not frozen.

## Use

The project needs the installed tools of the machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off
command `signoff`, which judges every result. `make model` also needs rumur (`apt-get install rumur`).

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan, scan, power grid and placement, the floorplan and scan check and its failing case, and `signoff run --early` on the placed database |
| `make model` | the Murphi models of the time deinterleaver store and of the frame slots, and the exhaustive bank check |
| `make place` | the flow through placement into `build/dint/` |

The specification is in [doc/interface.rst](doc/interface.rst) (ports and registers),
[doc/plan.rst](doc/plan.rst) (the plan with floorplan and clocking) and
[doc/integration.rst](doc/integration.rst); the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

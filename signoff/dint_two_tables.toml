include = "signoff/dint_two_tables.limits.toml"
design = "build/dint_two_tables/src/design.json"

# a flat block of 120,000 cells on a 10.3 mm2 die; every tool gets four times its time-out
patience = 4

# clk_cfg comes from the same source as clk_core at half its rate, edge-aligned
related_clocks = [["clk_core", "clk_cfg"]]

# -D stage=place judges an earlier database of the flow
[vars]
stage = "final"

# power on the bench's workload at the typical corner, the goal of release 1.1
[[goal]]
figure = "power_mw"
max = 64

# outline from the first synthesis of the derivative: standard cells of
# 1,271,742 um2 and the ten SRAMs (4,234,369 um2) at 54% utilization of a
# 1.5:1 core give a die of 10,342,515 um2 (3,931.20 x 2,630.88 um); the
# bounds are the dies at 55% and 53% (doc/plan.rst, Derivative with two
# group tables)
[[goal]]
figure = "die_area_um2"
min = 10140000
max = 10530000

# The kit's extra rules run flat and single-threaded over the whole 10 mm2
# core (several hours here); a release of over 10,000 cells leaves them out
# too. The main rules run in full.
[decks]
extra_rules = false

[files]
synth = "build/dint_two_tables/synth/dint.v"
odb = "build/dint_two_tables/$stage/dint.odb"
gds = "build/dint_two_tables/final/dint.gds"

[[mode]]
name = "func"
sdc = ["constraints/dint_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dint_shift.sdc"]

# the time deinterleaver's clock gates, seen from the ports, and TDI_SYNC_DROPS around the start
# handshake and each reset
[[extra_bench]]
top = "tdi_clock_tb"
files = ["tb/bench_pkg.sv", "tb/cfg_master.sv", "tb/dram_model.sv", "tb/east_checker.sv", "tests/tdi_clock/tdi_clock_tb.sv"]
inc = ["tests/cases"]
timescale = "1ns/1ps"
plusargs = ["+test=enable_cycles", "+test=disable_drain", "+test=resets_idle", "+test=scan_idle", "+test=bypass_idle", "+test=reset_enable", "+test=handshake_marker", "+test=core_reset_traffic", "+test=mem_reset_traffic", "+test=enable_edge"]

# first beats of lone frames and of a frame that follows a drain, and a format clear swept across a
# frame start
[[extra_bench]]
top = "frame_timing_tb"
files = ["tb/bench_pkg.sv", "tb/cfg_master.sv", "tb/dram_model.sv", "tb/east_checker.sv", "tests/frame_timing/frame_timing_tb.sv"]
inc = ["tests/cases"]
timescale = "1ns/1ps"
plusargs = ["+test=first_beat", "+test=clear_at_start", "+test=drain_follow"]

# response edge of each kind of AXI4-Lite access, in normal operation and with clk_core held in reset
[[extra_bench]]
top = "register_timing_tb"
files = ["tb/bench_pkg.sv", "tb/cfg_master.sv", "tb/dram_model.sv", "tb/east_checker.sv", "tests/register_timing/register_timing_tb.sv"]
inc = ["tests/cases"]
timescale = "1ns/1ps"
plusargs = ["+test=write_response", "+test=read_response", "+test=core_reset_response"]

# east-port pauses of a drain while a direct-mode frame is written into the same banks
[[extra_bench]]
top = "bank_order_tb"
files = ["tb/bench_pkg.sv", "tb/cfg_master.sv", "tb/dram_model.sv", "tb/east_checker.sv", "tests/bank_order/bank_order_tb.sv"]
inc = ["tests/cases"]
timescale = "1ns/1ps"
plusargs = ["+test=write_during_drain"]

# The platform's copy of the bank's slow Liberty gives A_DOUT a maximum
# capacitance of 6.4e-14 pF, so both macros take the kit's own views.
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awsize", "axi_awburst"]
reason = "fixed fields of the AXI4 master: INCR bursts of 4-byte beats, and each read fetches one slot in two beats"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "bit 1 of a response marks an error, and the block treats SLVERR and DECERR alike"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is two beats long, so the master counts them"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32 bits wide and byte lanes come from cfg_wstrb, so the low address bits are not decoded"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_mem_n"]
reason = "each reset pin is asynchronous and reaches only its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["deinterleaver_core.combine_write_gray", "deinterleaver_core.prefetch_read_gray", "deinterleaver_memory.combine_read_gray", "deinterleaver_memory.prefetch_write_gray"]
reason = "Gray-coded pointers of the two time deinterleaver buffers, registered in their own domain and taken through a two-stage sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["deinterleaver_core.request", "deinterleaver_memory.mem_done", "deinterleaver_memory.mem_lost"]
reason = "levels of the time deinterleaver start and reset handshake, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["tdi_sleep"]
reason = "the time deinterleaver's core side is off and disabled, a level that lets the clk_mem clock gate close only through its two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["deinterleaver_core.shadow_rows", "deinterleaver_core.shadow_base", "deinterleaver_core.shadow_ring_log2"]
to = ["deinterleaver_memory.rows", "deinterleaver_memory.base", "deinterleaver_memory.ring_log2", "deinterleaver_memory.multiplicand", "deinterleaver_memory.multiplier"]
reason = "the settings shadow is loaded as the request rises and holds while it is up, and tdi_mem loads it only after the synchronized request has risen"

include = "signoff/dint.limits.toml"
design = "design.json"

# clk_cfg comes from the same source as clk_core at half its rate, edge-aligned
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/dint/synth/dint.v"
odb = "build/dint/final/dint.odb"
gds = "build/dint/final/dint.gds"

[[mode]]
name = "func"
sdc = ["constraints/dint_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dint_shift.sdc"]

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

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_mem_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and reaches only its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_mem_n"]
modes = ["shift"]
reason = "scan_mode holds every synchronized reset inactive while shifting"

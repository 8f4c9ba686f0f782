kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling, twice the estimate of about 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 23.528
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.33]

# scan shift, one 25 MHz clock on all three clock pins
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.33]

# east ready, ahead of the other east ports
[[timing.port]]
name = ["grp_ready"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["grp_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 12.2]
output_ns = [0.0, 12.2]

# scan ports in functional mode, where a chain's last register still drives scan_out
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_west_accept_pct"
min = 100.0

[[goal]]
figure = "bench_frame_latency_cycles"
max = 8

# outline at RTL freeze: standard cells of the frozen netlist (1,141,274 um2)
# and the ten SRAMs (4,234,369 um2) at 54% utilization of a 1.5:1 core,
# die about 10.09 mm2; the bounds are 55% and 53% utilization
[[goal]]
figure = "die_area_um2"
min = 9910000
max = 10280000

kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling, twice the estimate of about 31,000 cells for the
# planned two group tables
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

# a code-rate change with the second table loaded costs no east-port cycle
[[goal]]
figure = "bench_rate_change_gap_cycles"
max = 0

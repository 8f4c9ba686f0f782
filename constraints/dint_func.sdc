source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 11.764 [get_ports clk_core]

# clk_cfg, same source as clk_core and edge-aligned, so the two are timed both ways
create_clock -name clk_cfg -period 23.528 [get_ports clk_cfg]

# clk_mem
create_clock -name clk_mem -period 8.0 [get_ports clk_mem]

# every clock
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# scan_mode low lets the reset synchronizers and clock gates work normally
set_case_analysis 0 [get_ports scan_mode]
# scan_en low makes every scan flop capture its functional input
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# llr input, west
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max 4.4 [get_ports llr_*]
set_input_delay {*}$core_reference -min 0.0 [get_ports llr_*]

# group output, east
set group_outputs [get_ports {grp_data grp_index grp_first grp_last grp_valid}]
set_output_delay {*}$core_reference -max 5.0 $group_outputs
set_output_delay {*}$core_reference -min 0.0 $group_outputs
set_input_delay {*}$core_reference -max 5.5 [get_ports grp_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports grp_ready]

# scan ports, held to a clk_core register at both chain ends
set_input_delay {*}$core_reference -max 4.4 [get_ports scan_in]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_in]
set_output_delay {*}$core_reference -max 4.4 [get_ports scan_out]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out]

# axi4 master, north
set mem_reference [at_mean_arrival clk_mem]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$mem_reference -max 3.4 $axi_inputs
set_input_delay {*}$mem_reference -min 0.0 $axi_inputs
set_output_delay {*}$mem_reference -max 3.4 $axi_outputs
set_output_delay {*}$mem_reference -min 0.0 $axi_outputs

# axi4-lite slave, south
set cfg_reference [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$cfg_reference -max 12.2 $cfg_inputs
set_input_delay {*}$cfg_reference -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_reference -max 12.2 $cfg_outputs
set_output_delay {*}$cfg_reference -min 0.0 $cfg_outputs

# clk_mem crossings
# clk_mem is asynchronous to the other two clocks. Crossings go through
# synchronizers or Gray-coded pointers, so the path is bounded to one clk_mem
# period to keep the pointer bits skewed by less than a period, and hold is cut.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk_mem] -to [get_clocks {clk_core clk_cfg}]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks {clk_core clk_cfg}]
set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_mem]

# reset pins
# The resets are asynchronous to every clock and reach only reset
# synchronizers. Each gets an input delay on its own clock so that it is a
# startpoint, its path is bounded to that clock's period and hold is cut.
set_input_delay {*}$core_reference 0.0 [get_ports rst_core_n]
set_input_delay {*}$cfg_reference 0.0 [get_ports rst_cfg_n]
set_input_delay {*}$mem_reference 0.0 [get_ports rst_mem_n]
set_max_delay -ignore_clock_latency 11.764 -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 23.528 -from [get_ports rst_cfg_n]
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_mem_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_mem_n}]

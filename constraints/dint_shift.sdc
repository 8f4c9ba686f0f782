source /opt/signoff/sdc.tcl

# clk_scan
# The tester drives one 25 MHz clock into all three clock pins, so every
# domain crossing is a single-clock path in this mode.
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_cfg clk_mem}]
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode
# scan_mode high holds the resets inactive and opens every clock gate
set_case_analysis 1 [get_ports scan_mode]
# scan_en high makes every scan flop shift from its scan input
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port against the tester
set scan_reference [at_mean_arrival clk_scan]
set_input_delay {*}$scan_reference -max 16.0 [all_inputs -no_clocks]
set_input_delay {*}$scan_reference -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$scan_reference -max 16.0 [all_outputs]
set_output_delay {*}$scan_reference -min 0.0 [all_outputs]

source flow/common.tcl
source [stage_settings route]
load_stage cts
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source flow/reports.tcl
file mkdir $out/grt

# global routing
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/grt/congestion.rpt -verbose

# electrical repair on routed parasitics
set_max_transition $repair_max_slew_ns [current_design]
estimate_parasitics -global_routing
repair_design -max_wire_length $repair_max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt/congestion_design.rpt

# setup and hold, slow and fast corners
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ns -verbose
# Buffer removal in setup repair left fanouts of up to 15 against the
# kit's 8 in run F1, so the electrical repair runs again ahead of hold.
repair_design -max_wire_length $repair_max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -hold -hold_margin $hold_margin_ns -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt/congestion_timing.rpt

# antennas
# The kit's SRAM views carry antenna areas, so the macros' pins are repaired
# like any other gate.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas -report_file $out/grt/antennas.txt

# Fill goes in at the final stage, once routing and any ECO round are done.
global_connect
check_placement -verbose

estimate_parasitics -global_routing
save_stage grt
write_guides $out/grt/$design_name.guide
report_stage grt

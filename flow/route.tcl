source flow/common.tcl
source [stage_settings route]
load_stage grt
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
file mkdir $out/route

set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  error "the global routing stage saved no routes"
}

# detailed routing
detailed_route -output_drc $out/route/drc.rpt -output_maze $out/route/maze.log \
  -droute_end_iter $route_end_iteration -verbose 1

# antennas left after routing
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas]} break
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  global_connect
  detailed_route -output_drc $out/route/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
check_antennas -report_file $out/route/antennas.txt

if {![design_is_routed]} {
  error "nets left unrouted"
}
global_connect
save_stage route

# Global-routing congestion map of a routed pass.
# The stage database keeps no global routes, so this script routes the saved
# grt database again with the flow's layers and capacity adjustments and
# writes the router's congestion per gcell as CSV, which
# scripts/congestion_map.py draws.
#   OUT       the pass folder (build/dint)
#   MAP_CSV   the CSV to write
#   MAP_NO_PIN_ACCESS  if set, skip the pin access analysis that the grt
#             stage runs first (minutes instead of a quarter hour, a rougher map)
# The heat map is filled only in the GUI build: run it as
#   QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init scripts/congestion_map.tcl
source flow/common.tcl
source [stage_settings route]
load_stage grt
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![info exists ::env(MAP_NO_PIN_ACCESS)]} { pin_access }
global_route -congestion_iterations 100
gui::dump_heatmap Routing $::env(MAP_CSV)
if {![file exists $::env(MAP_CSV)] || [file size $::env(MAP_CSV)] == 0} {
  error "no congestion map written to $::env(MAP_CSV)"
}

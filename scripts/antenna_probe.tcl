# repair of flow/antenna.tcl on a copy of a routed database, up to its GDS
# The copy is the eco stage under OUT; the result is written as OUT's final
# stage, so that the probe reads it where it reads a flow's GDS.
source flow/common.tcl
source [stage_settings route]
set started [clock seconds]
set times [open $out/antenna_trial_times.txt w]
proc step_done {label} {
  set now [clock seconds]
  puts $::times [format "%s %d s" $label [expr {$now - $::started}]]
  flush $::times
  set ::started $now
}

load_stage eco
step_done load
set folder $out/antenna_repair
file mkdir $folder
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/antenna.tcl
puts $times $antenna_summary
step_done repair
if {![design_is_routed]} {
  error "nets left unrouted after the antenna repair"
}
global_connect

# fill, database, DEF and GDS as the final stage writes them
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage final
write_def $out/final/$design_name.def
step_done fill
set lefs [list $tech_lef $cell_lef]
set gds_files [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $macro_masters {
  lappend lefs [kit_view $macro lef]
  lappend gds_files [kit_view $macro gds]
}
exec klayout -zz -r flow/gds.py \
  -rd tech_file=$kit_platform/sg13g2.lyt -rd map_file=$kit_platform/sg13g2.map \
  -rd def_file=$out/final/$design_name.def -rd design_name=$design_name \
  -rd lefs=[join $lefs] -rd gds_files=[join $gds_files] \
  -rd out_file=$out/final/$design_name.gds >@ stdout 2>@ stderr
step_done gds
close $times

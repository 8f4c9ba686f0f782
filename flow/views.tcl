source flow/common.tcl
set corner $corners
load_stage final
set views $out/views
file mkdir $views

# extraction scaled to the corner
# The platform's rules are nominal, so the slow view takes 11% more
# resistance and capacitance and the fast view 11% less.
set scale [dict get {slow 1.11 typical 1.0 fast 0.89} $corner]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $views/${design_name}_$corner.spef
read_spef $views/${design_name}_$corner.spef

# timing model
# The model is written from the functional constraints without the port
# drivers, which would otherwise count into every arc.
set sdc [open constraints/$design_name\_func.sdc]
set text [read $sdc]
close $sdc
set model_sdc [open $views/${design_name}_model.sdc w]
puts $model_sdc [regsub -all -line {^set_driving_cell .*$} $text ""]
close $model_sdc
set ::clock_tree_built 1
read_sdc $views/${design_name}_model.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_name}_$corner $views/${design_name}_$corner.lib

# corner-independent views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
  file copy -force $out/final/$design_name.v $views/$design_name.v
  file copy -force $out/final/$design_name.gds $views/$design_name.gds
}

source flow/common.tcl
set mode $::env(MODE)
load_stage final
set views $out/views

# parasitics of every corner
# The port delays refer to the register nearest the mean clock arrival at
# every corner loaded, so one written file serves all three.
foreach corner $corners {
  read_spef -corner $corner $views/${design_name}_$corner.spef
}

# constraints as read against the built tree
# The written file holds plain delays and reference pins, so it needs none of
# the helpers that the committed constraints source. scan_en and scan_mode
# keep the constant of their mode.
set ::clock_tree_built 1
read_sdc constraints/${design_name}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/${design_name}_$mode.sdc

source flow/common.tcl
load_stage final
set mode $::env(MODE)

# constraints as read against the built tree
# The written file holds plain delays and reference pins, so it needs none of
# the helpers that the committed constraints source.
set ::clock_tree_built 1
read_sdc constraints/$design_name\_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/views/${design_name}_$mode.sdc

source flow/common.tcl
set stage $::env(STAGE)
load_stage $stage
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# extraction scaled to each corner
# The kit's rules are nominal. As in sign-off, the slow corner takes 12% more
# capacitance and the fast corner 12% less, and resistance stays nominal.
# The database is not written again, since extraction drops the router's
# patches from it.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $out/$stage/$design_name.spef
set scale 1.0
foreach corner $corners {
  set target [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
  set step [expr {$target / $scale}]
  adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
  set scale $target
  write_spef $out/$stage/${design_name}_$corner.spef
  read_spef -corner $corner $out/$stage/${design_name}_$corner.spef
}

# worst slack by corner
set figures [open $out/$stage/slack.txt w]
foreach corner $corners {
  puts $figures [format "%s setup_wns_ns %.3f hold_wns_ns %.3f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $figures
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $out/$stage/timing_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/$stage/timing_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage/electrical.txt

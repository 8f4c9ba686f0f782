source flow/common.tcl
source flow/$design_name\_route.tcl
source flow/$design_name\_eco.tcl
load_stage route
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $out/eco

# routed parasitics from the extraction stage
foreach corner $corners {
  read_spef -corner $corner $out/route/${design_name}_$corner.spef
}

# misses on the routed database
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set log [open $out/eco/summary.txt w]
puts $log "before setup_wns_ns [format %.3f $setup_before] hold_wns_ns [format %.3f $hold_before]"

# The round always runs: slew, capacitance and fanout are first judged on
# routed parasitics here, and run F1 had 130 electrical misses at this point.

# cells as routed
# Every cell is locked, so that detailed placement moves only the ones that a
# repair adds or resizes.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# repair round
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin_ns -verbose
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin_ns -verbose
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend touched $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of the nets that changed
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/eco/congestion.rpt
detailed_route -output_drc $out/eco/drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# antennas on the rerouted nets
# In run F1 the round's new hold buffers left six nets over the ratio, since
# the round had no repair of its own.
set diode_rounds 0
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas]} break
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  global_connect
  detailed_route -output_drc $out/eco/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  incr diode_rounds
}
check_antennas -report_file $out/eco/antennas.txt
if {![design_is_routed]} {
  error "nets left unrouted after the ECO round"
}
global_connect
puts $log "changed_cells [llength $touched] rerouted_nets [dict size $nets] antenna_rounds $diode_rounds"

close $log
save_stage eco

source flow/common.tcl
source [stage_settings route]
source [stage_settings eco]
source flow/clock_fanout.tcl
set previous $::env(PREVIOUS)
set round $::env(ROUND)
load_stage $previous
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder $out/eco/round$round
file mkdir $folder

# routed parasitics of the previous database
# Global routes give the estimate for any net that a repair makes or
# changes, since in run F2 the buffers sized on nets without parasitics drove
# up to 320 fF once routed. The extraction then replaces the estimate on
# every routed net.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $corners {
  read_spef -corner $corner $out/$previous/${design_name}_$corner.spef
}

# figures of the previous database
# Hold includes the scan clock that read_constraints adds, so shift-mode hold
# is judged with the functional paths.
set setup [worst_slack -max]
set hold [worst_slack -min]
# sta::max_fanout_violation_count crashes in this OpenROAD, so fanout misses
# are counted in the report.
report_check_types -max_fanout -violators > $folder/fanout.txt
set file [open $folder/fanout.txt]
set fanout [regexp -all {VIOLATED} [read $file]]
close $file
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $fanout}]
set figures [format "%s setup_wns_ns %.3f hold_wns_ns %.3f electrical %d" $previous $setup $hold $electrical]
set rounds [open $out/eco/rounds.txt a]
puts $rounds $figures
close $rounds

# end of the loop
# A round gains when it raises either worst slack by 5 ps or removes an
# electrical miss. Without a gain the database before it is kept.
proc stop_loop {folder database reason} {
  set stop [open $folder/stop w]
  puts $stop "$database $reason"
  close $stop
  exit 0
}
if {$setup >= $eco_setup_target_ns && $hold >= $eco_hold_target_ns && $electrical == 0} {
  stop_loop $folder $previous clean
}
if {[file exists $out/eco/figures_before.txt]} {
  set file [open $out/eco/figures_before.txt]
  lassign [string trim [read $file]] before_database before_setup before_hold before_electrical
  close $file
  set gain [expr {$setup > $before_setup + 0.005 || $hold > $before_hold + 0.005 || $electrical < $before_electrical}]
  if {!$gain} {
    stop_loop $folder $before_database "no gain"
  }
}
if {$round > $eco_round_limit} {
  stop_loop $folder $previous "round limit"
}
set file [open $out/eco/figures_before.txt w]
puts $file "$previous $setup $hold $electrical"
close $file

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

proc release_changed {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name] || [dict get $::masters $name] ne [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
      lappend changed $inst
    }
  }
  return $changed
}

# weak drivers near failing
# Setup repair sizes up no gate that the kit has in one size (sg13g2_nand3_1)
# and buffers no net with one load, so such a gate that drives a long routed
# wire stays as it is. Each driver over the slew target on a path under the
# round's setup margin, SRAM pins aside, gets a buffer at its output instead.
# insert_buffer crashes unless the detailed placer has run in the session
# (pointOffMacro), and with every cell locked that run moves nothing.
set weak_drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 10 \
    -unique_paths_to_endpoint -slack_max $eco_setup_margin_ns] {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_driver] && ![$pin is_top_level_port] && [get_property $pin slew_max] > $repair_max_slew_ns} {
      dict set weak_drivers [get_full_name $pin] $pin
    }
  }
}
detailed_placement
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set weak_buffers 0
dict for {name pin} $weak_drivers {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  puts "weak driver $name slew [get_property $pin slew_max] ns"
  insert_buffer -buffer_cell $weak_driver_buffer -net [$pin net] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name weak_driver_buffer
  incr weak_buffers
}

# repair on routed parasitics
# Long wires are left as routed: on R3 the 400 um rule of the earlier stages
# rebuffered 787 routed nets in one round, a reroute of most of the block.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin_ns -verbose
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin_ns -verbose

# clock nets over the fanout limit
# The split comes after the repairs: an edit made outside the repair commands
# leaves the read extraction inconsistent for them (EST-0104). The next round
# times the split tree from its extraction.
set split_insts [split_clock_fanout $clock_fanout_limit]
set touched [release_changed]
foreach inst $split_insts {
  if {[lsearch -exact $touched $inst] < 0} {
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
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
detailed_route -output_drc $folder/drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# antennas on the rerouted nets: every gate within the margin, macro inputs
# with their inside metal, then the check loop (flow/antenna.tcl)
source flow/antenna.tcl
if {![design_is_routed]} {
  error "nets left unrouted in ECO round $round"
}
global_connect

set log [open $folder/summary.txt w]
puts $log "before $figures"
puts $log "changed_cells [llength $touched] rerouted_nets [dict size $nets] antenna_rounds $diode_rounds clock_split_cells [llength $split_insts] weak_driver_buffers $weak_buffers"
close $log
save_stage eco/round$round

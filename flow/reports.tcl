proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# figures of a stage, slow corner
proc report_stage {stage} {
  set folder $::out/$stage
  set block [ord::get_db_block]
  set summary [open $folder/summary.txt w]

  # outline and area
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $summary "die_um [format %.2f [microns [$die dx]]] x [format %.2f [microns [$die dy]]]"
  puts $summary "core_um [format %.2f [microns [$core dx]]] x [format %.2f [microns [$core dy]]]"
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $cell_area]"
  puts $summary "macro_area_um2 [format %.1f $macro_area]"
  puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"

  # worst and total negative slack per clock
  foreach clock [all_clocks] {
    set name [get_name $clock]
    # Path ends are freed by the next search, so each slack is read at once.
    set worst [find_timing_paths -path_group $name -group_path_count 1]
    if {![llength $worst]} {
      puts $summary "${name}_wns_ns none"
      continue
    }
    set worst_slack [[lindex $worst 0] slack]
    set total 0.0
    foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [$path slack]}]
    }
    puts $summary "${name}_wns_ns [format %.3f [sta::time_sta_ui $worst_slack]]"
    puts $summary "${name}_tns_ns [format %.3f [sta::time_sta_ui $total]]"
  }
  puts $summary "hold_wns_ns [format %.3f [worst_slack -min]]"
  close $summary

  # paths and electrical limits
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $folder/timing_setup.txt
  report_checks -path_delay min -group_path_count 3 -digits 3 > $folder/timing_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
  report_design_area

  layout_image $folder $folder/$::design_name.def
}

# layout picture from a DEF
proc layout_image {folder def} {
  write_def $def
  set lefs [list $::tech_lef $::cell_lef]
  foreach macro $::macro_masters {
    lappend lefs [kit_view $macro lef]
  }
  exec klayout -zz -r flow/layout_image.py -rd def_file=$def -rd image_file=$folder/layout.png -rd lefs=[join $lefs]
}

source flow/common.tcl
set view $::env(VIEW)
set endpoint_count 20
# worst endpoint of the F2 sign-off run
set signoff_worst {columns.column[1].combiner.entry[1][3]$_DFFE_PP_/D}

proc write_slack {path pins} {
  set table [open $path w]
  foreach pin $pins {
    puts $table "$pin\t[get_property [get_pins $pin] slack_max]"
  }
  puts $table "__worst__\t[worst_slack -max]"
  close $table
}

if {$view eq "extracted"} {
  read_db build/dint/route/dint.odb
  read_constraints func
  set_propagated_clock [all_clocks]

  # sign-off scaling
  # The slow corner takes the nominal extraction with capacitance x1.12 and
  # resistance as extracted, so only the unit line of the SPEF changes.
  exec sed {s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/} build/dint/route/dint.spef > $out/route_slow.spef
  read_spef $out/route_slow.spef

  # worst endpoints over every group
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  set pins {}
  foreach end [lsort -real -index 1 $ends] {
    set pin [lindex $end 0]
    if {$pin ni $pins && [llength $pins] < $endpoint_count} {
      lappend pins $pin
    }
  }
  if {$signoff_worst ni $pins} {
    lappend pins $signoff_worst
  }
  write_slack $out/slack_extracted.tsv $pins
  exit
}

# global routing of G2
read_db build/dint/grt/dint.odb
read_constraints func
set_propagated_clock [all_clocks]
set pins {}
set table [open $out/slack_extracted.tsv]
foreach line [split [string trim [read $table]] \n] {
  set pin [lindex [split $line \t] 0]
  if {$pin ne "__worst__"} {
    lappend pins $pin
  }
}
close $table

source $kit_platform/setRC.tcl
estimate_parasitics -global_routing -spef_file $out/estimate_platform.spef
write_slack $out/slack_platform.tsv $pins

source flow/dint_rc.tcl
estimate_parasitics -global_routing -spef_file $out/estimate_fitted.spef
write_slack $out/slack_fitted.tsv $pins

# usage: openroad -exit -no_init -threads 4 scripts/hold_report.tcl
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE build/dint/final/dint.odb]
set out [setting OUT build/dint/checks]
set modes [setting MODES {func shift}]
set corners [setting CORNERS {slow typical fast}]
set threads [setting THREADS 4]
set limit_pct [setting HOLD_LIMIT_PCT 10]
set pattern [setting HOLD_PATTERN hold*]
set causes {sram_input clk_core/clk_cfg port_input scan_between_trees scan_within_tree other unconstrained}
file mkdir $out/hold

proc fail {detail} {
  puts "fail hold_report $detail"
  exit 1
}

# one openroad session for each corner and mode
if {![info exists ::env(HOLD_SESSION)]} {
  if {![file exists $database]} {
    fail "no database $database"
  }
  set script [file normalize [info script]]
  set sessions {}
  foreach corner $corners {
    foreach mode $modes {
      set ::env(HOLD_SESSION) "$mode $corner"
      set table $out/hold/${mode}_$corner.txt
      file delete $table
      if {[catch {exec openroad -exit -no_init -threads $threads $script > $out/hold/${mode}_$corner.log 2>@1}] || ![file exists $table]} {
        fail "the $mode $corner session stopped, see $out/hold/${mode}_$corner.log"
      }
      lappend sessions $mode $corner $table
    }
  }

  # binding corner and cause of each buffer: the session with the least slack
  set cell_area 0.0
  set buffers [dict create]
  set parasitics [dict create]
  foreach {mode corner table} $sessions {
    set file [open $table]
    foreach line [split [string trim [read $file]] \n] {
      switch [lindex $line 0] {
        cells {
          set cell_area [lindex $line 2]
        }
        parasitics {
          dict set parasitics $mode,$corner [lrange $line 1 end]
        }
        buffer {
          set fields [lrange $line 1 end]
          set name [dict get $fields name]
          if {![dict exists $buffers $name]} {
            dict set buffers $name [dict create area [dict get $fields area] slack none cause unconstrained corner none]
          }
          set slack [dict get $fields slack]
          if {![dict exists $buffers $name slack_$corner]} {
            dict set buffers $name slack_$corner none
          }
          if {$slack eq "none"} continue
          set corner_best [dict get $buffers $name slack_$corner]
          if {$corner_best eq "none" || $slack < $corner_best} {
            dict set buffers $name slack_$corner $slack
          }
          set best [dict get $buffers $name slack]
          if {$best eq "none" || $slack < $best} {
            dict set buffers $name slack $slack
            dict set buffers $name corner $corner
            dict set buffers $name cause [dict get $fields cause]
            dict set buffers $name mode $mode
            dict set buffers $name path "[dict get $fields start] ([dict get $fields start_clock]) to [dict get $fields end] ([dict get $fields end_clock])"
          }
        }
      }
    }
    close $file
  }
  if {$cell_area <= 0} {
    fail "no standard-cell area in the session tables"
  }

  # count and area by corner and cause
  set listing [open $out/hold/buffers.txt w]
  set count [dict create]
  set area [dict create]
  set total 0.0
  dict for {name fields} $buffers {
    set key [list [dict get $fields corner] [dict get $fields cause]]
    dict incr count $key
    dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + [dict get $fields area]}]
    set total [expr {$total + [dict get $fields area]}]
    set slacks [lmap corner $corners {dict get $fields slack_$corner}]
    puts $listing "$name area [dict get $fields area] binding [dict get $fields corner] cause [dict get $fields cause] slack $slacks[expr {[dict exists $fields path] ? " [dict get $fields mode] [dict get $fields path]" : ""}]"
  }
  close $listing

  set report [open $out/hold_report.txt w]
  puts $report "database $database"
  foreach {mode corner table} $sessions {
    puts $report "parasitics $mode $corner [dict get $parasitics $mode,$corner]"
  }
  puts $report "standard_cell_area_um2 [format %.1f $cell_area]"
  puts $report "buffers by binding corner and cause, count and um2"
  set columns [concat $corners none total]
  puts $report [format "%-18s[string repeat { %16s} [llength $columns]]" cause {*}$columns]
  set by_corner [dict create]
  set by_cause {}
  foreach cause [concat $causes total] {
    set row {}
    set cause_count 0
    set cause_area 0.0
    foreach corner [concat $corners none] {
      if {$cause eq "total"} {
        lassign [dict get $by_corner $corner] cell_count cell_sum
      } else {
        set key [list $corner $cause]
        set cell_count [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
        set cell_sum [expr {[dict exists $area $key] ? [dict get $area $key] : 0.0}]
        if {![dict exists $by_corner $corner]} {
          dict set by_corner $corner {0 0.0}
        }
        lassign [dict get $by_corner $corner] corner_count corner_area
        dict set by_corner $corner [list [expr {$corner_count + $cell_count}] [expr {$corner_area + $cell_sum}]]
      }
      lappend row [format "%5d %10.1f" $cell_count $cell_sum]
      incr cause_count $cell_count
      set cause_area [expr {$cause_area + $cell_sum}]
    }
    lappend row [format "%5d %10.1f" $cause_count $cause_area]
    puts $report [format "%-18s[string repeat { %16s} [llength $columns]]" $cause {*}$row]
    if {$cause ne "total" && $cause_count > 0} {
      lappend by_cause [format "%s %d, %.1f" $cause $cause_count $cause_area]
    }
  }
  set percent [expr {100.0 * $total / $cell_area}]
  puts $report [format "total %.1f um2 in %d buffers, %.2f%% of the standard-cell area" $total [dict size $buffers] $percent]
  set corner_text [join [lmap corner $corners {format "%s %d, %.1f" $corner {*}[dict get $by_corner $corner]}] "; "]
  set detail [format "%d hold buffers, %.1f um2, %.2f%% of %.0f um2 of standard cells against %s%% (buffers and um2 by binding corner: %s; by cause: %s)" \
    [dict size $buffers] $total $percent $cell_area $limit_pct $corner_text [join $by_cause ", "]]
  if {$percent > $limit_pct} {
    set line "fail hold_report $detail"
  } else {
    set line "pass hold_report $detail"
  }
  puts $report $line
  close $report
  puts $line
  exit [expr {$percent > $limit_pct}]
}

# session: kit views of the corner
lassign $::env(HOLD_SESSION) mode corner
source flow/kit.tcl
source [setting SETUP flow/[setting DESIGN dint]_setup.tcl]
read_liberty $cell_lib($corner)
foreach macro $macro_masters {
  read_liberty [kit_view $macro lib $corner]
}
read_db $database
set block [ord::get_db_block]

# parasitics
# The flow's final extraction lies beside the database, one file per corner,
# and its nominal file serves the typical corner.
set spef [file dirname $database]/${design_name}_$corner.spef
if {$corner eq "typical" && ![file exists $spef]} {
  set spef [file dirname $database]/$design_name.spef
}
if {[info exists ::env(SPEF_DIR)]} {
  set spef $::env(SPEF_DIR)/$corner.spef
  read_spef $spef
} elseif {[setting PARASITICS extracted] eq "placement"} {
  source $kit_platform/setRC.tcl
  estimate_parasitics -placement
  set spef "placement estimate"
} elseif {![file exists $spef]} {
  error "no extraction $spef beside $database; PARASITICS=placement gives an estimate"
} else {
  read_spef $spef
}

set ::clock_tree_built 1
read_sdc constraints/${design_name}_$mode.sdc
set_propagated_clock [all_clocks]

# clock port behind a register
proc clock_port {inst} {
  set input ""
  foreach name {CLK GATE_N GATE A_CLK B_CLK} {
    set input [$inst findITerm $name]
    if {$input ne "NULL"} break
  }
  for {set depth 0} {$depth < 100 && $input ne "NULL"} {incr depth} {
    set net [$input getNet]
    if {$net eq "NULL"} break
    set terms [$net getBTerms]
    if {[llength $terms]} {
      return [[lindex $terms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
  }
  return none
}

proc instance_of {pin} {
  return [[sta::sta_to_db_pin $pin] getInst]
}

# standard-cell area
proc area {master} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + [area $master]}]
}

# hold buffers by their worst path
set table [open $out/hold/${mode}_$corner.txt.part w]
puts $table "cells area [format %.3f $cell_area]"
puts $table "parasitics $spef"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match $pattern $name] || ![regexp {^sg13g2_(buf|dlygate)} $master]} continue
  set output [get_pins $name/X]
  set worst ""
  foreach path [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  set fields [list name $name master $master area [format %.3f [area [$inst getMaster]]]]
  if {$worst eq ""} {
    puts $table "buffer $fields slack none"
    continue
  }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set start_clock [get_property $worst startpoint_clock]
  set end_clock [get_property $worst endpoint_clock]
  set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "none" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "none" : [get_name $end_clock]}]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [$start is_top_level_port]
  set end_inst [expr {[$end is_top_level_port] ? "NULL" : [instance_of $end]}]
  set start_inst [expr {$start_port ? "NULL" : [instance_of $start]}]
  set end_pin [expr {[$end is_top_level_port] ? "" : [[[sta::sta_to_db_pin $end] getMTerm] getName]}]

  # cause
  if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
    set cause sram_input
  } elseif {$end_inst ne "NULL" && $start_inst ne "NULL" && ($end_pin eq "SCD" || [string match scan_lockup_* [$end_inst getName]])} {
    set cause [expr {[clock_port $start_inst] ne [clock_port $end_inst] ? "scan_between_trees" : "scan_within_tree"}]
  } elseif {$start_port} {
    set cause port_input
  } elseif {$start_clock ne $end_clock && [lsort [list $start_clock $end_clock]] eq {clk_cfg clk_core}} {
    set cause clk_core/clk_cfg
  } else {
    set cause other
  }
  lappend fields slack [format %.4f [sta::time_sta_ui [$worst slack]]] cause $cause \
    start $start_name start_clock $start_clock end $end_name end_clock $end_clock
  puts $table "buffer $fields"
}
close $table
file rename -force $out/hold/${mode}_$corner.txt.part $out/hold/${mode}_$corner.txt

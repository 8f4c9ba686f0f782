# usage: DATABASE=X.odb POWER_TABLE=instances.tsv openroad -exit -no_init scripts/clock_power.tcl
#        DATABASE=X.odb ACTIVITY=activity.tcl POWER_TABLE=new.tsv openroad -exit -no_init scripts/clock_power.tcl
# With ACTIVITY set, the table is first written from the flow's own power
# analysis at the typical corner (placement parasitics), in the sign-off
# power check's format.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE build/dint/cts/dint.odb]
set table [setting POWER_TABLE ""]
set activity [setting ACTIVITY ""]
if {$table eq ""} {
  error "POWER_TABLE names no instance power table"
}

# instance power from the flow's own analysis
if {$activity ne ""} {
  set ::env(CORNERS) "typical slow"
  set ::env(OUT) [file dirname [file dirname $database]]
  source flow/common.tcl
  read_db $database
  source $kit_platform/setRC.tcl
  source [stage_settings rc]
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  namespace eval ::so {}
  source $activity
  set scene [sta::find_scene typical]
  set file [open $table w]
  puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    puts $file [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
  }
  close $file
} else {
  read_db $database
}
set block [ord::get_db_block]

# instance power, and the sum of registers, macros and other cells
set power [dict create]
set total {0.0 0.0 0.0}
set kinds [dict create registers {0.0 0.0 0.0} macros {0.0 0.0 0.0} other {0.0 0.0 0.0}]
set file [open $table]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  set values [lrange $fields 2 4]
  dict set power [lindex $fields 0] $values
  set total [lmap sum $total value $values {expr {$sum + $value}}]
  set master [lindex $fields 1]
  if {[regexp {^sg13g2_(s?df|dll|dlh)} $master]} {
    set kind registers
  } elseif {[string match RM_* $master]} {
    set kind macros
  } else {
    set kind other
  }
  dict set kinds $kind [lmap sum [dict get $kinds $kind] value $values {expr {$sum + $value}}]
}
close $file

# tree cells by clock and level
# Each clock port is followed through buffers, inverters and delay cells and
# through clock gates from CLK to GCLK. The level of a buffer is its count of
# tree buffers from the port, pin buffers and root delay cells left out.
proc tree_output {inst} {
  foreach name {X Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set rows [dict create]
proc count {clock group inst} {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set values {0.0 0.0 0.0}
  if {[dict exists $::power $name]} {
    set values [dict get $::power $name]
  }
  set key [list $clock $group]
  if {![dict exists $::rows $key]} {
    dict set ::rows $key [dict create cells {} power {0.0 0.0 0.0}]
  }
  set row [dict get $::rows $key]
  dict lappend row cells $master
  dict set row power [lmap sum [dict get $row power] value $values {expr {$sum + $value}}]
  dict set ::rows $key $row
}

# Cells below a clock gate are counted apart, as CLOCK/gated.
foreach port {clk_core clk_cfg clk_mem} {
  set queue [list [list [[$block findBTerm $port] getNet] 0 $port]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level clock
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[string match sg13g2_slgcp_* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        count $clock gate $inst
        lappend queue [list [[$inst findITerm GCLK] getNet] $level $port/gated]
        continue
      }
      if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
      set output [[tree_output $inst] getNet]
      if {[string match *_pin_buffer* $name]} {
        count $clock pin $inst
        lappend queue [list $output $level $clock]
        continue
      }
      if {[string match ${port}_delay* $name]} {
        count $clock delay $inst
        lappend queue [list $output $level $clock]
        continue
      }
      if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
        count $clock dummy $inst
        continue
      }
      set leaf 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$load getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      count $clock [expr {$leaf ? "leaf" : "level[expr {$level + 1}]"}] $inst
      lappend queue [list $output [expr {$level + 1}] $clock]
    }
  }
}

# table
proc milliwatts {watts} {
  return [format %.2f [expr {$watts * 1e3}]]
}
proc group_order {group} {
  switch -glob $group {
    pin { return 0 }
    delay { return 1 }
    gate { return 2 }
    level* { return [expr {2 + [string range $group 5 end]}] }
    leaf { return 100 }
    dummy { return 101 }
  }
}
puts "database $database"
puts "power_table $table"
puts [format "%-14s %-7s %6s %8s %8s %8s  %s" clock group cells int_mW sw_mW total_mW mix]
set clock_total {0.0 0.0 0.0}
set mix_total [dict create]
foreach key [lsort -command {apply {{a b} {
    set order [string compare [lindex $a 0] [lindex $b 0]]
    if {$order} { return $order }
    return [expr {[group_order [lindex $a 1]] - [group_order [lindex $b 1]]}]
  }}} [dict keys $rows]] {
  set row [dict get $rows $key]
  set mix [dict create]
  foreach master [dict get $row cells] {
    dict incr mix [string map {sg13g2_ {}} $master]
    dict incr mix_total [string map {sg13g2_ {}} $master]
  }
  lassign [dict get $row power] internal switching leakage
  set clock_total [lmap sum $clock_total value [dict get $row power] {expr {$sum + $value}}]
  puts [format "%-14s %-7s %6d %8s %8s %8s  %s" {*}$key [llength [dict get $row cells]] \
    [milliwatts $internal] [milliwatts $switching] [milliwatts [expr {$internal + $switching + $leakage}]] \
    [join [lmap {master number} [lsort -stride 2 -index 0 $mix] {set _ "$master:$number"}] { }]]
}
lassign $clock_total internal switching leakage
puts [format "%-22s %6d %8s %8s %8s  %s" "tree cells" [tcl::mathop::+ {*}[dict values $mix_total]] \
  [milliwatts $internal] [milliwatts $switching] [milliwatts [expr {$internal + $switching + $leakage}]] \
  [join [lmap {master number} [lsort -stride 2 -index 0 $mix_total] {set _ "$master:$number"}] { }]]
lassign [dict get $kinds other] internal switching leakage
set other_total [expr {$internal + $switching + $leakage}]
lassign $clock_total internal switching leakage
set other_total [expr {$other_total - $internal - $switching - $leakage}]
foreach kind {registers macros} {
  lassign [dict get $kinds $kind] internal switching leakage
  puts [format "%-22s %6s %8s %8s %8s" $kind "" [milliwatts $internal] [milliwatts $switching] [milliwatts [expr {$internal + $switching + $leakage}]]]
}
puts [format "%-22s %6s %8s %8s %8s" "other cells" "" "" "" [milliwatts $other_total]]
lassign $total internal switching leakage
puts [format "%-22s %6s %8s %8s %8s" "all instances" "" \
  [milliwatts $internal] [milliwatts $switching] [milliwatts [expr {$internal + $switching + $leakage}]]]

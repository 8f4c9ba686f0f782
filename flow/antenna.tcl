# antennas on the routed database
# Sourced by an ECO stage once its changes are routed. check_antennas leaves
# out the metal that joins a pin to its gates inside a cell or macro, which
# the LEF gives as ANTENNAPARTIALMETALAREA, and after detailed routing the
# ratio margin of repair_antennas found nothing. So two nets of release 1.0
# lay over the limit in the layout while the checker read them under it: a
# flop's RESET_B at 198.4 against 200, with 2.8 more inside the cell, and
# combine_buffer's A_ADDR[7] at 126.4 on Metal3, with 80.2 more inside the
# SRAM. Every gate is now repaired within the margin, and macro inputs with
# their inside metal counted.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]

proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $::diode_master} {
      incr count
    }
  }
  return $count
}
set diodes_before [diode_count]
set antenna_times {}
set antenna_started [clock seconds]
proc antenna_step {label} {
  set now [clock seconds]
  lappend ::antenna_times ${label}_s [expr {$now - $::antenna_started}]
  set ::antenna_started $now
}

# every gate within the ratio margin
# The cumulative limits are lowered by the margin for one repair and then put
# back: repair_antennas -ratio_margin 30 found none of the 208 nets over 70%
# of the limit on release 1.0's routed database.
set limits {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {![$layer hasDefaultAntennaRule]} continue
  set rule [$layer getDefaultAntennaRule]
  if {[$rule getCAR] > 0} {
    lappend limits $rule [$rule getCAR]
    $rule setCAR [expr {[$rule getCAR] * (1 - $antenna_ratio_margin / 100.0)}]
  }
}
repair_antennas $antenna_diode
foreach {rule limit} $limits {
  $rule setCAR $limit
}
global_connect
set margin_diodes [expr {[diode_count] - $diodes_before}]
antenna_step margin

# inside metal of each macro input, as a ratio to its gate area
proc partial_ratios {path} {
  set ratios [dict create]
  set file [open $path]
  set pin ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set metal 0.0
      set gate 0.0
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)} $line -> area]} {
      set metal [expr {$metal + $area}]
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
      set gate [expr {$gate + $area}]
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      if {$gate > 0} {
        dict set ratios $pin [expr {$metal / $gate}]
      }
      set pin ""
    }
  }
  close $file
  return $ratios
}

# share of the limit left at one pin, the inside metal added on every layer
proc pin_headroom {net pin_name inside} {
  utl::redirectStringBegin
  check_antennas -net [$net getName] -verbose
  set report [utl::redirectStringEnd]
  set start [string first "Pin:   $pin_name (" $report]
  if {$start < 0} {
    return ""
  }
  set end [string first "Pin:" $report [expr {$start + 5}]]
  if {$end < 0} {
    set end [string length $report]
  }
  set headroom ""
  foreach {match ratio limit} [regexp -all -inline \
      {Cumulative area ratio:\s+([0-9.]+)\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} \
      [string range $report $start $end]] {
    if {$limit <= 0} continue
    set left [expr {1.0 - ($ratio + $inside) / $limit}]
    if {$headroom eq "" || $left < $headroom} {
      set headroom $left
    }
  }
  return $headroom
}

# diodes at macro inputs
# A diode stands just outside the macro edge nearest the pin, so that the
# router joins it to the pin's own stub, and legalization moves only it.
global_route -start_incremental
set pin_diodes {}
set lefs [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![dict exists $lefs [$master getName]]} {
    dict set lefs [$master getName] [partial_ratios [kit_view [$master getName] lef]]
  }
  set ratios [dict get $lefs [$master getName]]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $ratios [$mterm getName]]} continue
    set headroom [pin_headroom $net "[$inst getName]/[$mterm getName]" [dict get $ratios [$mterm getName]]]
    if {$headroom eq "" || $headroom > $antenna_ratio_margin / 100.0} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [$diode_master getWidth]
    set height [$diode_master getHeight]
    set places [list \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $width}] [expr {$y - $height / 2}]] \
      [expr {[$box xMax] - $x}] [list [$box xMax] [expr {$y - $height / 2}]] \
      [expr {$y - [$box yMin]}] [list [expr {$x - $width / 2}] [expr {[$box yMin] - $height}]] \
      [expr {[$box yMax] - $y}] [list [expr {$x - $width / 2}] [$box yMax]]]
    set place [lindex [lsort -real -index 0 -stride 2 $places] 1]
    set diode [odb::dbInst_create $block $diode_master pin_diode_[llength $pin_diodes]]
    $diode setLocation {*}$place
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend pin_diodes $diode
    puts [format "pin diode %s at %s/%s, %.1f%% of the limit left" [$diode getName] [$inst getName] [$mterm getName] [expr {100 * $headroom}]]
  }
}
if {[llength $pin_diodes]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $pin_diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
global_route -end_incremental
antenna_step macro_pins
if {[llength $pin_diodes] || $margin_diodes} {
  detailed_route -output_drc $folder/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
antenna_step route

# antennas left past the limit
set diode_rounds 0
for {set pass 0} {$pass < 3} {incr pass} {
  if {![check_antennas]} break
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  global_connect
  detailed_route -output_drc $folder/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  incr diode_rounds
}
check_antennas -report_file $folder/antennas.txt
antenna_step check
set antenna_summary "antenna_margin_diodes $margin_diodes antenna_pin_diodes [llength $pin_diodes] antenna_rounds $diode_rounds $antenna_times"

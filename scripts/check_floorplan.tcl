source flow/common.tcl
if {[info exists ::env(SETUP)]} {
  source $::env(SETUP)
}
set failures 0

proc verdict {passed what detail} {
  puts "[expr {$passed ? "pass" : "fail"}] $what: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# flow settings against the targets
verdict [expr {abs($core_utilization - 0.54) < 1e-6}] "utilization setting" "$core_utilization against 0.54"
verdict [expr {abs($core_aspect - 1.5) < 1e-6}] "aspect setting" "$core_aspect against 1.5"
verdict [expr {$routing_layers eq {Metal1 Metal2 Metal3 Metal4 Metal5}}] "signal layer setting" $routing_layers
set pin_layers [concat $pin_layers_horizontal $pin_layers_vertical]
set allowed_pin_layers {Metal2 Metal3 Metal4 Metal5}
verdict [expr {[llength [lmap layer $pin_layers {if {$layer in $allowed_pin_layers} continue; set layer}]] == 0}] "pin layer setting" $pin_layers
verdict [expr {$scan_chains == 8}] "scan chain setting" $scan_chains

# utilization at floorplan, before scan, ties and repair
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $out/floorplan/$design_name.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
set planned [expr {100.0 * $core_utilization}]
verdict [expr {abs($utilization - $planned) <= 1.0}] "utilization at floorplan" "[format %.2f $utilization]% against the setting of [format %.2f $planned]% within one point"
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - 1.5) <= 0.01}] "core aspect" [format %.3f $aspect]

# placed design
load_stage place
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

# banks and buffers
set banks [dict create]
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master && [regexp {bank\D*?(\d+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {$master eq $buffer_master} {
    lappend buffers $inst
  }
}
verdict [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}}] "banks" "[dict size $banks] found"
verdict [expr {[llength $buffers] == 2}] "buffers" "[llength $buffers] found"

# mean height of an instance's signal pins
proc pin_height {inst} {
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set total [expr {$total + (([$box yMin] + [$box yMax]) / 2.0)}]
    incr count
  }
  return [expr {$total / $count}]
}

# strips, orientations and pin edges
set north_edge [$core yMax]
set south_edge [$core yMin]
dict for {index bank} $banks {
  set box [$bank getBBox]
  set name [$bank getName]
  if {$index < 4} {
    set flush [expr {[$box yMax] == [$core yMax]}]
    set facing [expr {[pin_height $bank] < (([$box yMin] + [$box yMax]) / 2.0)}]
    set expected R0
    set north_edge [expr {min($north_edge, [$box yMin])}]
  } else {
    set flush [expr {[$box yMin] == [$core yMin]}]
    set facing [expr {[pin_height $bank] > (([$box yMin] + [$box yMax]) / 2.0)}]
    set expected MX
    set south_edge [expr {max($south_edge, [$box yMax])}]
  }
  verdict [expr {[$bank getOrient] eq $expected}] "bank $index orientation" "[$bank getOrient] against $expected"
  verdict $flush "bank $index side" "flush with the [expr {$index < 4 ? "north" : "south"}] core edge"
  verdict $facing "bank $index pin edge" "faces the spine"
}
foreach strip {{0 1 2 3} {4 5 6 7}} {
  set order [lmap index $strip {[[dict get $banks $index] getBBox] xMin}]
  verdict [expr {$order eq [lsort -integer $order]}] "strip [lindex $strip 0] to [lindex $strip end]" "banks in order west to east"
}

# buffers in the north-west of the spine, pin edges clear of bank pin edges
# A band of at least 100 um leaves room for both sets of interface cells.
set spine_middle [expr {($north_edge + $south_edge) / 2}]
foreach buffer $buffers {
  set box [$buffer getBBox]
  set name [$buffer getName]
  set inside [expr {[$box yMin] >= $south_edge && [$box yMax] <= $north_edge}]
  set north_west [expr {(([$box xMin] + [$box xMax]) / 2.0) < $centre_x && (([$box yMin] + [$box yMax]) / 2.0) > $spine_middle}]
  verdict [expr {$inside && $north_west}] "buffer $name place" "in the north-west of the spine"
  if {[pin_height $buffer] < (([$box yMin] + [$box yMax]) / 2.0)} {
    set band [expr {[$box yMin] - $south_edge}]
  } else {
    set band [expr {$north_edge - [$box yMax]}]
  }
  verdict [expr {[microns $band] >= 100.0}] "buffer $name pin edge" "[format %.1f [microns $band]] um from the facing bank pin edge"
}

# keep-outs: no rows in the halos
set halo [expr {round($macro_halo * 1000) - 1}]
foreach inst [concat [dict values $banks] $buffers] {
  set box [$inst getBBox]
  set inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      incr inside
    }
  }
  verdict [expr {$inside == 0}] "halo of [$inst getName]" "$inside rows within $macro_halo um"
}

# keep-outs: signal blockages on Metal1 to Metal4 over every bank
dict for {index bank} $banks {
  set box [$bank getBBox]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape xMin] <= [$box xMin] && [$shape yMin] <= [$box yMin] && [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax]} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  verdict [expr {[lsort $layers] eq {Metal1 Metal2 Metal3 Metal4}}] "bank $index routing blockage" [lsort $layers]
}

# keep-outs: soft blockages in the six channels
set channels 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set shape [$blockage getBBox]
  if {[$shape yMin] >= $north_edge || [$shape yMax] <= $south_edge} {
    incr channels
  }
}
verdict [expr {$channels == 6}] "channel blockages" "$channels soft blockages in the bank strips"

# channel between two banks, in database units
proc channel {west east} {
  return [list [[[dict get $::banks $west] getBBox] xMax] [[[dict get $::banks $east] getBBox] xMin]]
}
set centre_column [expr {int(double($centre_x - [$core xMin]) / ([[[dict get $banks 1] getBBox] xMin] - [[[dict get $banks 0] getBBox] xMin]))}]
set north_channel [channel 0 1]
set centre_channel [channel [expr {4 + $centre_column}] [expr {5 + $centre_column}]]
set west_channel [channel [expr {3 + $centre_column}] [expr {4 + $centre_column}]]

# pin sides per prefix
set rules {
  llr_* {west {}}
  grp_* {east {}}
  axi_* {north north_channel}
  clk_mem {north north_channel}
  cfg_* {south west_channel}
  scan_* {south west_channel}
  clk_core {south centre_channel}
  clk_cfg {south centre_channel}
  rst_* {south centre_channel}
}
set misplaced [dict create]
set counted [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set matched 0
  dict for {pattern rule} $rules {
    if {![string match $pattern $name]} continue
    set matched 1
    lassign $rule expected span
    dict incr counted $pattern
    set good [expr {$side eq $expected && $layer in $allowed_pin_layers}]
    if {$span ne ""} {
      lassign [set $span] left right
      set good [expr {$good && [$box xMin] >= $left && [$box xMax] <= $right}]
    }
    if {!$good} {
      dict lappend misplaced $pattern "$name ($side, $layer)"
    }
    break
  }
  if {!$matched} {
    dict lappend misplaced other $name
  }
}
dict for {pattern rule} $rules {
  set wrong [expr {[dict exists $misplaced $pattern] ? [dict get $misplaced $pattern] : {}}]
  set count [expr {[dict exists $counted $pattern] ? [dict get $counted $pattern] : 0}]
  verdict [expr {$count > 0 && ![llength $wrong]}] "pins $pattern" "$count on the [lindex $rule 0] side[expr {[lindex $rule 1] ne "" ? " in the [string map {_ " "} [lindex $rule 1]]" : ""}][expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 3]" : ""}]"
}
verdict [expr {![dict exists $misplaced other]}] "pins without a rule" [expr {[dict exists $misplaced other] ? [dict get $misplaced other] : "none"}]

# routing layers: supply pins on TopMetal1, nothing on TopMetal2
set supply_layers {}
set top_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_shapes
      }
    }
  }
}
verdict [expr {[lsort -unique $supply_layers] eq {TopMetal1}}] "supply pins" [lsort -unique $supply_layers]
verdict [expr {$top_shapes == 0}] "TopMetal2" "$top_shapes supply shapes"

# scan chains
# Each chain is traced from scan_in through buffers, scan flops and lockup
# latches to scan_out.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  set clock [$source findITerm CLK]
  if {$clock ne "NULL" && [$source findITerm SCD] ne "NULL"} {
    return [expr {[clock_root $clock] ne [clock_root [$inst findITerm CLK]]}]
  }
  return 0
}

proc next_element {net port} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {$pin eq "D" && $master eq $::scan_lockup_master} {
        lappend found $inst
      } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set all_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr all_flops
  }
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port "scan_out\[$chain\]"
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set flops {}
  set problems {}
  set lockups 0
  set pending_latch ""
  while {1} {
    set next [next_element $net $port]
    if {[llength $next] != 1} {
      lappend problems "[llength $next] successors after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in"}]"
      break
    }
    if {$next eq "port"} break
    set inst [lindex $next 0]
    if {[[$inst getMaster] getName] eq $scan_lockup_master} {
      set pending_latch $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set tree [clock_root [$inst findITerm CLK]]
    if {[llength $flops]} {
      set previous [lindex $flops end]
      set previous_tree [clock_root [$previous findITerm CLK]]
      if {$previous_tree ne $tree} {
        if {$pending_latch eq ""} {
          lappend problems "no lockup latch from [$previous getName] to [$inst getName]"
        } elseif {[clock_root [$pending_latch findITerm GATE_N]] ne $previous_tree} {
          lappend problems "lockup [$pending_latch getName] not clocked by $previous_tree"
        } else {
          incr lockups
        }
      }
    }
    set pending_latch ""
    lappend flops $inst
    if {[llength $flops] > $all_flops} {
      lappend problems "loop"
      break
    }
    set net [[$inst findITerm Q] getNet]
  }
  incr chained [llength $flops]
  if {[llength $flops]} {
    set first [lindex $flops 0]
    set last [lindex $flops end]
    if {[clock_root [$first findITerm CLK]] ne "clk_core" || [clock_root [$last findITerm CLK]] ne "clk_core"} {
      lappend problems "does not start and end in clk_core"
    }
    if {[first_stage $last]} {
      lappend problems "ends on the synchronizer first stage [$last getName]"
    }
  } else {
    lappend problems "empty"
  }
  verdict [expr {![llength $problems]}] "scan chain $chain" "[llength $flops] flops, $lockups lockup latches[expr {[llength $problems] ? ", [join $problems {; }]" : ""}]"
}
verdict [expr {$chained == $all_flops}] "scan coverage" "$chained of $all_flops scan flops in chains"

puts "checks failed: $failures"
if {$failures} {
  exit 1
}

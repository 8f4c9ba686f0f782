source flow/common.tcl
source [stage_settings clock]
source flow/clock_fanout.tcl
load_stage place
read_constraints func
source flow/reports.tcl
file mkdir $out/cts
set block [ord::get_db_block]

# output pin of a tree cell
proc buffer_output {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  return $output
}

# tree buffers and inverters below a clock pin or a net
proc tree_buffers {root {through_gates 1}} {
  set found {}
  set port [[ord::get_db_block] findBTerm $root]
  if {$port eq "NULL"} {
    set nets [list [[ord::get_db_block] findNet $root]]
  } else {
    set nets [list [$port getNet]]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend found $inst
        lappend nets [[buffer_output $inst] getNet]
      } elseif {$through_gates && [string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# mean register arrival
proc register_mean {clock} {
  set arrivals {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend arrivals [lindex [dict values $by_corner] 0]
  }
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# clock arrival at a pin
proc pin_arrival {pin clock} {
  # The search is lazy: bring arrivals up to date after the last edit, or
  # pins inside the tree read none.
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrival $clock]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $arrival $clock]] 0]]
}

# macro clock pins off the nets
# The builder gives the SRAM clock pins a tree of their own, which clocked
# them up to 0.4 ns after the register mean and failed the bank read path.
# They are joined to the register tree afterwards, below the clock gate that
# drove them, if any.
set macro_taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_taps [list $iterm [clock_root $iterm] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# clock trees
# Any flag left out falls back to the builder's default, which breaks the
# kit's fanout limit of 8, so every cluster and spacing setting is given.
# The tree gets no non-default rule (flow/dint_clock.tcl, trunk wires).
# Timing repair on such a tree once stopped with ODB-0445, which a trial with
# the rule on the root nets no longer gave.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -tree_buf $clock_tree_buffer -sink_clustering_buffer $clock_leaf_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
report_cts -out_file $out/cts/cts.txt
detailed_placement
set_propagated_clock [all_clocks]

# clock pin buffers
# The constraints give each clock pin the chip's driver (sg13g2_buf_2), which
# took 0.81 ns to drive the wire to the clk_core root in pass P9. A buffer at
# the core edge beside each pin drives that wire instead.
set core [$block getCoreArea]
foreach port {clk_core clk_cfg clk_mem} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell $clock_pin_buffer -net [get_nets [[$bterm getNet] getName]] \
    -location [list [microns $x] [microns $y]] -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}
foreach inst [$block getInsts] {
  if {[string match *_pin_buffer* [$inst getName]]} {
    [[$inst findITerm A] getNet] setSigType CLOCK
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
}

# drivers over the fanout limit
# The clk_cfg registers lie in a strip too narrow for the builder to buffer
# the first levels of its tree, so its root drives 16 buffers.
split_clock_fanout $clock_cluster_size
estimate_parasitics -placement

# tree buffers, top down
proc tree_order {} {
  set block [ord::get_db_block]
  set order {}
  foreach port {clk_core clk_cfg clk_mem} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend order [$inst getName]
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return $order
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc capacitance_ff {net {kind capacitance}} {
  return [expr {[[sta::find_net [$net getName]] $kind [sta::cmd_scene] max] * 1e15}]
}

# repeaters
# A tree buffer whose only load is another tree buffer repeats a trunk
# segment. Its driver takes over its wire and load.
# The builder's own delay buffers (delaybuf_*) are no repeaters: they hold a
# short branch back to a long one, as the clk_mem synchronizers ahead of
# tdi_mem_gate against the tree below it. They keep their number and size.
set repeaters 0
foreach name [tree_order] {
  set inst [$block findInst $name]
  if {[string match *_pin_buffer* $name] || [string match delaybuf_* $name]} continue
  set net [[$inst findITerm X] getNet]
  set loads [loads_of $net]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set load [lindex $loads 0]
  $load disconnect
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  $load connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr repeaters
}
puts "clock tree: $repeaters repeaters removed"
estimate_parasitics -placement

# buffer sizes
# Each tree buffer becomes the smallest size that drives its load within
# the load per unit of drive. Loads are read before any buffer changes, and
# each buffer is sized after the buffers that it drives, whose input
# capacitance it then counts. The sizes are set again once the SRAM clock
# pins have joined the tree.
set input_ff [dict create]
foreach master $clock_buffers {
  dict set input_ff $master [expr {[[[lindex [get_lib_cells */$master] 0] find_liberty_port A] capacitance [sta::cmd_scene] max] * 1e15}]
}
proc size_tree_buffers {} {
  set block [ord::get_db_block]
  set order [tree_order]
  foreach name $order {
    set inst [$block findInst $name]
    set net [[$inst findITerm X] getNet]
    set fixed_load($name) [expr {[capacitance_ff $net wire_capacitance] + [capacitance_ff $net pin_capacitance]}]
    set children($name) {}
    foreach iterm [loads_of $net] {
      set load_inst [$iterm getInst]
      if {[dict exists $::input_ff [[$load_inst getMaster] getName]]} {
        lappend children($name) [$load_inst getName]
        set fixed_load($name) [expr {$fixed_load($name) - [dict get $::input_ff [[$load_inst getMaster] getName]]}]
      }
    }
  }
  foreach name [lreverse $order] {
    set load $fixed_load($name)
    foreach child $children($name) {
      set load [expr {$load + [dict get $::input_ff $size($child)]}]
    }
    set size($name) [[[$block findInst $name] getMaster] getName]
    if {[string match *_pin_buffer* $name] || [string match delaybuf_* $name]} continue
    set size($name) [lindex $::clock_buffers end]
    foreach master $::clock_buffers drive {4 8 16} {
      if {$load <= $drive * $::clock_load_per_drive_ff} {
        set size($name) $master
        break
      }
    }
  }
  set mix [dict create]
  set changed 0
  foreach name $order {
    set inst [$block findInst $name]
    if {$size($name) ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $size($name)]
      incr changed
    }
    dict incr mix $size($name)
  }
  puts "clock tree: $changed buffers resized, sizes $mix"
  estimate_parasitics -placement
}
size_tree_buffers
detailed_placement
estimate_parasitics -placement

# macro clock taps
# Each SRAM clock pin joins the net of its nearest leaf buffer or of a buffer
# above it, whichever arrives closest to the lead, within reach and under the
# fanout limit. A long tap wire would slow every register below its net.
foreach clock {clk_core clk_mem} {
  set target($clock) [expr {[register_mean $clock] - $macro_clock_lead_ns}]
}
foreach tap $macro_taps {
  lassign $tap iterm clock origin
  set box [$iterm getBBox]
  set nearest ""
  foreach buffer [tree_buffers $origin 0] {
    set net [[buffer_output $buffer] getNet]
    if {$net eq "NULL"} continue
    set leaf 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$load getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    if {!$leaf} continue
    lassign [$buffer getLocation] x y
    set distance [microns [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $buffer]
    }
  }
  set buffer [lindex $nearest 1]
  set best ""
  while {$buffer ne ""} {
    set output [buffer_output $buffer]
    set net [$output getNet]
    lassign [$buffer getLocation] x y
    set distance [microns [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]]
    if {$best ne "" && $distance > $macro_tap_reach} break
    if {[llength [$net getITerms]] <= $clock_cluster_size} {
      set arrival [pin_arrival [$buffer getName]/[[$output getMTerm] getName] $clock]
      set error [expr {abs($arrival - $target($clock))}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net]
      }
    }
    set upstream [[[$buffer findITerm A] getNet] getFirstOutput]
    set buffer ""
    if {$upstream ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$upstream getInst] getMaster] getName]]} {
      set buffer [$upstream getInst]
    }
  }
  $iterm connect [lindex $best 1]
}
estimate_parasitics -placement
size_tree_buffers

# builder delay chains
# The builder set its delay buffers against the delays of the unsized tree.
# Each chain loses buffers while the registers below it arrive later than
# their clock's mean by more than half a buffer delay, as the chain above
# 1,585 clk_core registers did by 0.21 ns in a trial of this stage.
proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend nets [[buffer_output $inst] getNet]
      } elseif {[string match sg13g2_slgcp_* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc late_below {inst clock} {
  set arrivals [dict create]
  set sum 0.0
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set arrival [sta::time_sta_ui [lindex [dict values $by_corner] 0]]
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] $arrival
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set below {}
  foreach pin [registers_below [[buffer_output $inst] getNet]] {
    if {[dict exists $arrivals $pin]} {
      lappend below [dict get $arrivals $pin]
    }
  }
  if {![llength $below]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$below] / [llength $below] - $mean}]
}

foreach clock {clk_core clk_cfg clk_mem} {
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_*_$clock [$inst getName]]} {
      lappend chain [$inst getName]
    }
  }
  foreach name [lsort -dictionary $chain] {
    set inst [$block findInst $name]
    set arrival_in [pin_arrival $name/A $clock]
    set arrival_out [pin_arrival $name/X $clock]
    if {$arrival_in eq "" || $arrival_out eq ""} {
      puts "clock tree: $name kept, no $clock arrival at its pins"
      continue
    }
    set step [expr {$arrival_out - $arrival_in}]
    set late [late_below $inst $clock]
    if {$late <= $step / 2} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [loads_of $output]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach load $loads {
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    puts [format "clock tree: %s removed, registers below %.3f ns after the mean" $name $late]
  }
}

# clk_cfg and clk_mem insertion matched to clk_core
# clk_cfg is timed with clk_core, and in shift mode one scan clock drives all
# three trees, so a chain of buffers at the roots of the two smaller trees
# brings their register mean within half a buffer delay of clk_core's.
# One buffer is placed first to measure a step, then as many as the gap
# needs, and a last one while the gap still exceeds half a step.
proc insert_delays {clock count} {
  set pin_buffer [[[lindex [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] 0] getInst] findITerm X]
  for {set step 0} {$step < $count} {incr step} {
    set net [$pin_buffer getNet]
    lassign [[[lindex [loads_of $net] 0] getInst] getLocation] load_x load_y
    insert_buffer -buffer_cell $::clock_delay_buffer -net [get_nets [$net getName]] \
      -location [list [microns $load_x] [microns $load_y]] -buffer_name ${clock}_delay$::delay_count($clock)
    incr ::delay_count($clock)
  }
  estimate_parasitics -placement
}
set core_mean [register_mean clk_core]
foreach clock {clk_cfg clk_mem} {
  set delay_count($clock) 0
  set mean [register_mean $clock]
  if {$core_mean - $mean < 0.08} continue
  insert_delays $clock 1
  set step [expr {[register_mean $clock] - $mean}]
  set mean [expr {$mean + $step}]
  insert_delays $clock [expr {max(0, int(($core_mean - $mean) / $step))}]
  set mean [register_mean $clock]
  if {$core_mean - $mean > $step / 2} {
    insert_delays $clock 1
    set mean [register_mean $clock]
  }
  puts [format "clock tree: %s %d delay buffers, mean %.3f ns against clk_core %.3f ns" $clock $delay_count($clock) $mean $core_mean]
}
detailed_placement
estimate_parasitics -placement

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# setup and hold repair, slow and fast corners
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin_ns -verbose
detailed_placement
global_connect
save_stage cts

# reports
report_stage cts

# clock figures, slow corner
# Arrivals are midway between early and late at each register's active edge,
# as the port budgets count them.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set figures [open $out/cts/clocks.txt w]
set core_mean [register_mean clk_core]
foreach clock {clk_core clk_cfg clk_mem} {
  set arrivals {}
  dict for {pin by_corner} [dict get $latencies $clock] {
    lappend arrivals [sta::time_sta_ui [lindex [dict values $by_corner] 0]]
  }
  set arrivals [lsort -real $arrivals]
  set minimum [lindex $arrivals 0]
  set maximum [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set setup [find_timing_paths -path_group $clock -group_path_count 1]
  set setup_wns none
  if {[llength $setup]} {
    set setup_wns [format %.3f [sta::time_sta_ui [[lindex $setup 0] slack]]]
  }
  set hold [find_timing_paths -path_delay min -path_group $clock -group_path_count 1]
  set hold_wns none
  if {[llength $hold]} {
    set hold_wns [format %.3f [sta::time_sta_ui [[lindex $hold 0] slack]]]
  }
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path slack]}]
  }
  set buffers 0
  set dummy_loads 0
  foreach buffer [tree_buffers $clock] {
    if {[[buffer_output $buffer] getNet] eq "NULL"} {
      incr dummy_loads
    } else {
      incr buffers
    }
  }
  set slew 0.0
  foreach pin [dict keys [dict get $latencies $clock]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set skew [expr {$maximum - $minimum}]
  set offset [expr {$mean - $core_mean}]
  puts $figures [format "%s registers %d insertion_ns min %.3f mean %.3f max %.3f skew_ns %.3f against_clk_core_ns %+.3f setup_wns_ns %s setup_tns_ns %.3f hold_wns_ns %s buffers %d dummy_loads %d clock_pin_slew_ns %.3f" \
    $clock [llength $arrivals] $minimum $mean $maximum $skew $offset \
    $setup_wns [sta::time_sta_ui $total] $hold_wns $buffers $dummy_loads $slew]
  foreach {check pass} [list insertion [expr {$maximum <= $clock_insertion_max_ns}] skew [expr {$skew <= $clock_skew_max_ns}] match [expr {abs($offset) <= $clock_pair_match_ns}]] {
    puts $figures "[expr {$pass ? "pass" : "fail"}] $clock $check"
  }
}

# macro clock pins against their register mean
foreach tap $macro_taps {
  lassign $tap iterm clock
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts $figures [format "%s %s arrival_ns %.3f lead_ns %.3f" $pin $clock [pin_arrival $pin $clock] [expr {[register_mean $clock] - [pin_arrival $pin $clock]}]]
}
close $figures

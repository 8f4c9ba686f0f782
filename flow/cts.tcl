source flow/common.tcl
source flow/$design_name\_clock.tcl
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

# tree buffers and inverters
proc tree_buffers {port {through_gates 1}} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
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
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrival $clock]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $arrival $clock]] 0]]
}

# macro clock pins off the nets
# The builder gives the SRAM clock pins a tree of their own, which clocked
# them up to 0.4 ns after the register mean and failed the bank read path.
# They are joined to the register tree afterwards.
set macro_taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_taps [list $iterm [clock_root $iterm]]
    $iterm disconnect
  }
}

# clock trees
# Any flag left out falls back to the builder's default, which breaks the
# kit's fanout limit of 8, so every cluster and spacing setting is given.
# The tree gets no non-default rule, because timing repair on such a tree
# stops with ODB-0445.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none
report_cts -out_file $out/cts/cts.txt

# legal placement of the tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock taps
# Each SRAM clock pin joins the net of its nearest leaf buffer or of a buffer
# above it, whichever arrives closest to the lead, within reach and under the
# fanout limit. A long tap wire would slow every register below its net.
foreach clock {clk_core clk_mem} {
  set target($clock) [expr {[register_mean $clock] - $macro_clock_lead_ns}]
}
foreach tap $macro_taps {
  lassign $tap iterm clock
  set box [$iterm getBBox]
  set nearest ""
  foreach buffer [tree_buffers $clock 0] {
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
    set buffer [expr {$upstream eq "NULL" ? "" : [$upstream getInst]}]
  }
  $iterm connect [lindex $best 1]
}
estimate_parasitics -placement

# clk_cfg and clk_mem insertion matched to clk_core
# clk_cfg is timed with clk_core, and in shift mode one scan clock drives all
# three trees, so delay cells at the roots of the two smaller trees bring
# their register mean within a buffer delay of clk_core's.
set core_mean [register_mean clk_core]
foreach clock {clk_cfg clk_mem} {
  set root [[$block findBTerm $clock] getNet]
  for {set step 0} {$step < 12} {incr step} {
    set gap [expr {$core_mean - [register_mean $clock]}]
    if {$gap < 0.1} break
    set cell [expr {$gap > 0.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
    lassign [[[lindex [$root getITerms] 0] getInst] getLocation] load_x load_y
    insert_buffer -buffer_cell $cell -net [get_nets [$root getName]] -location [list [microns $load_x] [microns $load_y]] -buffer_name ${clock}_delay$step
    estimate_parasitics -placement
  }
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
  set skew [expr {$maximum - $minimum}]
  set offset [expr {$mean - $core_mean}]
  puts $figures [format "%s registers %d insertion_ns min %.3f mean %.3f max %.3f skew_ns %.3f against_clk_core_ns %+.3f setup_wns_ns %s setup_tns_ns %.3f hold_wns_ns %s buffers %d dummy_loads %d" \
    $clock [llength $arrivals] $minimum $mean $maximum $skew $offset \
    $setup_wns [sta::time_sta_ui $total] $hold_wns $buffers $dummy_loads]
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

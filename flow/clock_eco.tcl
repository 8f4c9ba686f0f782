# clock ECO on the routed database
# One round between detailed routing and the ECO loop. It buffers each clock
# pin, delays the sinks that arrive too early, gives each register on a trunk
# net and each SRAM clock pin far along one a leaf buffer, matches the clk_cfg
# and clk_mem register means to clk_core's again by resizing their root delay
# cells, and adds delay cells ahead of a chain while the shift-mode skew, from
# the earliest register of the three trees to the latest, is over its
# target. Its changes are judged on the slow corner as a prediction: the
# extraction of the routed database plus the change that global-route
# parasitics read for the edits. The ECO loop that follows repairs the timing
# that the new clock arrivals move, from the extraction of this stage.
source flow/common.tcl
source flow/reports.tcl
source [stage_settings route]
source [stage_settings clock]
source [stage_settings clock_eco]
load_stage route
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder $out/clock
file mkdir $folder
set record [open $folder/figures.txt w]
set functional_clocks {clk_core clk_cfg clk_mem}

# register clock arrivals at the session's corner
# Each arrival is midway between early and late, as the constraints' port
# references and the own clock figure check take it; SRAM clock pins apart.
# Pins are keyed by the timer's pin objects, which the edits keep.
proc clock_arrivals {} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ni $::functional_clocks} continue
    dict for {pin corner_times} $pins {
      dict set found $clock $pin [sta::time_sta_ui [lindex [dict values $corner_times] 0]]
    }
  }
  return $found
}

proc clock_summary {arrivals} {
  set summary [dict create]
  dict for {clock pins} $arrivals {
    set values [dict values $pins]
    dict set summary $clock [list \
      [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
  return $summary
}

proc record_summary {label summary} {
  dict for {clock figures} $summary {
    lassign $figures minimum mean maximum
    set line [format "%s %s min %.3f mean %.3f max %.3f skew %.3f" $label $clock $minimum $mean $maximum [expr {$maximum - $minimum}]]
    puts $::record $line
    puts $line
  }
  set means {}
  foreach clock $::functional_clocks {
    lappend means [lindex [dict get $summary $clock] 1]
  }
  set line [format "%s pair clk_core/clk_cfg %.3f all three %.3f" $label \
    [expr {abs([lindex $means 0] - [lindex $means 1])}] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  puts $::record $line
  puts $line
  flush $::record
}

# prediction: extraction plus the change read on global routes
proc predicted {extracted before now} {
  set result [dict create]
  dict for {clock pins} $now {
    dict for {pin arrival} $pins {
      if {[dict exists $extracted $clock $pin] && [dict exists $before $clock $pin]} {
        set arrival [expr {[dict get $extracted $clock $pin] + $arrival - [dict get $before $clock $pin]}]
      }
      dict set result $clock $pin $arrival
    }
  }
  return $result
}

# figures before the round, on global routes and extracted
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -global_routing
set estimate_before [clock_arrivals]
record_summary "estimate_before" [clock_summary $estimate_before]
read_spef $out/route/${design_name}_slow.spef
set extracted [clock_arrivals]
record_summary "extracted" [clock_summary $extracted]

# cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set touched {}

# insert_buffer legalizes each new cell and stops on SIGFPE in this OpenROAD
# unless the detailed placer has been set up in the session; with every cell
# locked the run moves nothing.
detailed_placement

# insert_buffer appends a number to the name that it is given
proc inserted_cell {name} {
  set found {}
  set length [string length $name]
  foreach inst [[ord::get_db_block] getInsts] {
    set full [$inst getName]
    if {[string equal -length $length $name $full] && [regexp {^\d*$} [string range $full $length end]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells named $name after insert_buffer"
  }
  return [lindex $found 0]
}

# a buffer at each clock pin
# The clock tree stage puts one in, so a pin whose net ends at such a buffer
# is left as it is. insert_buffer leaves the loads on the old net, which the
# buffer now drives, and joins the port to the buffer's input by a new net.
# The buffer sits at the core edge nearest the pin.
set core [$block getCoreArea]
foreach port $functional_clocks {
  set bterm [$block findBTerm $port]
  set pin_loads [[$bterm getNet] getITerms]
  if {[llength $pin_loads] == 1 && [string match *_pin_buffer* [[[lindex $pin_loads 0] getInst] getName]]} {
    puts $record "pin_buffer $port present"
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set name ${port}_pin_buffer
  insert_buffer -buffer_cell $clock_pin_buffer -net [get_nets [[$bterm getNet] getName]] \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${port}_pin
  set inst [inserted_cell $name]
  [[$inst findITerm A] getNet] setSigType CLOCK
  [[$inst findITerm X] getNet] setSigType CLOCK
  lappend touched $inst
  puts $record "pin_buffer $port $clock_pin_buffer at [microns $x] [microns $y]"
}

# early sinks
# A sink earlier than its clock's latest by more than the skew target gets a
# delay buffer on its clock pin, taken from the extracted arrivals, which the
# pin buffers shift alike for every sink of a tree.
set early {}
dict for {clock pins} $extracted {
  set latest [tcl::mathfunc::max {*}[dict values $pins]]
  dict for {pin arrival} $pins {
    if {$arrival < $latest - $clock_eco_skew_target_ns} {
      lappend early [list $clock $pin $arrival]
    }
  }
}
if {[llength $early] > $clock_sink_delay_limit} {
  error "[llength $early] sinks arrive more than $clock_eco_skew_target_ns ns before their clock's latest, over the limit of $clock_sink_delay_limit for sink delays"
}
set count 0
foreach entry $early {
  lassign $entry clock pin arrival
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  set name clock_sink_delay_${count}_
  insert_buffer -buffer_cell $clock_sink_delay_cell -load_pins [list $pin] \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}net
  set inst [inserted_cell $name]
  [[$inst findITerm X] getNet] setSigType CLOCK
  lappend touched $inst
  puts $record [format "sink_delay %s %s %s extracted %.3f" $clock [sta::get_full_name $pin] $clock_sink_delay_cell $arrival]
  incr count
}

# sinks on trunk nets
# The builder hangs a few registers on nets that also drive tree buffers, at
# the end of up to 900 um of trunk wire. One of them, bank 0's command_enable,
# read 161.6 ps of clock slew at the typical corner in the sign-off run of
# F16, against 150 ps. Each such register gets a leaf buffer beside it.
set count 0
dict for {clock pins} $extracted {
  dict for {pin arrival} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set trunk 0
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && [$load isInputSignal] && [regexp {^sg13g2_buf_} [[[$load getInst] getMaster] getName]]} {
        set trunk 1
      }
    }
    if {!$trunk} continue
    lassign [[$iterm getInst] getLocation] x y
    set name clock_sink_leaf_${count}_
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [list $pin] \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}net
    set inst [inserted_cell $name]
    [[$inst findITerm X] getNet] setSigType CLOCK
    lappend touched $inst
    puts $record [format "sink_leaf %s %s %s extracted %.3f" $clock [sta::get_full_name $pin] $clock_leaf_buffer $arrival]
    incr count
  }
}

# SRAM clock pins on trunk nets
# The same holds for an SRAM clock pin: in F18 bank 0's A_CLK hung on a trunk
# net driven from about 1,120 um away, beside two tree buffers and five
# antenna diodes, and read 0.607 ns of clock slew at the slow corner against
# its limit of 0.595 ns in the sign-off run. Each such pin farther than
# clock_macro_trunk_um from its driver gets a leaf buffer at the pin; the
# others keep the arrival that the clock tree stage gave them.
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *_CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set trunk 0
    set distance 0
    set box [$iterm getBBox]
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal] && [regexp {^sg13g2_buf_} [[[$other getInst] getMaster] getName]]} {
        set trunk 1
      }
      if {[$other isOutputSignal]} {
        lassign [[$other getInst] getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      }
    }
    if {!$trunk || [microns $distance] < $clock_macro_trunk_um} continue
    set pin ""
    foreach candidate [get_pins -of_objects [get_nets [$net getName]]] {
      if {[sta::sta_to_db_pin $candidate] eq $iterm} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set box [$iterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set name clock_macro_leaf_${count}_
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [list $pin] \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}net
    set new [inserted_cell $name]
    [[$new findITerm X] getNet] setSigType CLOCK
    lappend touched $new
    puts $record [format "macro_leaf %s/%s %s on %s, %.0f um from its driver" [$inst getName] [[$iterm getMTerm] getName] $clock_leaf_buffer [$net getName] [microns $distance]]
    incr count
  }
}

# legal places for the new cells, global routes for their nets
proc reroute_touched {touched} {
  foreach inst $touched {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  set nets [dict create]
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
  global_route -end_incremental
  return $nets
}
set nets [reroute_touched $touched]
estimate_parasitics -global_routing
set estimate_buffered [clock_arrivals]
record_summary "predicted_buffered" [clock_summary [predicted $extracted $estimate_before $estimate_buffered]]

# root delay cells of clk_cfg and clk_mem
# The cells that cts.tcl named CLOCK_delayN are resized together so that the
# predicted register mean comes closest to clk_core's. Each option is read
# alone at the output of the chain, and the sums choose the set.
proc chain_end_arrival {inst clock} {
  # arrivals are read from the timing graph, which is brought up to date first
  sta::worst_slack_cmd max
  set pin [get_pins [$inst getName]/[[[$inst findITerm X] getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [lindex [dict values [dict get $arrivals $clock]] 0]]
}

proc combinations {lists} {
  if {![llength $lists]} {
    return {{}}
  }
  set result {}
  foreach rest [combinations [lrange $lists 1 end]] {
    foreach item [lindex $lists 0] {
      lappend result [linsert $rest 0 $item]
    }
  }
  return $result
}

set predicted_now [clock_summary [predicted $extracted $estimate_before $estimate_buffered]]
set core_mean [lindex [dict get $predicted_now clk_core] 1]
global_route -start_incremental
set resized {}
foreach clock {clk_cfg clk_mem} {
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match ${clock}_delay* [$inst getName]]} {
      lappend chain $inst
    }
  }
  if {![llength $chain]} continue
  # the chain's last cell drives the tree root, not another delay cell
  set last ""
  foreach inst $chain {
    set feeds_chain 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $chain [$iterm getInst]] >= 0} {
        set feeds_chain 1
      }
    }
    if {!$feeds_chain} {
      set last $inst
    }
  }
  # replace_cell estimates the nets of the cell again, so each cell is first
  # replaced and put back, and the base arrival is read after that
  foreach inst $chain {
    set original [[$inst getMaster] getName]
    replace_cell [$inst getName] [lindex $clock_delay_options 0]
    replace_cell [$inst getName] $original
  }
  set base [chain_end_arrival $last $clock]
  set deltas {}
  foreach inst $chain {
    set original [[$inst getMaster] getName]
    set cell_options $clock_delay_options
    if {$inst eq $last && [info exists clock_root_delay_options]} {
      set cell_options $clock_root_delay_options
    }
    set options {}
    foreach option $cell_options {
      replace_cell [$inst getName] $option
      lappend options [list $option [expr {[chain_end_arrival $last $clock] - $base}]]
    }
    replace_cell [$inst getName] $original
    lappend deltas $options
    puts $record "options [$inst getName] $original [join $options { }]"
  }
  set gap [expr {[lindex [dict get $predicted_now $clock] 1] - $core_mean}]
  set best ""
  foreach choice [combinations $deltas] {
    set shift 0.0
    set changes 0
    foreach option $choice inst $chain {
      set shift [expr {$shift + [lindex $option 1]}]
      if {[lindex $option 0] ne [[$inst getMaster] getName]} {
        incr changes
      }
    }
    set error [expr {abs($gap + $shift)}]
    if {$best eq "" || $error < [lindex $best 0] - 0.005 || ($error < [lindex $best 0] + 0.005 && $changes < [lindex $best 1])} {
      set best [list $error $changes $choice]
    }
  }
  foreach option [lindex $best 2] inst $chain {
    set master [lindex $option 0]
    if {$master ne [[$inst getMaster] getName]} {
      puts $record "resize [$inst getName] [[$inst getMaster] getName] to $master"
      replace_cell [$inst getName] $master
      lappend resized $inst
    }
  }
  puts $record [format "%s gap %.3f ns to clk_core, %.3f ns left by the chosen delays" $clock $gap [lindex $best 0]]
}
# replace_cell estimates the nets that it touches again, so every net is read
# from global routes again before the prediction
if {[llength $resized]} {
  set nets [dict merge $nets [reroute_touched $resized]]
} else {
  global_route -end_incremental
}
# root delay cells added for the shift-mode skew
# In shift mode one scan clock drives all three trees, so its skew runs from
# the earliest register of any tree to the latest of any. Resizing cannot
# delay a tree whose chain already holds its slowest size: in F18 clk_cfg's
# earliest register stayed 0.678 ns before clk_core's latest in shift mode,
# against a limit of 0.6 ns, and in D5 clk_mem's 0.717 ns. While the
# predicted shift-mode skew is over the skew target and its earliest register
# is on clk_cfg or clk_mem, one more delay cell goes in at that tree's pin
# buffer output, and the prediction is read again: a cell there drives only
# the short wire to the next one, so it adds less than the chain's own cells
# (0.073 ns to the earliest register for an sg13g2_buf_4 whose delay in the
# chain read 0.136 ns in a trial on F18).
proc shift_skew {summary} {
  set earliest ""
  set minimum ""
  set maximum ""
  dict for {clock figures} $summary {
    if {$minimum eq "" || [lindex $figures 0] < $minimum} {
      set minimum [lindex $figures 0]
      set earliest $clock
    }
    if {$maximum eq "" || [lindex $figures 2] > $maximum} {
      set maximum [lindex $figures 2]
    }
  }
  return [list [expr {$maximum - $minimum}] $earliest]
}
estimate_parasitics -global_routing
set prediction [clock_summary [predicted $extracted $estimate_before [clock_arrivals]]]
for {set index 0} {1} {incr index} {
  lassign [shift_skew $prediction] skew earliest
  puts $record [format "shift_skew %.3f earliest %s" $skew $earliest]
  if {$skew <= $clock_eco_skew_target_ns} break
  if {$earliest ni {clk_cfg clk_mem}} {
    puts $record "shift_skew set by $earliest, which has no root delay chain"
    break
  }
  if {$index >= $clock_delay_insert_limit} {
    puts $record "shift_skew over the target after $clock_delay_insert_limit added delay cells"
    break
  }
  # insert_buffer stops on EST-0104 while the nets hold global-route parasitics
  estimate_parasitics -placement
  global_route -start_incremental
  set pin_buffer [[[lindex [[[$block findBTerm $earliest] getNet] getITerms] 0] getInst] findITerm X]
  set net [$pin_buffer getNet]
  set first ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set first [$iterm getInst]
    }
  }
  lassign [$first getLocation] x y
  set name ${earliest}_delay_eco${index}_
  insert_buffer -buffer_cell $clock_delay_insert_cell -net [get_nets [$net getName]] \
    -location [list [microns $x] [microns $y]] -buffer_name $name
  set new [inserted_cell $name]
  [[$new findITerm X] getNet] setSigType CLOCK
  [[$new findITerm A] getNet] setSigType CLOCK
  set nets [dict merge $nets [reroute_touched [list $new]]]
  lappend resized $new
  estimate_parasitics -global_routing
  set prediction [clock_summary [predicted $extracted $estimate_before [clock_arrivals]]]
  puts $record [format "root_delay %s %s ahead of %s, %s min %.3f mean %.3f" $earliest $clock_delay_insert_cell [$first getName] $earliest {*}[lrange [dict get $prediction $earliest] 0 1]]
}
estimate_parasitics -global_routing
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set estimate_after [clock_arrivals]
set prediction [clock_summary [predicted $extracted $estimate_before $estimate_after]]
record_summary "predicted" $prediction

# the prediction against the targets
set misses {}
dict for {clock figures} $prediction {
  lassign $figures minimum mean maximum
  if {$maximum - $minimum > $clock_eco_skew_target_ns} {
    lappend misses "$clock skew [format %.3f [expr {$maximum - $minimum}]]"
  }
  if {$maximum > $clock_insertion_max_ns} {
    lappend misses "$clock insertion [format %.3f $maximum]"
  }
}
set means {}
foreach clock $functional_clocks {
  lappend means [lindex [dict get $prediction $clock] 1]
}
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
if {$spread > $clock_eco_pair_target_ns} {
  lappend misses "mean spread [format %.3f $spread]"
}
set skew [lindex [shift_skew $prediction] 0]
if {$skew > $clock_eco_skew_target_ns} {
  lappend misses "shift-mode skew [format %.3f $skew]"
}
puts $record "targets [expr {[llength $misses] ? "missed: [join $misses {, }]" : "met"}]"

# detailed routing of the changed nets, antennas
detailed_route -output_drc $folder/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
source flow/antenna.tcl
if {![design_is_routed]} {
  error "nets left unrouted in the clock ECO"
}
global_connect
puts $record "changed_cells [expr {[llength $touched] + [llength $resized]}] rerouted_nets [dict size $nets] antenna_rounds $diode_rounds"
close $record
save_stage clock

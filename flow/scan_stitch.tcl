set block [ord::get_db_block]
set db [ord::get_db]
set lockup [$db findMaster $scan_lockup_master]
set tie_high [$db findMaster sg13g2_tiehi]
set port_buffer [$db findMaster sg13g2_buf_2]

# scan flops by clock tree
set trees [dict create clk_core {} clk_cfg {} clk_mem {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $trees $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  dict lappend trees $root $inst
  set tree([$inst getName]) $root
}

# first stages of synchronizers
# A flop whose D comes straight from a port, a tie cell or a flop of another
# tree is a first stage and must not drive a scan output.
set first_stages [dict create]
dict for {root insts} $trees {
  foreach inst $insts {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      dict set first_stages [$inst getName] 1
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set source_name [$source getName]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
      dict set first_stages [$inst getName] 1
    } elseif {[info exists tree($source_name)] && $tree($source_name) ne $root} {
      dict set first_stages [$inst getName] 1
    }
  }
}

# registers with a reset
# A flop without a reset has its RESET_B tied high. Its output is unknown
# until the first capture, so none may end a chain: scan_out would then be
# unknown after reset in functional mode.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [llength [$net getBTerms]]
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# groups by location
proc split_by_x {insts count} {
  set items {}
  foreach inst $insts {
    lappend items [list $inst [lindex [$inst getLocation] 0]]
  }
  set items [lsort -integer -index 1 $items]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * [llength $items] / $count}]
    set last [expr {($group + 1) * [llength $items] / $count - 1}]
    lappend groups [lmap item [lrange $items $first $last] {lindex $item 0}]
  }
  return $groups
}

# rows of about the square root of the group, in alternate directions
proc serpentine {insts} {
  set items {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend items [list $inst $x $y]
  }
  set items [lsort -integer -index 2 $items]
  set row_length [expr {max(1, int(ceil(sqrt([llength $items]))))}]
  set ordered {}
  set forward 1
  for {set first 0} {$first < [llength $items]} {incr first $row_length} {
    set row [lsort -integer -index 1 [lrange $items $first [expr {$first + $row_length - 1}]]]
    if {!$forward} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend ordered [lindex $item 0]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

set core_groups [split_by_x [dict get $trees clk_core] $scan_chains]
set cfg_groups [split_by_x [dict get $trees clk_cfg] $scan_chains]
set mem_groups [split_by_x [dict get $trees clk_mem] $scan_chains]

# eight chains, each from clk_core through clk_cfg and clk_mem back to clk_core
set report [open $out/place/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set core [serpentine [lindex $core_groups $chain]]
  set half [expr {[llength $core] / 2}]
  set order [concat [lrange $core 0 [expr {$half - 1}]] \
    [serpentine [lindex $cfg_groups $chain]] \
    [serpentine [lindex $mem_groups $chain]] \
    [lrange $core $half end]]

  # last flop: reset, and clear of synchronizer first stages
  for {set index [expr {[llength $order] - 1}]} {$index >= $half} {incr index -1} {
    set candidate [lindex $order $index]
    if {![dict exists $first_stages [$candidate getName]] && [has_reset $candidate]} break
  }
  if {$index < $half} {
    error "chain $chain has no reset clk_core flop that may end it"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # scan input through a port buffer
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_in_${chain}_buffer]
  set previous_net [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $previous_net
  set pin [$scan_in getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  set previous ""
  set lockups 0

  foreach inst $order {
    # lockup latch between trees, open while the launching clock is low
    if {$previous ne "" && $tree([$previous getName]) ne $tree([$inst getName])} {
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup $name]
      set tie [odb::dbInst_create $block $tie_high ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm Q] connect $latch_net
      lassign [$previous getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr lockups
    }

    # scan data from the previous element
    [$inst findITerm SCD] connect $previous_net
    set q [$inst findITerm Q]
    set previous_net [$q getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $q connect $previous_net
    }
    set previous $inst
  }

  # scan output, replacing the tie that held it low
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  set tie [[$out_net getFirstOutput] getInst]
  set other_loads [lsearch -all -inline -not -exact [$out_net getITerms] [$out_net getFirstOutput]]
  if {[llength $other_loads]} {
    set tie_net [odb::dbNet_create $block scan_out_${chain}_tie]
    [$out_net getFirstOutput] connect $tie_net
    foreach load $other_loads {
      $load connect $tie_net
    }
  } else {
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_out_${chain}_buffer]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $out_net
  set pin [$scan_out getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain flops [llength $order] lockups $lockups first [[lindex $order 0] getName] last [$previous getName]"
}
close $report

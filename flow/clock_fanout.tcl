# clock nets over the fanout limit
# The tree builder buffers a branch point only where its segment reaches the
# buffer distance. In pass P9 the clk_cfg registers lie in a strip 140 um
# wide, so the first three levels of that tree got no buffer and its root
# drove the 16 buffers of level 4, against the kit's fanout limit of 8, which
# binds clock nets too and which no repair command fixes on a clock net. Each
# such driver is cloned: a clone of the same master sits beside it on the same
# input net and takes a group of the loads, split by position along the
# loads' longer spread, so that the tree keeps its depth. The procedure
# returns the drivers and clones, whose nets must be routed again.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set input_net ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
        set input_pin [[$iterm getMTerm] getName]
      }
    }
    if {$input_net eq "" || [llength [$master getMTerms]] > 4} {
      error "clock net [$net getName] drives [llength $loads] loads from [$driver_inst getName] ([$master getName]), which is not a buffer that can be cloned"
    }

    # loads in order along their longer spread
    set xs {}
    set ys {}
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
      lappend placed [list $iterm $x $y]
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]

    # the first group stays on the driver, each other goes to a clone
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    lassign [$driver_inst getLocation] driver_x driver_y
    lappend changed $driver_inst
    for {set group 1} {$group < $groups} {incr group} {
      set name "[$driver_inst getName]_split$group"
      set clone [odb::dbInst_create $block $master $name]
      $clone setOrient [$driver_inst getOrient]
      $clone setLocation $driver_x $driver_y
      $clone setPlacementStatus PLACED
      set clone_net [odb::dbNet_create $block "[$net getName]_split$group"]
      $clone_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $clone_net setNonDefaultRule [$net getNonDefaultRule]
      }
      [$clone findITerm $input_pin] connect $input_net
      [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
      foreach entry [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      lappend changed $clone
      puts "split_clock_fanout: [$net getName] had [llength $loads] loads, $name takes [expr {[llength [$clone_net getITerms]] - 1}]"
    }
  }
  return $changed
}

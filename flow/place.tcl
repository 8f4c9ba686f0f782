source flow/common.tcl
source flow/reports.tcl
load_stage pdn
read_constraints func
file mkdir $out/place

# unit regions
source [stage_settings regions]

# global placement
# Timing-driven mode reweights nets by slack from the placer's own estimate;
# routability mode is left off because the spine is sparse.
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# tie cells beside their loads
repair_tie_fanout -separation 25 sg13g2_tielo/L_LO
repair_tie_fanout -separation 25 sg13g2_tiehi/L_HI

# port buffers
# buffer_ports leaves out inputs held by case analysis, so the scan controls
# get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $port] -buffer_name ${port}_buffer
}

# scan chains by location
source flow/scan_stitch.tcl

# cells at the SRAM pins
# Tie-offs and clock pins are left as they are; the clock pins join the
# register tree after it is built. A pin edge that faces another macro
# across a narrow band (bank 0 over the write-combining buffer, and that
# buffer over the prefetch buffer) is left out too: in run G3 the cells
# moved into those 40 um bands sent their nets over the macros, and global
# routing ended with 5,231 overflows there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc faces_macro {inst box} {
  set reach [expr {int($::macro_pin_clearance * $::dbu)}]
  set outline [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set edges [lsort -integer -index 0 [list \
    [list [expr {$y - [$outline yMin]}] 0 -1] [list [expr {[$outline yMax] - $y}] 0 1] \
    [list [expr {$x - [$outline xMin]}] -1 0] [list [expr {[$outline xMax] - $x}] 1 0]]]
  lassign [lindex $edges 0] distance step_x step_y
  set x [expr {$x + $step_x * $reach}]
  set y [expr {$y + $step_y * $reach}]
  foreach other $::macros {
    set bounds [$other getBBox]
    if {$other ne $inst && $x >= [$bounds xMin] && $x <= [$bounds xMax] && $y >= [$bounds yMin] && $y <= [$bounds yMax]} {
      return $other
    }
  }
  return ""
}

proc loads_besides {net iterm} {
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm} {
      lappend loads $load
    }
  }
  return $loads
}

# end of the band toward the core centre, between a pin and the macro it faces
proc band_end {other box} {
  set offset [expr {int(30 * $::dbu)}]
  set core [[ord::get_db_block] getCoreArea]
  set bounds [$other getBBox]
  if {[$bounds yMax] < [$box yCenter]} {
    set y [expr {([$bounds yMax] + [$box yCenter]) / 2}]
  } else {
    set y [expr {([$bounds yMin] + [$box yCenter]) / 2}]
  }
  if {[$bounds xMin] + [$bounds xMax] < [$core xMin] + [$core xMax]} {
    set x [expr {[$bounds xMax] + $offset}]
  } else {
    set x [expr {[$bounds xMin] - $offset}]
  }
  return [list $x $y]
}

set pin_buffers 0
set pin_registers 0
set bypassed 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {_CLK$} $pin]} continue
    set box [$iterm getBBox]
    set location [list [microns [$box xCenter]] [microns [$box yCenter]]]
    set register_location [list [$box xCenter] [$box yCenter]]
    set facing [faces_macro $inst $box]
    if {$facing ne ""} {
      # A register of such a pin goes to the end of the band that faces the
      # spine if that is nearer than where the placer put it. Left to the
      # placer, bank 0's went up to 2.3 mm away and failed setup by 0.3 ns in
      # run G13; at the outer end of the band their nets to the spine crossed
      # the macros and overflowed global routing in run G14; and the
      # write-combining buffer's, moved 700 um east, left clk_mem 0.004 ns at
      # placement in run P15.
      if {![$iterm isOutputSignal]} continue
      if {![info exists macro_band_register_masters] || [lsearch -exact $macro_band_register_masters [[$inst getMaster] getName]] < 0} {
        set register_location [band_end $facing $box]
        if {$register_location eq ""} continue
      }
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      insert_buffer -buffer_cell $macro_pin_buffer -load_pins [sta::find_pin [$inst getName]/$pin] \
        -location $location -buffer_name macro_pin_buffer$pin_buffers
      incr pin_buffers
    } elseif {[$iterm isOutputSignal]} {
      # Timing-driven placement buffers the long nets to a far register, and
      # such a buffer hid the register from this step (bank 4's 64 in run
      # G13). The buffers go, and repair buffers the short net again if needed.
      set loads [loads_besides $net $iterm]
      while {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        set output [[$buffer findITerm X] getNet]
        set next [loads_besides $output [$buffer findITerm X]]
        if {[llength $next] != 1} break
        [lindex $next 0] disconnect
        [$buffer findITerm A] disconnect
        [$buffer findITerm X] disconnect
        [lindex $next 0] connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr bypassed
        set loads $next
      }
      if {[llength $loads] != 1} continue
      set register [[lindex $loads 0] getInst]
      if {![[$register getMaster] isSequential]} continue
      lassign [$register getLocation] x y
      lassign $register_location new_x new_y
      set pin_x [$box xCenter]
      set pin_y [$box yCenter]
      if {abs($new_x - $pin_x) + abs($new_y - $pin_y) >= abs($x - $pin_x) + abs($y - $pin_y)} continue
      $register setLocation $new_x $new_y
      incr pin_registers
    }
  }
}
puts "macro pins: $pin_buffers input buffers, $pin_registers output registers moved, $bypassed buffers removed ahead of them"

# electrical repair
set_max_transition $repair_max_slew_ns [current_design]
estimate_parasitics -placement
repair_design -max_wire_length $repair_max_wire_length

# legal placement
detailed_placement

# setup repair on the legal placement
repair_timing -setup -setup_margin $place_setup_margin_ns
detailed_placement
global_connect

# reports and checks
report_stage place
source flow/checks.tcl
save_stage place

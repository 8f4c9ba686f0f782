source flow/common.tcl
source flow/reports.tcl
load_stage pdn
read_constraints func
file mkdir $out/place

# unit regions
source flow/$design_name\_regions.tcl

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
      return 1
    }
  }
  return 0
}
set pin_buffers 0
set pin_registers 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {_CLK$} $pin]} continue
    set box [$iterm getBBox]
    if {[faces_macro $inst $box]} continue
    set location [list [microns [$box xCenter]] [microns [$box yCenter]]]
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      insert_buffer -buffer_cell $macro_pin_buffer -load_pins [sta::find_pin [$inst getName]/$pin] \
        -location $location -buffer_name macro_pin_buffer$pin_buffers
      incr pin_buffers
    } elseif {[$iterm isOutputSignal]} {
      set loads {}
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} continue
      set register [[lindex $loads 0] getInst]
      if {![[$register getMaster] isSequential]} continue
      $register setLocation [$box xCenter] [$box yCenter]
      incr pin_registers
    }
  }
}
puts "macro pins: $pin_buffers input buffers, $pin_registers output registers moved"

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

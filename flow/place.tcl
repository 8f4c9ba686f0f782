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
# register tree after it is built.
set block [ord::get_db_block]
set pin_buffers 0
set pin_registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {_CLK$} $pin]} continue
    set box [$iterm getBBox]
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
estimate_parasitics -placement
repair_design -max_wire_length $repair_max_wire_length

# legal placement
detailed_placement

# setup repair on the legal placement
repair_timing -setup
detailed_placement
global_connect

# reports and checks
report_stage place
source flow/checks.tcl
save_stage place

set block [ord::get_db_block]
set failures {}
file mkdir $out/checks

# constrained endpoints
check_setup -verbose > $out/checks/check_setup.txt
set file [open $out/checks/check_setup.txt]
set setup_report [string trim [read $file]]
close $file
if {$setup_report ne ""} {
  lappend failures "check_setup reports: [lindex [split $setup_report \n] 0]"
}

# legal macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/checks/$net.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}

# verdict
set report [open $out/checks/failures.txt w]
puts $report [join $failures \n]
close $report
if {[llength $failures]} {
  write_db $out/checks/failed.odb
  error "[llength $failures] check failures, first: [lindex $failures 0]"
}

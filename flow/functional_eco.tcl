source flow/common.tcl
source [stage_settings route]
source flow/reports.tcl
read_db $::env(START_DB)
source $kit_platform/setRC.tcl
source [stage_settings rc]
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder $out/final
file mkdir $folder
set prefix $::env(ECO_NAME)

# start cells held
# Fill comes out so that the new cells find room, and goes back in by the
# same rule at the end. Every other cell stays locked until the antenna
# diodes are placed, so that legalization moves only new cells.
remove_fillers
set start_cells [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# cones of the changed registers
# The database escapes the brackets of bus bits in instance names.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

set file [open $::env(CONE)]
set cone [split [string trim [read $file]] \n]
close $file
set nets [dict create]
set roots {}
set cells {}
foreach line $cone {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    leaf {
      lassign $fields - name kind object pin
      if {$kind eq "register"} {
        set driver [find_inst $object]
        if {$driver eq "NULL"} {
          error "register $object of the cone is not in the database"
        }
        set net [[$driver findITerm $pin] getNet]
      } else {
        set net [[$block findBTerm $object] getNet]
      }
      if {$net eq "NULL"} {
        error "cone input $name has no net in the database"
      }
      dict set nets $name $net
    }
    root {
      lappend roots [lrange $fields 1 end]
    }
    cell {
      lappend cells [lrange $fields 1 end]
    }
  }
}

proc cone_net {name} {
  if {![dict exists $::nets $name]} {
    dict set ::nets $name [odb::dbNet_create $::block $::prefix\_[llength [dict keys $::nets]]]
  }
  return [dict get $::nets $name]
}

# new cells, placed first at their register
set added {}
set touched [dict create]
foreach root $roots {
  lassign $root register pin name
  set inst [find_inst $register]
  if {$inst eq "NULL"} {
    error "changed register $register is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  set net [cone_net $name]
  $iterm connect $net
  dict set touched [$net getName] $net
  lappend old_nets $old_net
}
set index 0
foreach cell $cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $prefix\_cell_$index]
  incr index
  foreach connection [lrange $cell 2 end] {
    lassign [split $connection =] pin net_name
    set net [cone_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  $inst setLocation {*}[[find_inst [lindex [lindex $roots 0] 0]] getLocation]
  $inst setPlacementStatus PLACED
  lappend added $inst
}

# old cone gates that now drive nothing
set removed {}
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    if {$driver eq ""} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
      lappend inputs $input
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched [$input getName] $input
    lappend pending $input
  }
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}

# diodes at the gates that the strict antenna probe marked
# Each line names a net and the pins of its marked gates. A diode goes in at
# each such pin, is legalized with the new cells, and the net is routed again.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set probe_diodes {}
set file [open $::env(ANTENNA_NETS)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set pins [lassign $line net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "antenna net $net_name is not in the database"
  }
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna pin $pin is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "antenna pin $pin is not on net $net_name"
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master $prefix\_diode_[llength $probe_diodes]]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend probe_diodes $diode
    lappend added $diode
  }
  dict set touched [$net getName] $net
}
close $file

detailed_placement
global_connect

# wires of the nets that changed
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
detailed_route -output_drc $folder/drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# antennas on the rerouted nets and on the nets the strict probe marked
source flow/antenna.tcl
if {![design_is_routed]} {
  error "nets left unrouted after $prefix"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# fill, database, netlist, DEF, GDS
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $folder/$design_name.odb
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $folder/$design_name.v
layout_image $folder $folder/$design_name.def

set lefs [list $tech_lef $cell_lef]
set gds_files [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $macro_masters {
  lappend lefs [kit_view $macro lef]
  lappend gds_files [kit_view $macro gds]
}
exec klayout -zz -r flow/gds.py \
  -rd tech_file=$kit_platform/sg13g2.lyt -rd map_file=$kit_platform/sg13g2.map \
  -rd def_file=$folder/$design_name.def -rd design_name=$design_name \
  -rd lefs=[join $lefs] -rd gds_files=[join $gds_files] \
  -rd out_file=$folder/$design_name.gds >@ stdout 2>@ stderr

# what changed
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set log [open $folder/changes.txt w]
puts $log "cells_added [llength $added] cells_removed [llength $removed] cells_resized $resized cells_moved $moved nets_rerouted [dict size $touched] $antenna_summary"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $log "added [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
foreach cell $removed {
  puts $log "removed $cell"
}
dict for {name net} $touched {
  puts $log "rerouted $name"
}
close $log

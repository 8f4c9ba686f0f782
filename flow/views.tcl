source flow/common.tcl
set corner $corners
set mode $::env(MODE)
load_stage final
set views $out/views
file mkdir $views

# parasitics of the flow's final extraction
read_spef $views/${design_name}_$corner.spef

# constraints of the mode
# The timing model is written without the port drivers, which would otherwise
# count into every arc. They are put back for the clock figures.
set sdc [open constraints/${design_name}_$mode.sdc]
set text [read $sdc]
close $sdc
set drivers [regexp -all -inline -line {^set_driving_cell .*$} $text]
set model_sdc $views/${mode}_${corner}_model.sdc
set file [open $model_sdc w]
puts $file [regsub -all -line {^set_driving_cell .*$} $text ""]
close $file
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# timing model, functional mode
# write_timing_model gives the summed instance area without a semicolon, so
# the die area is put in its place. It also lists the supplies as signal
# inputs, which become pg_pin groups with a voltage map.
if {$mode eq "func"} {
  set liberty $views/${design_name}_$corner.lib
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $liberty
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set die_area [expr {double([$die dx]) * [$die dy] / $units / $units}]
  set file [open $liberty]
  set text [read $file]
  close $file
  regsub -line {^(\s*area :).*$} $text [format {\1 %.3f;} $die_area] text
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set group "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
    if {![regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text $group text]} {
      error "$liberty lists no $supply pin"
    }
  }
  regsub -line {^(\s*nom_voltage\s*:\s*([0-9.]+);)$} $text "\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);" text
  set file [open $liberty w]
  puts -nonewline $file $text
  close $file
}
foreach driver $drivers {
  eval $driver
}

# clock insertion by pin
# Each register's arrival is taken midway between its early and late edge,
# the reference of the port budgets, and grouped by the clock pin behind it.
proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock (prop|ideal)\)} [$path tag]]} continue
    set time [$path arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Arrivals exist only once the timing is updated.
worst_slack -max
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      lappend clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set clock_pins [lsort -unique $clock_pins]
set sinks [dict create]
foreach pin $clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set early [arrival $pin min]
  set late [arrival $pin max]
  if {$early eq "" || $late eq ""} continue
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "register"}]
  set port [clock_root $iterm]
  dict lappend sinks "$port $kind" [sta::time_sta_ui [expr {($early + $late) / 2.0}]]
}
set figures [open $views/clocks_${mode}_$corner.txt w]
foreach key [lsort [dict keys $sinks]] {
  set times [lsort -real [dict get $sinks $key]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $figures [format "%s %s %s %s sinks %d min %.3f mean %.3f max %.3f" $mode $corner {*}$key \
    [llength $times] [lindex $times 0] $mean [lindex $times end]]
}

# port groups
proc slack_of {paths} {
  if {![llength $paths]} {
    return none
  }
  return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

foreach {pattern direction} {
  llr_* input grp_ready input grp_* output axi_* input axi_* output cfg_* input cfg_* output
  scan_in input scan_out output rst_* input
} {
  set ports [get_ports $pattern -filter "direction == $direction"]
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set row "$mode $corner port $pattern $direction"
  foreach {side check} {max setup min hold} {
    set worst [find_timing_paths $ends $ports -path_delay $side -group_path_count 1]
    append row " $check " [slack_of $worst]
  }
  puts $figures $row
}

# clk_core and clk_cfg paths
# Their worst slack is the skew between the two clock pins that the block
# can take.
if {$mode eq "func"} {
  foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
    foreach {side check} {max setup min hold} {
      set worst [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1]
      puts $figures "$mode $corner pair $from $to $check slack [slack_of $worst]"
    }
  }
}
close $figures

# abstract, once
# write_abstract_lef gives the pins no antenna figures, so the chip's router
# would take every input as joining no gate. Each signal pin gets the gate
# area and the diffusion area of the cell and SRAM pins that its net joins
# inside the block, from the kit's LEFs; where a LEF gives a pin's area on
# several layers, the largest is taken. The partial metal area of the
# block's own wiring is not written.
proc lef_antenna_areas {path areas_name} {
  upvar $areas_name areas
  set file [open $path]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      set key [list $macro $pin $kind]
      if {![dict exists $areas $key] || $value > [dict get $areas $key]} {
        dict set areas $key $value
      }
    }
  }
  close $file
}

if {$mode eq "func" && $corner eq "slow"} {
  set lef $views/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set areas [dict create]
  lef_antenna_areas $cell_lef areas
  foreach macro $macro_masters {
    lef_antenna_areas [kit_view $macro lef] areas
  }
  set pin_areas [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        if {[dict exists $areas [list {*}$key GATE]]} {
          set gate [expr {$gate + [dict get $areas [list {*}$key GATE]]}]
        }
        if {[dict exists $areas [list {*}$key DIFF]]} {
          set diff [expr {$diff + [dict get $areas [list {*}$key DIFF]]}]
        }
      }
    }
    dict set pin_areas [$bterm getName] [list $gate $diff]
  }
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set text {}
  set pin ""
  set annotated 0
  foreach line $lines {
    lappend text $line
    if {[regexp {^  PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line]} {
      if {![dict exists $pin_areas $pin]} {
        error "$lef pin $pin is not a port of the block"
      }
      lassign [dict get $pin_areas $pin] gate diff
      if {$diff > 0} {
        lappend text [format "    ANTENNADIFFAREA %.4f ;" $diff]
      }
      if {$gate > 0} {
        lappend text "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" $gate]
      }
      incr annotated
      set pin ""
    }
  }
  if {$annotated != [dict size $pin_areas]} {
    error "$lef: antenna areas written to $annotated pins, the block has [dict size $pin_areas] signal ports"
  }
  set file [open $lef w]
  puts -nonewline $file [join $text "\n"]
  close $file
}

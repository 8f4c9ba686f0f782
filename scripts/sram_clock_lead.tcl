# usage: openroad -exit -no_init -threads 2 scripts/sram_clock_lead.tcl
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE build/dint/final/dint.odb]
set out [setting OUT build/dint/checks]
set threads [setting THREADS 2]
set lead_target [setting LEAD_NS 0.3]
set pattern [setting HOLD_PATTERN hold*]
set corners {slow fast}
file mkdir $out/sram_clock

proc fail {detail} {
  puts "fail sram_clock_lead $detail"
  exit 1
}

proc figure {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %+.3f $value]
}

# one openroad session for each corner
if {![info exists ::env(LEAD_SESSION)]} {
  if {![file exists $database]} {
    fail "no database $database"
  }
  set script [file normalize [info script]]
  set pins {}
  set buffers {}
  foreach corner $corners {
    set ::env(LEAD_SESSION) $corner
    set table $out/sram_clock/$corner.txt
    file delete $table
    if {[catch {exec openroad -exit -no_init -threads $threads $script > $out/sram_clock/$corner.log 2>@1}] || ![file exists $table]} {
      fail "the $corner session stopped, see $out/sram_clock/$corner.log"
    }
    set file [open $table]
    foreach line [split [string trim [read $file]] \n] {
      set fields [lrange $line 1 end]
      switch [lindex $line 0] {
        parasitics {
          set parasitics($corner) $fields
        }
        mean {
          set mean($corner,[dict get $fields clock]) [dict get $fields arrival]
        }
        pin {
          set name [dict get $fields pin]
          if {$corner eq "slow"} {
            lappend pins $name
          }
          set sram($corner,$name) $fields
        }
        buffer {
          set name [dict get $fields name]
          if {$corner eq "slow"} {
            lappend buffers $name
          }
          set buffer($corner,$name) $fields
        }
      }
    }
    close $file
  }
  if {![llength $pins]} {
    fail "no SRAM clock pin on a clock in $database"
  }

  # lead shortfall of each pin
  # A tap that leads by the target at the slow corner leads by less at the
  # fast corner, in the ratio of the register mean insertion of its clock.
  foreach name $pins {
    set clock [dict get $sram(slow,$name) clock]
    set ratio [expr {$mean(fast,$clock) / $mean(slow,$clock)}]
    foreach corner $corners {
      set lead($corner,$name) [expr {$mean($corner,$clock) - [dict get $sram($corner,$name) arrival]}]
    }
    set extra(slow,$name) [expr {max(0.0, $lead_target - $lead(slow,$name))}]
    set extra(fast,$name) [expr {$extra(slow,$name) * $ratio}]
    set bound(fast,$name) [expr {max(0.0, $lead_target - $lead(fast,$name))}]
    set bound(slow,$name) $extra(slow,$name)
  }

  # hold buffers that the extra lead would free
  # The case without extra lead gives the buffers that are spare already, and
  # the bound gives each pin the whole target at the fast corner too.
  # Buffers are taken with the smallest delay first. Each one removed counts
  # against every endpoint it reaches, as if all removed buffers to that
  # endpoint lay on one path, which keeps the estimate on the safe side.
  foreach case {spare lead bound} {
    array unset used
    set removable($case) {}
    set ordered {}
    foreach name $buffers {
      lappend ordered [list [dict get $buffer(fast,$name) delay] $name]
    }
    foreach entry [lsort -real -index 0 $ordered] {
      set name [lindex $entry 1]
      set free 1
      foreach corner $corners {
        set fields $buffer($corner,$name)
        set delay [dict get $fields delay]
        foreach reach [dict get $fields reaches] {
          lassign $reach endpoint slack pin
          set gain 0.0
          if {$pin ne "none" && $case ne "spare"} {
            set gain [expr {$case eq "lead" ? $extra($corner,$pin) : $bound($corner,$pin)}]
          }
          set spent [expr {[info exists used($case,$corner,$endpoint)] ? $used($case,$corner,$endpoint) : 0.0}]
          if {$slack - $delay - $spent + $gain < 0} {
            set free 0
          }
        }
      }
      if {!$free} continue
      lappend removable($case) $name
      foreach corner $corners {
        set fields $buffer($corner,$name)
        foreach reach [dict get $fields reaches] {
          set endpoint [lindex $reach 0]
          set spent [expr {[info exists used($case,$corner,$endpoint)] ? $used($case,$corner,$endpoint) : 0.0}]
          set used($case,$corner,$endpoint) [expr {$spent + [dict get $fields delay]}]
        }
      }
    }
  }

  # buffers by SRAM clock pin
  foreach name $buffers {
    set owner [dict get $buffer(fast,$name) owner]
    if {$owner ne "none"} {
      lappend owned($owner) $name
    }
  }

  set report [open $out/sram_clock_lead.txt w]
  puts $report "database $database"
  foreach corner $corners {
    puts $report "parasitics $corner $parasitics($corner)"
  }
  foreach clock {clk_core clk_mem} {
    puts $report [format "register mean %s slow %.3f fast %.3f ns" $clock $mean(slow,$clock) $mean(fast,$clock)]
  }
  puts $report "lead target $lead_target ns at the slow corner"
  set columns "%-32s %-8s %7s %7s %7s %7s %8s %8s %8s %8s %8s %8s %8s %5s %8s %6s %5s %8s %5s %8s %5s %8s"
  puts $report [format $columns pin clock lead_s lead_f extra_s extra_f \
    read_s +lead input_s +lead hold_f +lead read_hf buffers um2 delay_f spare um2 freed um2 bound um2]
  set total [dict create]
  foreach name $pins {
    set slow $sram(slow,$name)
    set fast $sram(fast,$name)
    set figures [dict create count 0 area 0.0 delay 0.0]
    foreach case {spare lead bound} {
      dict set figures $case 0
      dict set figures ${case}_area 0.0
    }
    foreach buffer_name [expr {[info exists owned($name)] ? $owned($name) : {}}] {
      set area [dict get $buffer(fast,$buffer_name) area]
      dict incr figures count
      dict set figures area [expr {[dict get $figures area] + $area}]
      dict set figures delay [expr {[dict get $figures delay] + [dict get $buffer(fast,$buffer_name) delay]}]
      foreach case {spare lead bound} {
        if {$buffer_name in $removable($case)} {
          dict incr figures $case
          dict set figures ${case}_area [expr {[dict get $figures ${case}_area] + $area}]
        }
      }
    }
    dict for {key value} $figures {
      dict set total $key [expr {([dict exists $total $key] ? [dict get $total $key] : 0) + $value}]
    }

    # slacks moved by the lead shortfall
    set moved {}
    foreach {corner key crossing sign} {slow read_setup read_crossing 1 slow input_setup input_crossing -1 fast input_hold hold_crossing 1} {
      set slack [dict get $sram($corner,$name) $key]
      set step [expr {[dict get $sram($corner,$name) $crossing] ? 0.0 : $sign * $extra($corner,$name)}]
      lappend moved [figure $slack] [figure [expr {$slack eq "none" ? "none" : $slack + $step}]]
    }
    lappend moved [figure [dict get $fast read_hold]]
    set count [dict get $figures count]
    set mean_delay none
    if {$count} {
      set mean_delay [format %.3f [expr {[dict get $figures delay] / $count}]]
    }
    set removed {}
    foreach case {spare lead bound} {
      lappend removed [dict get $figures $case] [format %.1f [dict get $figures ${case}_area]]
    }
    puts $report [format $columns $name [dict get $slow clock] \
      [format %+.3f $lead(slow,$name)] [format %+.3f $lead(fast,$name)] \
      [format %.3f $extra(slow,$name)] [format %.3f $extra(fast,$name)] {*}$moved \
      $count [format %.1f [dict get $figures area]] $mean_delay {*}$removed]
  }

  set all_area 0.0
  foreach name $buffers {
    set all_area [expr {$all_area + [dict get $buffer(fast,$name) area]}]
  }
  set line [format "sram_clock_lead %d of %d hold buffers, %.1f of %.1f um2, lie on SRAM input paths. %d of them (%.1f um2) are spare as built. With the lead %d (%.1f um2) could go (estimate), and %d (%.1f um2) with the full target at the fast corner." \
    [dict get $total count] [llength $buffers] [dict get $total area] $all_area \
    [dict get $total spare] [dict get $total spare_area] [dict get $total lead] [dict get $total lead_area] \
    [dict get $total bound] [dict get $total bound_area]]
  puts $report $line
  close $report
  set file [open $out/sram_clock_lead.txt]
  puts [read -nonewline $file]
  close $file
  exit 0
}

# session: kit views of the corner
set corner $::env(LEAD_SESSION)
source flow/kit.tcl
source [setting SETUP flow/[setting DESIGN dint]_setup.tcl]
read_liberty $cell_lib($corner)
foreach macro $macro_masters {
  read_liberty [kit_view $macro lib $corner]
}
read_db $database
set block [ord::get_db_block]

# parasitics
# Only the flow's own extraction beside the database is read, so that the
# figures match the run's slack table.
set spef [file dirname $database]/${design_name}_$corner.spef
if {![file exists $spef]} {
  error "no extraction $spef beside $database"
}
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc
set_propagated_clock [all_clocks]

proc slack_of {paths} {
  set worst none
  set crossing 0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set crossing [crossing $path]
    }
  }
  return [list $worst $crossing]
}

# A path between clk_mem and the other clocks has a maximum delay that
# ignores clock latency, so a lead does not move its slack.
proc crossing {path} {
  set clocks {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $path $side]
    lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
  }
  lassign $clocks start end
  return [expr {$start ne $end && "clk_mem" in $clocks}]
}

proc area {master} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

set table [open $out/sram_clock/$corner.txt.part w]
puts $table "parasitics $spef"
foreach clock {clk_core clk_mem} {
  puts $table "mean clock $clock arrival [format %.4f [mean_clock_arrival $clock]]"
}

# SRAM clock pins, read paths and input paths
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach side {A B} {
    set iterm [$inst findITerm ${side}_CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/${side}_CLK]
    set name [get_full_name $pin]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $arrival]} continue
    set clock [lindex [dict keys $arrival] 0]
    set arrival [sta::time_sta_ui [lindex [dict values [dict get $arrival $clock]] 0]]

    set connected {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend connected [[$iterm getMTerm] getName]
      }
    }
    set inputs {}
    foreach input [get_pins -of_objects [get_cells [$inst getName]]] {
      set terminal [get_property $input lib_pin_name]
      if {$terminal ni $connected} continue
      if {![string match ${side}_* $terminal] || [string match *CLK $terminal]} continue
      lappend inputs $input
      set owner([get_full_name $input]) $name
    }

    lassign [slack_of [find_timing_paths -from $pin -path_delay max -group_path_count 1]] read_setup read_crossing
    lassign [slack_of [find_timing_paths -from $pin -path_delay min -group_path_count 1]] read_hold
    lassign [slack_of [find_timing_paths -to $inputs -path_delay max -group_path_count 1]] input_setup input_crossing
    lassign [slack_of [find_timing_paths -to $inputs -path_delay min -group_path_count 1]] input_hold hold_crossing
    puts $table [list pin pin $name clock $clock arrival [format %.4f $arrival] inputs [llength $inputs] \
      read_setup $read_setup read_crossing $read_crossing read_hold $read_hold \
      input_setup $input_setup input_crossing $input_crossing input_hold $input_hold hold_crossing $hold_crossing]
  }
}

# hold buffers and the endpoints they reach
# The delay a buffer adds is its own cell delay on its worst hold path. The
# wire it splits is left out, since the net would be joined again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match $pattern $name] || ![regexp {^sg13g2_(buf|dlygate)} $master]} continue
  set output [get_pins $name/X]
  set reaches {}
  set delay none
  set worst none
  set buffer_owner none
  foreach path [find_timing_paths -through $output -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 5.0] {
    set slack [sta::time_sta_ui [$path slack]]
    set endpoint [get_full_name [get_property $path endpoint]]
    set sram_pin [expr {[info exists owner($endpoint)] ? $owner($endpoint) : "none"}]
    if {$sram_pin ne "none" && [crossing $path]} {
      set sram_pin none
    }
    lappend reaches [list $endpoint [format %.4f $slack] $sram_pin]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set points [get_property $path points]
      for {set index 1} {$index < [llength $points]} {incr index} {
        set point [lindex $points $index]
        if {[get_full_name [get_property $point pin]] eq "$name/X"} {
          set before [lindex $points [expr {$index - 1}]]
          set delay [format %.4f [expr {[get_property $point arrival] - [get_property $before arrival]}]]
        }
      }
    }
    if {$sram_pin ne "none" && $buffer_owner eq "none"} {
      set buffer_owner $sram_pin
    }
  }
  if {$delay eq "none"} {
    set delay 0.0
  }
  puts $table [list buffer name $name master $master area [format %.3f [area [$inst getMaster]]] \
    delay $delay worst [expr {$worst eq "none" ? "none" : [format %.4f $worst]}] owner $buffer_owner reaches $reaches]
}
close $table
file rename -force $out/sram_clock/$corner.txt.part $out/sram_clock/$corner.txt

# usage: openroad -exit -no_init -threads 4 scripts/clock_figures.tcl
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE build/dint/final/dint.odb]
set out [setting OUT build/dint/checks]
set modes [setting MODES {func shift}]
set corners [setting CORNERS {slow fast}]
set threads [setting THREADS 4]
set skew_limit [setting SKEW_LIMIT_NS 0.6]
set insertion_limit [setting INSERTION_LIMIT_NS 3.0]
set pair_limit [setting PAIR_LIMIT_NS 0.3]
file mkdir $out/clocks

proc fail {detail} {
  puts "fail clock_figures $detail"
  exit 1
}

# one openroad session for each mode and corner
if {![info exists ::env(CLOCK_SESSION)]} {
  if {![file exists $database]} {
    fail "no database $database"
  }
  set script [file normalize [info script]]
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CLOCK_SESSION) "$mode $corner"
      set figures $out/clocks/${mode}_$corner.txt
      file delete $figures
      if {[catch {exec openroad -exit -no_init -threads $threads $script > $out/clocks/${mode}_$corner.log 2>@1}] || ![file exists $figures]} {
        fail "the $mode $corner session stopped, see $out/clocks/${mode}_$corner.log"
      }
      lappend sessions $mode $corner $figures
    }
  }

  # limits
  set report [open $out/clock_figures.txt w]
  puts $report "database $database"
  puts $report "limits skew_ns $skew_limit insertion_ns $insertion_limit pair_ns $pair_limit"
  set failures {}
  set worst [dict create skew {0 ""} insertion {0 ""} pair {0 ""}]
  foreach {mode corner figures} $sessions {
    set file [open $figures]
    set lines [split [string trim [read $file]] \n]
    close $file
    set means [dict create]
    set clocks 0
    foreach line $lines {
      puts $report "$mode $corner $line"
      switch [lindex $line 0] {
        clock {
          lassign $line - clock - registers - minimum - mean - maximum
          incr clocks
          set skew [expr {$maximum - $minimum}]
          foreach {figure value limit} [list skew $skew $skew_limit insertion $maximum $insertion_limit] {
            set where "$mode $corner $clock"
            if {$value > [lindex [dict get $worst $figure] 0]} {
              dict set worst $figure [list $value $where]
            }
            if {$value > $limit} {
              lappend failures "$figure [format %.3f $value] ns on $where"
            }
          }
        }
        tree {
          lassign $line - clock - port - registers - minimum - mean
          dict set means $port $mean
        }
      }
    }
    if {$clocks == 0} {
      fail "no clock reaches a register in the $mode $corner session"
    }

    # clk_core against clk_cfg, and in shift mode all three trees
    set pair_ports [expr {$mode eq "shift" ? {clk_core clk_cfg clk_mem} : {clk_core clk_cfg}}]
    set pair_means {}
    foreach port $pair_ports {
      if {![dict exists $means $port]} {
        fail "no register on the $port tree in the $mode $corner session"
      }
      lappend pair_means [dict get $means $port]
    }
    set pair [expr {[tcl::mathfunc::max {*}$pair_means] - [tcl::mathfunc::min {*}$pair_means]}]
    set where "$mode $corner [join $pair_ports /]"
    puts $report [format "%s %s pair %s spread_ns %.3f" $mode $corner [join $pair_ports /] $pair]
    if {$pair > [lindex [dict get $worst pair] 0]} {
      dict set worst pair [list $pair $where]
    }
    if {$pair > $pair_limit} {
      lappend failures "pair [format %.3f $pair] ns on $where"
    }
  }

  set summary {}
  foreach figure {skew insertion pair} {
    lassign [dict get $worst $figure] value where
    lappend summary "$figure [format %.3f $value] ns ($where)"
  }
  set summary "[join $summary {, }] against $skew_limit, $insertion_limit and $pair_limit ns"
  if {[llength $failures]} {
    set listed [join [lrange $failures 0 3] {, }]
    if {[llength $failures] > 4} {
      append listed " and [expr {[llength $failures] - 4}] more"
    }
    set line "fail clock_figures $listed; worst $summary"
  } else {
    set line "pass clock_figures worst $summary"
  }
  puts $report $line
  close $report
  puts $line
  exit [expr {[llength $failures] > 0}]
}

# session: kit views of the corner
lassign $::env(CLOCK_SESSION) mode corner
set corners [list $corner]
source flow/kit.tcl
source [setting SETUP flow/[setting DESIGN dint]_setup.tcl]
read_liberty $cell_lib($corner)
foreach macro $macro_masters {
  read_liberty [kit_view $macro lib $corner]
}
read_db $database
set block [ord::get_db_block]

# parasitics
# The kit's extraction rules are nominal, so the slow corner takes 12% more
# capacitance and the fast corner 12% less, with resistance nominal, as
# sign-off does. The extraction is written out and read back, because the
# timer does not take parasitics from extract_parasitics by itself: without
# that step the clock nets read no wire delay and insertion about 0.8 ns short.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {[info exists ::env(SPEF_DIR)]} {
  read_spef $::env(SPEF_DIR)/$corner.spef
  set parasitics "$::env(SPEF_DIR)/$corner.spef"
} elseif {[setting PARASITICS extracted] eq "placement"} {
  source $kit_platform/setRC.tcl
  source flow/[setting DESIGN dint]_rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {$routed == 0} {
  error "$database has no routed net to extract; PARASITICS=placement gives an estimate"
} else {
  set scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  set spef [file join $out clock_figures_${mode}_$corner.spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted, capacitance scaled by $scale"
}

# constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/${design_name}_$mode.sdc
set_propagated_clock [all_clocks]

# clock port behind a clock pin, through tree cells and clock gates
proc clock_port {net} {
  set trail {}
  set port ""
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[info exists ::port_of($name)]} {
      set port $::port_of($name)
      break
    }
    lappend trail $name
    set terms [$net getBTerms]
    if {[llength $terms]} {
      set port [[lindex $terms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach name $trail {
    set ::port_of($name) $port
  }
  return $port
}

# register clock pins, macros apart
set figures [open $out/clocks/${mode}_$corner.txt.part w]
puts $figures "parasitics $parasitics"
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock [lsort [dict keys $latencies]] {
  set arrivals {}
  set by_port [dict create]
  set largest 0
  dict for {pin corner_times} [dict get $latencies $clock] {
    set arrival [sta::time_sta_ui [lindex [dict values $corner_times] 0]]
    lappend arrivals $arrival
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict lappend by_port [clock_port $net] $arrival
    set largest [expr {max($largest, [llength [$net getITerms]] - 1)}]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $figures [format "clock %s registers %d min %.3f mean %.3f max %.3f largest_leaf %d" \
    $clock [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] $largest]
  dict for {port port_arrivals} $by_port {
    set port_arrivals [lsort -real $port_arrivals]
    set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
    if {$port eq ""} {
      set port none
    }
    set tree_mean($clock,$port) $port_mean
    puts $figures [format "tree %s port %s registers %d min %.3f mean %.3f max %.3f" \
      $clock $port [llength $port_arrivals] [lindex $port_arrivals 0] $port_mean [lindex $port_arrivals end]]
  }
}

# macro clock pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] && [[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
    if {[$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set port [clock_port [$iterm getNet]]
    dict for {clock corner_times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      set arrival [sta::time_sta_ui [lindex [dict values $corner_times] 0]]
      set lead none
      if {[info exists tree_mean($clock,$port)]} {
        set lead [format %.3f [expr {$tree_mean($clock,$port) - $arrival}]]
      }
      puts $figures [format "macro %s pin %s port %s arrival %.3f lead_on_register_mean %s" $clock [get_full_name $pin] $port $arrival $lead]
    }
  }
}
close $figures
file rename -force $out/clocks/${mode}_$corner.txt.part $out/clocks/${mode}_$corner.txt

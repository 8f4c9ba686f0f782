source flow/kit.tcl
if {[info exists ::env(SETUP)]} {
  source $::env(SETUP)
} else {
  source flow/$::env(DESIGN)_setup.tcl
}
set out $::env(OUT)
set_thread_count $::env(THREADS)

# corners
# Stages up to placement time the slow corner alone. From the clock tree on,
# repair sees the slow and fast corners together, and a view is written with
# one corner loaded.
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach macro $macro_masters {
      read_liberty -corner $corner [kit_view $macro lib $corner]
    }
  }
} else {
  read_liberty $cell_lib($corners)
  foreach macro $macro_masters {
    read_liberty [kit_view $macro lib $corners]
  }
}

# settings of a stage, the level's own where it has a file of them
proc stage_settings {stage} {
  if {[info exists ::env(LEVEL)] && [file exists flow/$::env(LEVEL)_$stage.tcl]} {
    return flow/$::env(LEVEL)_$stage.tcl
  }
  return flow/$::design_name\_$stage.tcl
}

# stage databases
proc load_stage {stage} {
  read_db $::out/$stage/$::design_name.odb
  source $::kit_platform/setRC.tcl
  source [stage_settings rc]
  set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
  file mkdir $::out/$stage
  write_db $::out/$stage/$::design_name.odb
}

# constraints
# A pattern that matches nothing is only a warning in OpenSTA, so the output
# of read_sdc is searched and the stage stops on it.
proc read_constraints {mode} {
  utl::teeStringBegin
  read_sdc constraints/$::design_name\_$mode.sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $log]
  if {[llength $unmatched]} {
    error "constraints/$::design_name\_$mode.sdc names objects that do not exist: $unmatched"
  }

  # scan controls free in the flow
  # Held at a constant, scan_en and scan_mode would get no buffer tree from
  # repair_design and shift paths no repair, so the flow times them as inputs
  # arriving with the clock edge; shift mode leaves their trees 24 ns.
  # Once the tree is built they count from the register mean, as the port
  # budgets do.
  set scan_controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $scan_controls
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay {*}[at_mean_arrival clk_core] 0.0 $scan_controls
  } else {
    set_input_delay -clock clk_core 0.0 $scan_controls
  }

  # shift-mode hold in the functional session
  # Sign-off times the shift mode on its own, where every crossing is a
  # single-clock path. Once the trees stand, the flow adds the scan clock on
  # all three clock pins, exclusive with the functional clocks, so that hold
  # repair sees those paths too (run F2 missed shift hold at the fast corner
  # on mem_done into a synchronizer by 7 ps).
  if {$mode eq "func" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    create_clock -name clk_scan -period 40.0 -add [get_ports {clk_core clk_cfg clk_mem}]
    set_clock_groups -physically_exclusive -group clk_scan -group {clk_core clk_cfg clk_mem}
    set_clock_uncertainty -setup 0.33 [get_clocks clk_scan]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
    set_propagated_clock [get_clocks clk_scan]
    set_false_path -setup -from [get_clocks clk_scan]
    set_false_path -setup -to [get_clocks clk_scan]
  }
}

# clock port that drives a clock pin
# Clock gates are followed through CLK and tree buffers or inverters through A.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# usage: sta -no_init -no_splash -exit scripts/check_views.tcl
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [setting DESIGN dint]
set views [setting VIEWS build/$design/views]
set netlist [setting NETLIST $views/$design.v]
set lef [setting LEF $views/$design.lef]
set def [setting DEF build/$design/final/$design.def]
set corners [setting CORNERS {slow typical fast}]
set modes [setting MODES {func shift}]

proc fail {detail} {
  puts "fail check_views $detail"
  exit 1
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# netlist with the kit's cells and SRAMs
source flow/kit.tcl
source [setting SETUP flow/${design}_setup.tcl]
if {[catch {
  read_liberty $cell_lib(slow)
  foreach macro $macro_masters {
    read_liberty [kit_view $macro lib slow]
  }
  read_verilog [readable $netlist]
  link_design $design
} message]} {
  fail "cannot link $netlist: $message"
}

# session: one mode's constraints against the netlist
# OpenSTA only warns on an object that matches nothing, so every warning
# is passed up and judged by the parent.
if {[info exists ::env(CHECK_SDC)]} {
  sta::redirect_string_begin
  set status [catch {read_sdc [readable $::env(CHECK_SDC)]} message]
  set log [sta::redirect_string_end]
  foreach line [split $log \n] {
    if {[regexp -nocase {warning|error} $line]} {
      puts "sdc_warning $line"
    }
  }
  if {$status} {
    puts "sdc_error [string map {\n { }} $message]"
  }
  puts "sdc_read [llength [get_clocks *]] clocks"
  exit 0
}

# ports of the netlist
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
if {![dict size $ports]} {
  fail "$netlist has no port"
}
set failures {}

proc compare {view found} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $::ports {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name [dict get $found $name]"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $::ports $name]} {
      lappend extra $name
    }
  }
  foreach {label names} [list "lacks" $missing "adds" $extra "turns" $turned] {
    if {[llength $names]} {
      set shown [join [lrange $names 0 2] ", "]
      if {[llength $names] > 3} {
        append shown " and [expr {[llength $names] - 3}] more"
      }
      lappend ::failures "$view $label [llength $names] ports ($shown)"
    }
  }
}

# abstract: pins, supplies, obstructions, outline
set lef_pins [dict create]
set lef_antenna [dict create]
set supplies [dict create]
set supply_shapes [dict create]
set obstructions {}
set section none
set file [open [readable $lef]]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
    set macro $name
  } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^\s*ORIGIN\s+(\S+)\s+(\S+)} $line -> x y]} {
    set origin [list $x $y]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set section pin
    set pin $name
    set use SIGNAL
    set direction ""
    set layer ""
    set layers {}
    set shapes {}
    set antenna {0 0}
  } elseif {$section eq "pin" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> value]} {
    lset antenna 0 $value
  } elseif {$section eq "pin" && [regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> value]} {
    lset antenna 1 $value
  } elseif {$section eq "pin" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> value]} {
    set direction [string tolower $value]
  } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\S+)} $line -> value]} {
    set use $value
  } elseif {$section eq "pin" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend layers $layer
  } elseif {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    if {$layer eq "TopMetal1"} {
      lappend shapes [list $x1 $y1 $x2 $y2]
    }
  } elseif {$section eq "pin" && [regexp "^\\s*END\\s+(\\S+)" $line -> name] && $name eq $pin} {
    if {$use in {POWER GROUND}} {
      dict set supplies $pin [list $use [lsort -unique $layers]]
      dict set supply_shapes $pin $shapes
    } else {
      dict set lef_pins $pin $direction
      dict set lef_antenna $pin $antenna
      if {"TopMetal2" in $layers} {
        lappend failures "lef pin $pin is on TopMetal2, which the chip owns"
      }
    }
    set section none
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend obstructions $layer
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section none
  }
}
close $file
if {![info exists macro] || ![info exists size]} {
  fail "$lef holds no macro with a size"
}
if {$macro ne $design} {
  lappend failures "lef macro is $macro, not $design"
}
compare lef $lef_pins
# antenna areas: a pin whose net joins a cell input inside the block must
# give a gate area, and one that a cell drives a diffusion area, or the
# chip's router takes the pin as joining nothing
set no_gate {}
set no_diff {}
set no_net {}
dict for {name areas} $lef_antenna {
  if {![dict exists $ports $name]} continue
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    lappend no_net $name
    continue
  }
  set loads 0
  set drivers 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      incr loads
    } else {
      incr drivers
    }
  }
  lassign $areas gate diff
  if {$loads && !($gate > 0)} {
    lappend no_gate $name
  }
  if {$drivers && !($diff > 0)} {
    lappend no_diff $name
  }
}
foreach {label names} [list "no net in the netlist for" $no_net "no antenna gate area on" $no_gate \
    "no antenna diffusion area on" $no_diff] {
  if {[llength $names]} {
    set shown [join [lrange $names 0 2] ", "]
    if {[llength $names] > 3} {
      append shown " and [expr {[llength $names] - 3}] more"
    }
    lappend failures "lef gives $label [llength $names] pins ($shown)"
  }
}

foreach {supply use} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $supply]} {
    lappend failures "lef has no $supply pin"
  } elseif {[lindex [dict get $supplies $supply] 0] ne $use || "TopMetal1" ni [lindex [dict get $supplies $supply] 1]} {
    lappend failures "lef pin $supply is not a $use pin on TopMetal1"
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $obstructions} {
    lappend failures "lef has no obstruction on $layer"
  }
}
if {"TopMetal2" in $obstructions} {
  lappend failures "lef obstructs TopMetal2, which the chip owns"
}

# die area of the final DEF
set file [open [readable $def]]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} continue
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
    set xs {}
    set ys {}
    foreach {x y} [regexp -all -inline {\-?\d+} $points] {
      lappend xs $x
      lappend ys $y
    }
    break
  }
  if {[regexp {^\s*COMPONENTS\s} $line]} break
}
if {![info exists units] || ![info exists xs] || [llength $xs] < 2} {
  fail "$def gives no die area"
}
set die_width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}]
set die_height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
lassign $size lef_width lef_height
if {abs($lef_width - $die_width) > 0.0005 || abs($lef_height - $die_height) > 0.0005} {
  lappend failures "lef size $lef_width by $lef_height um differs from the die, $die_width by $die_height um"
}
if {[info exists origin] && ([lindex $origin 0] != -[tcl::mathfunc::min {*}$xs] / double($units) || [lindex $origin 1] != -[tcl::mathfunc::min {*}$ys] / double($units))} {
  lappend failures "lef origin $origin does not put the die's corner at 0 0"
}

# supply straps of the final DEF
# A special wire ends flush with its end points unless a point gives its own
# extension, so a path is widened only across its direction.
set x_offset [tcl::mathfunc::min {*}$xs]
set y_offset [tcl::mathfunc::min {*}$ys]
set straps [dict create]
foreach supply [dict keys $supply_shapes] {
  dict set straps $supply {}
}
set net ""
set inside 0
while {[gets $file line] >= 0} {
  if {!$inside} {
    set inside [regexp {^\s*SPECIALNETS\s} $line]
    continue
  }
  if {[regexp {^\s*END\s+SPECIALNETS} $line]} break
  regexp {^\s*-\s+(\S+)} $line -> net
  if {[dict exists $straps $net] && [regexp {(?:ROUTED|FIXED|COVER|NEW)\s+TopMetal1\s+(\d+)\s+(.*)$} $line -> width path]} {
    set points {}
    foreach {match x y extension} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+(\d+))?\s*\)} $path] {
      if {$x eq "*"} {
        set x [expr {[lindex $points end 0] + $x_offset}]
      }
      if {$y eq "*"} {
        set y [expr {[lindex $points end 1] + $y_offset}]
      }
      if {$extension eq ""} {
        set extension 0
      }
      lappend points [list [expr {$x - $x_offset}] [expr {$y - $y_offset}] $extension]
    }
    set half [expr {$width / 2.0}]
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
      if {[lindex $start 0] == [lindex $end 0]} {
        lassign [lsort -integer -index 1 [list $start $end]] low high
        set x [lindex $start 0]
        set box [list [expr {round($x - $half)}] [expr {[lindex $low 1] - [lindex $low 2]}] \
          [expr {round($x + $half)}] [expr {[lindex $high 1] + [lindex $high 2]}]]
      } else {
        lassign [lsort -integer -index 0 [list $start $end]] low high
        set y [lindex $start 1]
        set box [list [expr {[lindex $low 0] - [lindex $low 2]}] [expr {round($y - $half)}] \
          [expr {[lindex $high 0] + [lindex $high 2]}] [expr {round($y + $half)}]]
      }
      dict lappend straps $net $box
    }
  }
  if {[regexp {;\s*$} $line]} {
    set net ""
  }
}
close $file

# supply straps of the abstract against the DEF
proc microns {values} {
  set text {}
  foreach value $values {
    lappend text [string trimright [string trimright [format %.3f [expr {$value / double($::units)}]] 0] .]
  }
  return [join $text " "]
}

set strap_counts {}
dict for {supply shapes} $supply_shapes {
  set wanted [lsort -unique [dict get $straps $supply]]
  if {![llength $wanted]} {
    lappend failures "$def routes no TopMetal1 strap of $supply"
    continue
  }
  set boxes {}
  foreach shape $shapes {
    set box {}
    foreach value $shape {
      lappend box [expr {round($value * $units)}]
    }
    lappend boxes $box
  }
  set boxes [lsort -unique $boxes]
  set differences {}
  set paired {}
  foreach box $boxes {
    if {$box in $wanted} continue
    lassign $box x1 y1 x2 y2
    set partner ""
    foreach strap $wanted {
      if {[lindex $strap 0] == $x1 && [lindex $strap 2] == $x2 && $strap ni $boxes} {
        set partner $strap
        break
      }
    }
    if {$partner eq ""} {
      lappend differences "shape [microns $box] um is no strap of the def"
      continue
    }
    lappend paired $partner
    lappend differences "strap at x = [microns $x1] um ends at y = [microns $y1] and [microns $y2] um, the def's at [microns [lindex $partner 1]] and [microns [lindex $partner 3]] um"
  }
  foreach strap $wanted {
    if {$strap ni $boxes && $strap ni $paired} {
      lappend differences "def strap [microns $strap] um is missing"
    }
  }
  if {[llength $differences]} {
    set shown [join [lrange $differences 0 1] "; "]
    if {[llength $differences] > 2} {
      append shown " and [expr {[llength $differences] - 2}] more"
    }
    lappend failures "lef $supply differs from the def's [llength $wanted] TopMetal1 straps in [llength $differences] ($shown)"
  }
  lappend strap_counts "[llength $wanted] $supply"
}

# timing models
foreach corner $corners {
  set library ${design}_$corner
  if {[catch {read_liberty [readable $views/$library.lib]} message]} {
    fail "cannot read $views/$library.lib: $message"
  }
  set cell [get_lib_cells -quiet $library/$design]
  if {![llength $cell]} {
    fail "$views/$library.lib has no cell $design"
  }
  set names [dict create]
  foreach pin [get_lib_pins $library/$design/*] {
    dict set names [get_name $pin] [get_property $pin direction]
  }
  # bus pins are listed beside their bits
  set lib_pins [dict create]
  dict for {name direction} $names {
    if {[string first {[} $name] < 0 && [llength [dict filter $names key "$name\\\[*"]]} continue
    dict set lib_pins $name $direction
  }
  compare "liberty $corner" $lib_pins
}

# constraints of each mode, one session each
set script [file normalize [info script]]
foreach mode $modes {
  set sdc $views/${design}_$mode.sdc
  readable $sdc
  set ::env(CHECK_SDC) $sdc
  if {[catch {exec sta -no_init -no_splash -exit $script 2>@1} log]} {
    fail "the $mode session stopped: [lindex [split $log \n] end]"
  }
  set warnings {}
  set read 0
  foreach line [split $log \n] {
    if {[regexp {^sdc_(warning|error) (.*)$} $line -> kind text]} {
      lappend warnings $text
    } elseif {[regexp {^sdc_read (\d+) clocks} $line -> clocks]} {
      set read 1
      if {$clocks == 0} {
        lappend failures "sdc $mode defines no clock"
      }
    } elseif {[regexp {^fail check_views (.*)$} $line -> text]} {
      fail "the $mode session: $text"
    }
  }
  if {!$read} {
    fail "the $mode session gave no result"
  }
  if {[llength $warnings]} {
    set shown [join [lrange $warnings 0 1] "; "]
    if {[llength $warnings] > 2} {
      append shown " and [expr {[llength $warnings] - 2}] more"
    }
    lappend failures "sdc $mode gives [llength $warnings] warnings ($shown)"
  }
}

# verdict
set detail "[dict size $ports] ports in lef, liberty [join $corners /] and netlist, antenna areas on every pin that joins a cell, [join $strap_counts { and }] straps ending as in the def, lef [format %.2f $lef_width] by [format %.2f $lef_height] um as the die, sdc [join $modes /] clean"
if {[llength $failures]} {
  puts "fail check_views [join $failures {; }]"
  exit 1
}
puts "pass check_views $detail"

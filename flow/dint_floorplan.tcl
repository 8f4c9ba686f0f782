set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# banks by master, numbered from their hierarchy name
set banks [dict create]
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    if {![regexp {bank\D*?(\d+)} [$inst getName] -> index]} {
      error "no bank number in [$inst getName]"
    }
    dict set banks $index $inst
  } elseif {$master eq $buffer_master} {
    lappend buffers $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort [dict keys $banks]]"
}
if {[llength $buffers] > 2} {
  error "expected two time deinterleaver buffers, found [llength $buffers]"
}
set bank_width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]

# two strips of four banks, pin edges facing the spine
# The pins lie on the macro's bottom edge, so the north strip stays in R0 and
# the south strip is mirrored about the x axis.
set channel [expr {$site_width * floor(($core_right - $core_left - 4 * $bank_width) / 3 / $site_width)}]
set strip_step [expr {$bank_width + $channel}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_left + $column * $strip_step}]
  if {$column == 3} {
    set x [expr {$core_right - $bank_width}]
  }
  place_macro -macro_name [[dict get $banks $column] getName] -location [list $x [expr {$core_top - $bank_height}]] -orientation R0 -exact
  place_macro -macro_name [[dict get $banks [expr {$column + 4}]] getName] -location [list $x $core_bottom] -orientation MX -exact
}
set north_edge [expr {$core_top - $bank_height}]
set south_edge [expr {$core_bottom + $bank_height}]
puts "floorplan channel_um [format %.2f $channel] spine_um [format %.2f [expr {$north_edge - $south_edge}]]"

# time deinterleaver buffers under bank 0, beside the north channel
# Both stay in R0, so each pin edge faces south and never a bank's pin edge.
set buffer_y $north_edge
foreach buffer [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] {
  set buffer_width [expr {[[$buffer getMaster] getWidth] / double($dbu)}]
  set buffer_height [expr {[[$buffer getMaster] getHeight] / double($dbu)}]
  set buffer_x [expr {$site_width * floor(($core_left + $bank_width - $buffer_width) / $site_width)}]
  set buffer_y [expr {$buffer_y - $buffer_band - $buffer_height}]
  place_macro -macro_name [$buffer getName] -location [list $buffer_x $buffer_y] -orientation R0 -exact
}
set buffer_bottom $buffer_y

# signal routing kept off the banks below Metal5
foreach bank [dict values $banks] {
  set box [$bank getBBox]
  foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set obstruction [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $obstruction setExceptPGNetsObstruction
  }
}

# soft blockages in the channels, open at the mouths
proc database_units {value} {
  return [expr {round($value * $::dbu)}]
}
for {set column 0} {$column < 3} {incr column} {
  set left [expr {[[[dict get $banks $column] getBBox] xMax] / double($dbu)}]
  set right [expr {[[[dict get $banks [expr {$column + 1}]] getBBox] xMin] / double($dbu)}]
  set north [odb::dbBlockage_create $block [database_units $left] [database_units [expr {$north_edge + $channel_mouth}]] [database_units $right] [database_units $core_top]]
  $north setSoft
  set south [odb::dbBlockage_create $block [database_units $left] [database_units $core_bottom] [database_units $right] [database_units [expr {$south_edge - $channel_mouth}]]]
  $south setSoft
}

# ports by prefix
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
proc channel_span {west east} {
  set left [expr {[[[dict get $::banks $west] getBBox] xMax] / double($::dbu) + $::macro_halo}]
  set right [expr {[[[dict get $::banks $east] getBBox] xMin] / double($::dbu) - $::macro_halo}]
  return [format "%.2f-%.2f" $left $right]
}

# west and east edges, along the spine
set spine_bottom [expr {$south_edge + $macro_halo}]
set west_top [expr {$buffer_bottom - $macro_halo}]
set east_top [expr {$north_edge - $macro_halo}]
set_io_pin_constraint -pin_names [port_names llr_*] -region left:[format "%.2f-%.2f" $spine_bottom $west_top]
set_io_pin_constraint -pin_names [port_names grp_*] -region right:[format "%.2f-%.2f" $spine_bottom $east_top]

# north channel between banks 0 and 1
set_io_pin_constraint -pin_names [concat [port_names axi_*] clk_mem] -region top:[channel_span 0 1]

# south channel at the die centre, and the channel west of it
set die_centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_column [expr {int(($die_centre - $core_left) / $strip_step)}]
set_io_pin_constraint -pin_names [concat clk_core clk_cfg [port_names rst_*]] \
  -region bottom:[channel_span [expr {4 + $centre_column}] [expr {5 + $centre_column}]]
set_io_pin_constraint -pin_names [concat [port_names cfg_*] [port_names scan_*]] \
  -region bottom:[channel_span [expr {3 + $centre_column}] [expr {4 + $centre_column}]]

# pins on Metal2 to Metal4
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 0 -min_distance 0.96

source flow/common.tcl

# technology and views
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
  read_lef [kit_view $macro lef]
}

# netlist
read_verilog $out/synth/$design_name.v
link_design $design_name
set_dont_use $dont_use_cells
source $kit_platform/setRC.tcl
read_constraints func

# measured area
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core from utilization and aspect, on the site grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $core_aspect / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts "floorplan cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area]"
puts "floorplan core_um [format %.2f $core_width] x [format %.2f $core_height] die_um [format %.2f $die_width] x [format %.2f $die_height]"

# tracks on the cell grid
# The platform's tracks miss the cells' pins. Metal1 to Metal5 take the site
# width across and a ninth of the row height upright, so every pin is on a track.
foreach layer $routing_layers {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros, keep-outs and pins
source [stage_settings floorplan]

# rows clear of the macros' halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# report
report_design_area
save_stage floorplan

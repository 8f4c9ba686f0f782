source flow/common.tcl
load_stage eco
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source flow/reports.tcl
file mkdir $out/final

# fill cells, no decoupling cells
source [stage_settings route]
filler_placement $fill_cells
global_connect
check_placement -verbose

# database, netlist, DEF and picture
# These are written before extraction, which drops the router's patches.
save_stage final
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/final/$design_name.v
layout_image $out/final $out/final/$design_name.def

# GDS
# KLayout merges the kit's cell and SRAM layouts into the routed DEF, with the
# platform's layer map.
set lefs [list $tech_lef $cell_lef]
set gds_files [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $macro_masters {
  lappend lefs [kit_view $macro lef]
  lappend gds_files [kit_view $macro gds]
}
exec klayout -zz -r flow/gds.py \
  -rd tech_file=$kit_platform/sg13g2.lyt -rd map_file=$kit_platform/sg13g2.map \
  -rd def_file=$out/final/$design_name.def -rd design_name=$design_name \
  -rd lefs=[join $lefs] -rd gds_files=[join $gds_files] \
  -rd out_file=$out/final/$design_name.gds >@ stdout 2>@ stderr

source flow/common.tcl
load_stage pdn
read_constraints func
file mkdir $out/place

# unit regions
source flow/$design_name\_regions.tcl

# global placement
# Timing-driven mode reweights nets by slack from the placer's own estimate;
# routability mode is left off because the spine is sparse.
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# tie cells beside their loads
repair_tie_fanout -separation 25 sg13g2_tielo/L_LO
repair_tie_fanout -separation 25 sg13g2_tiehi/L_HI

# port buffers
# buffer_ports leaves out inputs held by case analysis, so the scan controls
# get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $port] -buffer_name ${port}_buffer
}

# scan chains by location
source flow/scan_stitch.tcl

# electrical repair
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement

# setup repair on the legal placement
repair_timing -setup
detailed_placement
global_connect

# reports and checks
source flow/reports.tcl
report_stage place
source flow/checks.tcl
save_stage place

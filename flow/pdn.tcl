source flow/common.tcl
load_stage scan

# supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# TopMetal2 belongs to the chip, so the grid ends on TopMetal1, whose straps
# are the block's supply pins. Rails reach TopMetal1 through stacked vias.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macros
# Metal5 straps over the spine left the rails' stacked vias no room, so they
# run only across the macros. VDD! covers only the 39 um next to the pin edge:
# counted from the macro's lower edge, the first VDD strap at 10 um lands on it
# in R0, and the twentieth at 610 um lands on it in MX.
define_pdn_grid -macro -name macros -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch -offset $metal5_strap_offset -starts_with POWER
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
save_stage pdn

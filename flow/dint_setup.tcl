set design_name dint

# synthesis
set synthesis_period_ps 11764
set synthesis_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# macros
set bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set buffer_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_masters [list $bank_master $buffer_master]

# floorplan
set core_utilization 0.54
set core_aspect 1.5
# margins on the site width across and the row height upright
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 10.0
set buffer_band 40.0
set channel_mouth 120.0
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}

# power grid
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 30.0
set metal5_strap_offset 10.0
set top_strap_width 3.2
set top_strap_pitch 75.6

# scan
set scan_chains 8
set scan_lockup_master sg13g2_dllrq_1

# placement
set place_density 0.60

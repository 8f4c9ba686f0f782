set design_name dint

# synthesis
set synthesis_period_ps 11764
set synthesis_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}

# weak drivers
# Four p-channel devices in series give sg13g2_nor4_1 and sg13g2_nor4_2 a rise
# transition of about 26 ns/pF at the slow corner, four times a nand2_1, and
# the worst routed paths of runs R3 and F1 ran through them. Synthesis builds
# such functions from two-input gates instead. sg13g2_nand4_1 (6 ns/pF, like a
# buf_1) and the other single-strength gates stay, since repair buffers their
# long nets.
lappend synthesis_dont_use sg13g2_nor4_1 sg13g2_nor4_2

# cells that placement, the tree and repair may not use
# sg13g2_buf_1 is left out of repair: the ECO round of run F2 built fanout and
# wire buffers of it that drove 90 to 320 fF over up to 1.3 mm.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}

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
# The write-combining buffer's pins face the band above the prefetch buffer.
# At 40 um that band ended global routing of run G4 with 226 overflows, all
# in it and over the two buffers' edges.
set buffer_band 60.0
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

# longest wire that repair leaves unbuffered
# A repair buffer (sg13g2_buf_2, 6.3 ns/pF) drives 400 um of signal wire, about
# 80 fF with the pins, at about 0.5 ns of slew at the slow corner, inside the
# SRAM inputs' 0.595 ns. Longer nets get repeaters before routing, so that the
# weak single-strength gates never see a spine-length load.
set repair_max_wire_length 400

# slew target of repair
# The kit allows 2.5 ns of transition, so a single-strength gate may drive a
# wire well under 400 um at over 1 ns. The worst path of P10 ran through an
# sg13g2_nand3_1 that drove 330 um of Metal5 (87 fF) at 1.2 ns. Setup repair
# could not touch it, since the kit has no larger nand3 and repair_timing puts
# no buffer on a net with one load. Electrical repair holds every net to this
# slew instead, so such a gate gets a buffer at a length that suits its drive.
# Only the flow's sessions set it, and sign-off keeps the kit's limits.
set repair_max_slew_ns 0.8
set weak_driver_buffer sg13g2_buf_4

# cells at the SRAM pins
# Every SRAM signal input is driven by a buffer placed at its pin, and every
# SRAM output that feeds one register has that register moved to its pin, so
# the SRAM's own slew and load limits hold whatever the rest of the net does.
set macro_pin_buffer sg13g2_buf_4
# A pin edge with another macro within this distance in front of it gets no
# pin cells, as a band under 100 um has no room for both sets of interface
# cells.
set macro_pin_clearance 100.0

# setup target at placement
# With the fitted parasitics the global-route estimate of run G2 missed
# single worst endpoints of the extraction by up to 0.5 ns, and the clock
# tree takes part of the slack again, so placement repairs to 0.3 ns.
set place_setup_margin_ns 0.3

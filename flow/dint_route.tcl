# routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# global routing capacity
# Metal2 carries most pin access, so it gives up the most tracks to the
# detailed router; the upper layers keep nearly all of theirs.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# repair after global routing
# With the fitted layer RC the global-route estimate of run G2 read its worst
# endpoints within 0.2 ns of the extraction on average, but single paths
# still missed by up to 0.5 ns, so setup repair aims 0.2 ns above zero.
set setup_margin_ns 0.2
set hold_margin_ns 0.03

# electrical repair margins, in percent of each pin's limit
# Detailed routes came out longer than global routes on some nets: bank 0's
# A_MEN read 1.34 ns of slew on the routed database of run F1 against the
# SRAM's 0.595 ns, and a nor4_1 drove 77 fF at 2.04 ns ahead of the worst
# setup path. Repair aims below the limits to leave room for that.
set repair_slew_margin 30
set repair_cap_margin 30

# antenna repair
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30

# fill cells, no decoupling cells
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# detailed routing
set route_end_iteration 64

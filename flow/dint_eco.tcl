# read by ECO rounds on the frozen routed database, which make does not run yet

# database a round starts from
set eco_start $out/final/$design_name.odb

# patches applied to a copy of the frozen RTL
set eco_patches [lsort [glob -nocomplain eco/*.patch]]

# cells that a round may add
set eco_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd3_1}

# placement freedom
# Unchanged cells are locked around detailed placement, so only new and
# resized cells move.
set eco_max_displacement {50 10}

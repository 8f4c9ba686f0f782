# make antenna-probe on the final GDS of F17 (sha256 6d5614c8, flow of 2f110ed, RTL of 47c8e91), run of 23 December 2026: no marker

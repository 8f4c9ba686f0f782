# a net that the strict antenna probe marks, then the pins of its marked gates, one net a line
# make antenna-probe on the final GDS of F17 (flow of 2f110ed, RTL of 47c8e91) marks no gate

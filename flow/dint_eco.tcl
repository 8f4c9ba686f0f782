# targets of a round
# Setup aims 0.1 ns above zero: in run F1 the flow's extraction read the
# worst setup path 0.062 ns better than sign-off's (-0.089 against -0.151).
set eco_setup_margin_ns 0.1
set eco_hold_margin_ns 0.01

# end of the loop
# The loop stops once the flow's own extraction meets these, after a round
# that gains nothing, or after the round limit. Each round reroutes its
# nets and takes 30 to 60 minutes.
set eco_setup_target_ns 0.03
set eco_hold_target_ns 0.005
set eco_round_limit 3

# clock nets
# The kit's Liberty limits every output to a fanout of 8, clock nets too; a
# clock driver over it is cloned at the start of each round
# (flow/clock_fanout.tcl).
set clock_fanout_limit 8

# Azores-MV 105 MHz revision, timing ECO round 1
#
# Starts from the base revision's routed database. Its fixes come from the
# paths that the base layout reads at 9.524 ns, derived in the plan's
# section "105 MHz revision": on sign-off's extraction one reset recovery
# end fails, at the far end of the core reset's tree of small drivers, with
# 15 % of its delay in wires, so sizing is the cure, with buffers and clones
# where a driver has many loads. No path has a cell to move onto it.
#
# Keys of a round (flow/eco_round.tcl reads them):
#   eco_period        clk_core period in ns
#   eco_setup_margin  setup slack at the slow corner that the repair aims
#                     for, on sign-off's extraction of the previous layout,
#                     in ns; it leaves room for the rerouted nets
#   eco_hold_margin   hold slack under which an end gets hold repair, in ns
#   eco_moves         kinds of setup moves that the repair may make
#   eco_accept_wns    least setup WNS at the slow corner before detailed
#                     routing for which the round goes on to route; a round
#                     that reaches less does not converge and stops

set eco_period 9.524
set eco_setup_margin 0.10
set eco_hold_margin 0.05
set eco_moves {sizeup swap buffer clone}
set eco_accept_wns 0.0

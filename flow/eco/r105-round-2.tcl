# Azores-MV 105 MHz revision, timing ECO round 2
#
# Not in the build: the base layout of the present RTL meets 9.524 ns after
# round 1, and this round found nothing to change on it. It is the second
# round of release 1.2's layout and runs at commit a3ebd61 (make eco-r105).
#
# Starts from round 1's routed database. Sign-off read round 1 at +0.069 ns
# against the round's estimate of +0.106 ns before detailed routing: the
# rerouted nets of the register bank's read multiplexer (rb_rdata, 5.6 % of
# the path in wires) came out longer than their global routes. The round
# repairs what sign-off's extraction of round 1 leaves under the same aim,
# with the same moves.

set eco_period 9.524
set eco_setup_margin 0.10
set eco_hold_margin 0.05
set eco_moves {sizeup swap buffer clone}
set eco_accept_wns 0.0

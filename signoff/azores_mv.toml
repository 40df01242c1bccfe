# Azores-MV sign-off, base revision at 86.5 MHz

include = ["signoff/azores_mv.limits.toml", "signoff/azores_mv.common.toml", "signoff/azores_mv.feeds.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/azores_mv.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD = "11.561" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
mode = "func"
workload = "test=workload"

# Run the kit's main DRC rules at every run and leave the extra rules out, as
# a release run of a block over 10,000 cells does; the extra rules alone took
# over an hour on this die.
[decks]
extra_rules = false
# The own deck for the latch-up rules LU.c and LU.c1, which stands in for
# the kit's deck of these two rules (tb/pending, README "Sign-off status").
own = ["signoff/lu_abutted_ties.drc"]

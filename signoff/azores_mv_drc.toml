# Azores-MV: the kit's extra DRC rules on one revision's hand-off GDS
#
# The level configurations leave the extra rules out, as a release run of a
# block over 10,000 cells does. This configuration runs them, with the main
# rules, on the layout named by its variables: the base revision by default,
# another with -D def=... -D gds=... . Only the drc check is run with it.
#
# The die is 14.5 mm2. Each deck of the sign-off DRC has a time-out of three
# hours on a die over 1 mm2, and the deck with the 149 front-end and fill
# rules was still running after 2.5 hours on this layout, so the time-outs
# are doubled here (a time-out is a failed check, never a pass).

include = ["signoff/azores_mv.limits.toml", "signoff/azores_mv.common.toml", "signoff/azores_mv.feeds.toml"]
design = "design.json"
name = "azores_mv_drc-$revision"
patience = 2

[vars]
revision = "base"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[files]
synth = "build/flow/synth/azores_mv.v"
def = "$def"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD = "11.561" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[decks]
extra_rules = true
# The own deck for LU.c and LU.c1 stands in for the kit's deck of these two
# rules, which has not ended in over five hours on this die (tb/pending).
own = ["signoff/lu_abutted_ties.drc"]

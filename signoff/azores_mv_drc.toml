# Azores-MV: the kit's extra DRC rules on one revision's hand-off GDS
#
# The level configurations leave the extra rules out, as a release run of a
# block over 10,000 cells does. This configuration runs them, with the main
# rules, on the layout named by its variables: the base revision by default,
# another with -D def=... -D gds=... . Only the drc check is run with it.

include = ["signoff/azores_mv.limits.toml", "signoff/azores_mv.common.toml", "signoff/azores_mv.feeds.toml"]
design = "design.json"
name = "azores_mv_drc-$revision"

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

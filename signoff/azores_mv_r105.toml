# Azores-MV sign-off, 105 MHz revision
#
# Reached from the base revision's routed database by timing ECO rounds.
# The layout is the last round's (build/eco/r105); a single round's layout
# is run with -D eco_dir=build/eco/r105/round-N.

include = ["signoff/azores_mv.limits.toml", "signoff/azores_mv.common.toml", "signoff/azores_mv.feeds.toml"]
design = "design.json"

[vars]
eco_dir = "build/eco/r105"

# The netlist stays the frozen one, the layout is the timing ECO's.
[files]
synth = "build/flow/synth/azores_mv.v"
def = "$eco_dir/6_final.def"
gds = "$eco_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD = "9.524" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The workload runs clk_core at the 105 MHz period.
[power]
mode = "func"
workload = "test=workload +period_ns=9.524"

# Run the kit's main DRC rules and leave the extra rules out, as the base
# revision does for a block over 10,000 cells; signoff/azores_mv_drc.toml
# runs them on this revision's GDS.
[decks]
extra_rules = false
# The own deck for the latch-up rules LU.c and LU.c1, which stands in for
# the kit's deck of these two rules (tb/pending, README "Sign-off status").
own = ["signoff/lu_abutted_ties.drc"]

# The ECO's start is the base revision's routed database, as the first
# round read it, written again in the schema that this command reads. Only
# sizes, buffers and clones may change, never pins or the clock tree.
[frozen]
start = "build/eco/r105/start.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 9.524

# instances added, removed, resized or moved over all ECO rounds
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 4.0

# Azores-MV: own DRC deck for the latch-up rules LU.c and LU.c1 of the
# IHP SG13G2 extra rules (kit documentation, "extra rules", table of
# latch-up rules):
#
#   LU.c   Max. extension of an abutted NWell tie beyond Cont = 6.00 um
#   LU.c1  Max. extension of an abutted substrate tie beyond Cont = 6.00 um
#
# It stands in for the sign-off command's run of these two rules, which on
# this 14.5 mm2 die runs flat on one core and has not ended in over five
# hours, past the command's 3-hour deck time-out (README, "Sign-off status",
# and tb/pending). It is written for this project.
#
# Inputs, as the sign-off command passes them to an own deck:
#   -rd input=GDS -rd report=LYRDB -rd top_cell=NAME
# Optional:
#   -rd lu_flat=1        no tiles anywhere (small layouts and cross-checks)
#   -rd lu_threads=N     threads in tiled mode (default 8)
#
# How an abutted tie is judged, in this deck's terms:
#   - Activ is N+ where nSD covers it or where neither pSD nor nSD_block
#     does; all other Activ is P+. "In the well" is NWell or PWell_block.
#   - An NWell tie is N+ Activ in the well; a substrate tie is P+ Activ
#     outside it. A tie is abutted when one of its edges touches Activ of
#     the other type on the same side of the well edge (P+ in the well for an
#     NWell tie, N+ outside it for a substrate tie).
#   - The Activ of the other type that touches an abutted tie holds the
#     contacts that serve it. From those contacts a front grows through
#     Activ that no GatPoly covers (for LU.c only through such Activ that
#     touches a gate), 0.21 um at a time up to 6 um (29 steps, 6.09 um).
#   - A grown region that reaches a contact of the tie's own type takes no
#     further part (the tie has a contact of its own there).
#   - Every part of an abutted tie that the remaining fronts do not cover,
#     that borders them and that holds no contact of the tie's own type,
#     is a marker.
#
# How the layout is read:
#   - A macro is a cell placed in the top cell that is over 20 um tall (the
#     standard cells are 3.78 um). Each macro cell is judged once, flat, in
#     its own coordinates, and its markers are placed at each of its
#     instances. The rules only size, and compare shapes that touch, so
#     they give the same result in any placement; this holds when nothing
#     outside a macro comes near it, which the rule "macro_clearance"
#     checks: no front-end shape outside the macros within 0.01 um of a
#     macro's outline, and no two macro outlines within 0.01 um.
#   - The rest of the layout (standard cells, fill and the top cell's own
#     shapes) is judged in tiles of 200 um with a 30 um border, on several
#     threads, since its tie strips run the length of the rows and make
#     polygons that the flat mode handles slowly. A front reaches at most
#     8.7 um, so every step that grows, sizes or compares nearby shapes is
#     exact in a tile. The steps that select whole polygons (a tie that is
#     abutted somewhere, a grown region that reaches a contact somewhere)
#     see only the part of a polygon within the tile and its border; a
#     polygon that runs on for more than the border (the tie strips along
#     the rails do) is judged on that part. README, "Sign-off status", lists
#     this as a limit of the deck.

all_flat = ($lu_flat.to_s == "1")
threads_in_tiles = ($lu_threads || 8).to_i

# Progress lines with the time, for the log
def stage(text)
  $stdout.puts("#{Time.now.utc.strftime('%H:%M:%S')} lu_abutted_ties: #{text}")
  $stdout.flush
end

source($input, $top_cell)
report("Azores-MV latch-up rules LU.c and LU.c1 (own deck)", $report)

STEP  = 0.21
STEPS = (6.0 / STEP).round          # 29 steps, 6.09 um
# A front grows at most 6.09 um along each axis (8.7 um across a corner), so
# only the room within REACH of a seed can take part, and only the contacts
# on an abutted tie or on that room can decide anything. Cutting the room
# and the contacts down to these first changes no result.
REACH = 10.0
MACRO_MIN_HEIGHT = 20.0
CLEARANCE = 0.01

# Grow the seeds through room, STEP at a time.
def grow_front(seeds, room, steps, step)
  front = seeds
  steps.times { front = front.sized(step, acute_limit) & room }
  front
end

# One rule: tie is the tie class, other the Activ of the opposite type on
# the same side of the well edge, serving the Activ that holds the serving
# contacts, room where fronts may grow, own_activ the Activ of the tie's own
# type.
def abutted_tie_markers(name, tie, other, serving, room, own_activ, cont)
  butt_edges = tie.separation(other, 0.001).first_edges
  abutted    = tie.interacting(butt_edges)
  seeds      = cont.inside(serving.interacting(abutted))
  room_near  = room & seeds.sized(REACH)
  own_cont   = cont.interacting(abutted | room_near).not_outside(own_activ)
  front      = grow_front(seeds, room_near, STEPS, STEP).not_interacting(own_cont)
  bare       = abutted - front
  border     = bare.separation(front, 0.001).first_edges
  markers    = bare.interacting(border).not_interacting(own_cont)
  stage("#{name}: #{abutted.count} abutted tie polygons, #{seeds.count} serving contacts, #{markers.count} markers")
  markers
end

# LU.c and LU.c1 markers of one source (a macro cell or the rest)
def judge(src, what)
  activ       = src.input(1, 0)
  gatpoly     = src.input(5, 0)
  cont        = src.input(6, 0)
  nsd         = src.input(7, 0)
  nsd_block   = src.input(7, 21)
  psd         = src.input(14, 0)
  nwell       = src.input(31, 0)
  pwell_block = src.input(46, 21)

  n_implant = nsd | (activ - (nsd_block | psd))
  n_activ   = activ & n_implant
  p_activ   = activ - n_activ
  in_well   = nwell | pwell_block
  nwell_tie = n_activ & in_well       # N+ in the well
  p_in_well = p_activ & in_well       # P+ in the well (PMOS diffusion)
  sub_tie   = p_activ - p_in_well     # P+ outside the well
  n_out     = n_activ - nwell_tie     # N+ outside the well (NMOS diffusion)
  channel   = activ & gatpoly
  diffusion = activ - gatpoly         # Activ that no GatPoly covers
  stage("#{what}: layer classes")

  [abutted_tie_markers("#{what} LU.c", nwell_tie, p_in_well, p_activ, diffusion.interacting(channel), n_activ, cont),
   abutted_tie_markers("#{what} LU.c1", sub_tie, n_out, n_activ, diffusion, p_activ, cont)]
end

def front_end(src)
  [[1, 0], [5, 0], [6, 0], [7, 0], [7, 21], [14, 0], [31, 0], [46, 21]].map { |l, d| src.input(l, d) }.inject(:+)
end

# Macros: cells placed in the top cell that are over MACRO_MIN_HEIGHT tall
layout = source.layout
placements = Hash.new { |hash, key| hash[key] = [] }
source.cell_obj.each_inst do |inst|
  next unless inst.cell.dbbox.height > MACRO_MIN_HEIGHT
  raise "lu_abutted_ties: macro #{inst.cell.name} is placed as an array" if inst.is_regular_array?
  placements[inst.cell.name] << inst.dcplx_trans
end
stage("macros: " + placements.map { |name, places| "#{name} x#{places.size}" }.join(", "))

flat
outlines = []
placements.each { |name, places| places.each { |t| outlines << layout.cell(name).dbbox.transformed(t) } }
near_outlines = polygon_layer
outlines.combination(2).each do |a, b|
  next unless a.enlarged(CLEARANCE, CLEARANCE).overlaps?(b) || a.enlarged(CLEARANCE, CLEARANCE).touches?(b)
  near_outlines.insert(a)
  near_outlines.insert(b)
end

lu_c = polygon_layer
lu_c1 = polygon_layer
placements.each do |name, places|
  markers = judge(source.cell(name), name)
  places.each do |t|
    lu_c += markers[0].transformed(t)
    lu_c1 += markers[1].transformed(t)
  end
end

if all_flat
  flat
else
  tiles(200.0)
  tile_borders(30.0)
  threads(threads_in_tiles)
end
rest = placements.empty? ? source : source.select(*placements.keys.map { |name| "-#{name}" })
markers = judge(rest, "rest")

flat
clash = polygon_layer
outlines.each { |box| clash += front_end(rest.clip(box.enlarged(CLEARANCE, CLEARANCE))) }
stage("rest: #{clash.count} front-end shapes near a macro outline")
lu_c += markers[0]
lu_c1 += markers[1]
lu_c.output("LU.c", "LU.c: Max. extension of an abutted NWell tie beyond Cont = 6.00 um (own deck)")
lu_c1.output("LU.c1", "LU.c1: Max. extension of an abutted substrate tie beyond Cont = 6.00 um (own deck)")
(clash + near_outlines).output("macro_clearance", "A front-end shape outside the macros, or another macro, within 0.01 um of a macro's outline: the macros cannot be judged alone (own deck)")
stage("done")

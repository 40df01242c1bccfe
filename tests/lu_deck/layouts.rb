# Test layouts for the own latch-up deck (signoff/lu_abutted_ties.drc).
#
#   klayout -b -r tests/lu_deck/layouts.rb -rd out=DIR
#
# writes DIR/lu_bad.gds and DIR/lu_good.gds, top cell lu_test, on the kit's
# layer numbers (Activ 1/0, GatPoly 5/0, Cont 6/0, pSD 14/0, NWell 31/0).
# Each holds a PMOS in an NWell whose source abuts an NWell tie (N+ Activ
# left of it, no pSD) and an NMOS whose source abuts a substrate tie (P+
# Activ left of it, under pSD). The ties hold no contact of their own, except
# in the third pair of the good layout.
#
# A tie of length L runs from the source's edge (x0 + 1, x0 + 30) L um to the
# left. The rule's 6 um is grown in 29 steps of 0.21 um from the source
# contact's edge, 0.6 um right of the tie, so it covers 5.49 um of the tie.
#
#   lu_bad.gds   ties 6 um long (0.51 um left bare) and 12 um long (6.51 um
#                left bare): two LU.c and two LU.c1 markers
#   lu_good.gds  ties 5 um long (covered), and ties 12 um long with a contact
#                of their own near the far end: no marker

def transistor_pair(cell, layout, x0, tie_length, tie_contact)
  box = lambda do |layer, datatype, x1, y1, x2, y2|
    cell.shapes(layout.layer(layer, datatype)).insert(RBA::DBox.new(x0 + x1, y1, x0 + x2, y2))
  end
  # PMOS in an NWell; its source (x 1 .. 2.5) abuts the NWell tie
  box.call(31, 0, -tie_length - 8, -2, 10, 5)
  box.call(1, 0, 1 - tie_length, 1, 5, 2)
  box.call(14, 0, 1, 0.7, 5.3, 2.3)
  box.call(5, 0, 2.5, 0.4, 2.63, 2.6)
  box.call(6, 0, 1.6, 1.42, 1.76, 1.58)
  box.call(6, 0, 3.6, 1.42, 3.76, 1.58)
  box.call(6, 0, 1.5 - tie_length, 1.42, 1.66 - tie_length, 1.58) if tie_contact
  # NMOS outside the NWell; its source (x 30 .. 31.5) abuts the substrate tie
  box.call(1, 0, 30 - tie_length, 1, 34, 2)
  box.call(14, 0, 30 - tie_length - 0.3, 0.7, 30, 2.3)
  box.call(5, 0, 31.5, 0.4, 31.63, 2.6)
  box.call(6, 0, 30.6, 1.42, 30.76, 1.58)
  box.call(6, 0, 32.6, 1.42, 32.76, 1.58)
  box.call(6, 0, 30 - tie_length + 0.5, 1.42, 30 - tie_length + 0.66, 1.58) if tie_contact
end

out = $out || raise("give -rd out=DIR")
[["lu_bad.gds", [[0, 6, false], [100, 12, false]]],
 ["lu_good.gds", [[0, 5, false], [100, 12, true]]]].each do |name, pairs|
  layout = RBA::Layout.new
  layout.dbu = 0.001
  cell = layout.create_cell("lu_test")
  pairs.each { |x0, length, contact| transistor_pair(cell, layout, x0, length, contact) }
  layout.write(File.join(out, name))
end

# lu_macro.gds: a macro cell (40 um tall) holding the 6 um pair of the bad
# layout, placed three times (as drawn, turned by 90 degrees, mirrored),
# and one Activ box of the top cell that touches the first placement's
# outline: three LU.c, three LU.c1 and one macro_clearance marker.
layout = RBA::Layout.new
layout.dbu = 0.001
top = layout.create_cell("lu_test")
macro = layout.create_cell("lu_macro")
transistor_pair(macro, layout, 0, 6, false)
macro.shapes(layout.layer(31, 0)).insert(RBA::DBox.new(-14, 0, 10, 40))
[RBA::DCplxTrans.new(1, 0, false, 0, 0),
 RBA::DCplxTrans.new(1, 90, false, 200, 0),
 RBA::DCplxTrans.new(1, 0, true, 0, 200)].each do |t|
  top.insert(RBA::DCellInstArray.new(macro.cell_index, t))
end
outline = macro.dbbox
top.shapes(layout.layer(1, 0)).insert(RBA::DBox.new(outline.right, 10, outline.right + 2, 11))
layout.write(File.join(out, "lu_macro.gds"))

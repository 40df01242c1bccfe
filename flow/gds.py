# Azores-MV GDS merge

import os
import sys

import pya


def read_options():
    """Take the technology's LEF/DEF reader options, with every path given."""
    technology = pya.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(os.path.dirname(lyt_file), os.path.basename(lefdef.map_file))
    lefdef.lef_files = lef_files.split()
    lefdef.read_lef_with_def = False

    # take every cell's layout from its GDS, none from its LEF
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = cell_gds.split()
    return technology, options


def main():
    technology, options = read_options()
    layout = pya.Layout()
    print(f"gds: reading {def_file}")
    layout.read(def_file, options)
    top = layout.top_cell()

    # every cell placed in the design must have a drawn layout
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        print(f"gds: {len(empty)} cells without a layout, such as {', '.join(sorted(empty)[:5])}")
        sys.exit(1)

    # count the top cell's own shapes and the vias by layer
    shapes = 0
    for layer in layout.layer_indexes():
        shapes += top.shapes(layer).size()
    vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
    cells = top.child_instances() - vias
    print(f"gds: top cell {top.name}, {cells} cell instances, {vias} vias, {shapes} shapes of its own")

    # Every top-level pin shape must lie on drawn metal of the same layer, so
    # that the decks find the port under its label.
    pins = 0
    bare = 0
    for layer_index in list(layout.layer_indexes()):
        info = layout.get_info(layer_index)
        if info.datatype != 2:
            continue
        drawn = layout.layer(info.layer, 0)
        for shape in list(top.shapes(layer_index).each()):
            pins += 1
            metal = pya.Region(top.begin_shapes_rec_touching(drawn, shape.bbox()))
            if (pya.Region(shape.polygon) - metal).is_empty():
                continue
            top.shapes(drawn).insert(shape.polygon)
            bare += 1
    print(f"gds: {pins} pin shapes, {bare} copied onto drawn metal")

    layout.write(gds_file, technology.save_layout_options)
    print(f"gds: wrote {gds_file}, {os.path.getsize(gds_file) / 1e6:.1f} MB")


main()

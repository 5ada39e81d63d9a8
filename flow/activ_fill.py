import sys

import klayout.db as db

ACTIV_FILLER = (1, 22)
PR_BOUNDARY = (189, 0)
LIBRARY_PREFIX = "sg13g2_"
GRID = 0.005

# FILL SHAPES
FILL_SPACE = 1.0  # AFil.b in the kit's rule values, the extra deck checks 0.42
FILL_BOXES = [(4.8, 4.8), (4.8, 2.4), (2.4, 4.8), (2.4, 2.4), (4.8, 1.2), (1.2, 4.8), (1.2, 1.2)]

# KEEP-OUTS
OUTLINE_MARGIN = 1.5  # the neighbour's shapes across the edge are not known
MACRO_HALO = (10.0, 5.0)  # the SRAM placement halo
LAYER_SPACE = {
    (1, 0): 0.42,  # AFil.c1
    (5, 0): 1.1,  # AFil.c
    (6, 0): 1.1,  # AFil.c
    (31, 0): 1.0,  # AFil.d
    (32, 0): 1.0,  # AFil.d
    (26, 0): 1.0,  # AFil.e
    (46, 21): 1.5,  # AFil.i
    (1, 23): 0.0,  # Activ:nofill
}
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0)]


def fail(message):
    sys.exit(f"activ-fill: FAIL, {message}")


def layer_index(layout, layer):
    index = layout.find_layer(*layer)
    return None if index is None or index < 0 else index


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: activ_fill.py GDS")
    gds_path = sys.argv[1]

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"cannot read {gds_path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_path} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    # OUTLINE
    boundary = layer_index(layout, PR_BOUNDARY)
    outline = db.Region(top.shapes(boundary)) if boundary is not None else db.Region()
    if outline.is_empty():
        fail(f"{top.name} has no outline on {PR_BOUNDARY[0]}/{PR_BOUNDARY[1]}, run gds_boundary.py first")
    filler = layer_index(layout, ACTIV_FILLER)
    if filler is not None and not db.Region(top.begin_shapes_rec(filler)).is_empty():
        fail(f"{gds_path} already holds Activ:filler")
    outline_area = outline.area() * dbu * dbu

    # CELLS AND MACROS
    device_indexes = [index for index in (layer_index(layout, layer) for layer in DEVICE_LAYERS) if index is not None]
    device_cells = set()
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if any(not cell.bbox(index).empty() for index in device_indexes):
            device_cells.add(cell_index)
    blocked = db.Region()
    macros = set()
    cells = 0
    for instance in top.each_inst():
        if instance.cell_index not in device_cells:
            continue
        box = instance.bbox()
        if not instance.cell.name.startswith(LIBRARY_PREFIX):
            macros.add(instance.cell.name)
            box = box.enlarged(round(MACRO_HALO[0] / dbu), round(MACRO_HALO[1] / dbu))
        blocked.insert(box)
        cells += 1
    if cells == 0:
        fail(f"{top.name} places no cell with device layers")

    free = outline.sized(-round(OUTLINE_MARGIN / dbu)) - blocked

    # SPACING TO DRAWN LAYERS
    # Macro interiors are skipped, because their halo is wider than every spacing below.
    for layer, space in LAYER_SPACE.items():
        index = layer_index(layout, layer)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        for name in macros:
            shapes.unselect_cells(name)
        region = db.Region(shapes)
        if space > 0:
            region = region.sized(round(space / dbu), round(space / dbu), 5)
        free -= region

    # Offsets are snapped down to the 5 nm grid after the fill, so the region gives up 10 nm first.
    free = free.sized(-round(2 * GRID / dbu))
    free_area = free.area() * dbu * dbu

    # FILL
    target = layout.layer(*ACTIV_FILLER)
    scratch = layout.create_cell("ACTIV_FILL_SCRATCH")
    grid = round(GRID / dbu)
    space = round(FILL_SPACE / dbu)
    boxes = []
    remaining = free
    for width, height in FILL_BOXES:
        box = db.Box(0, 0, round(width / dbu), round(height / dbu))
        pattern = layout.create_cell(f"ACTIV_FILL_{width}x{height}")
        pattern.shapes(target).insert(box)
        parts = db.Region()
        untouched = db.Region()
        scratch.fill_region(remaining, pattern.cell_index(), box, db.Vector(box.width() + space, 0),
                            db.Vector(0, box.height() + space), None, parts, db.Vector(space, space), untouched)
        for instance in scratch.each_inst():
            for trans in instance.cell_inst.each_trans():
                offset = trans.disp
                x = offset.x // grid * grid
                y = offset.y // grid * grid
                boxes.append(box.moved(x, y))
        scratch.clear_insts()
        pattern.delete()
        remaining = parts + untouched
    scratch.delete()

    fill = db.Region()
    for box in boxes:
        fill.insert(box)
    if fill.is_empty():
        fail("no room for Activ:filler in the free area")
    if not (fill - free.sized(round(2 * GRID / dbu))).is_empty():
        fail("a filler box leaves the free area")
    if not fill.space_check(round(0.42 / dbu)).is_empty():
        fail("filler boxes closer than AFil.b")
    added = fill.area() * dbu * dbu

    for box in boxes:
        top.shapes(target).insert(box)
    layout.write(gds_path)

    print(f"activ-fill: {top.name} free area {free_area:.0f} um2 in an outline of {outline_area:.0f} um2")
    print(f"activ-fill: {len(boxes)} Activ:filler boxes, {added:.0f} um2 on {ACTIV_FILLER[0]}/{ACTIV_FILLER[1]}, "
          f"{100 * added / outline_area:.2f} % of the outline")


if __name__ == "__main__":
    main()

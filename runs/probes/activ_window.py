"""PROBE: Activ in one 800 um density window of the B0 GDS.

Read-only measurement for runs/b0_stepping.rst (Density). For the window whose
lower-left corner is given (the deck's marker), it prints the window's share
inside the outline of the L, the Activ and Activ:filler area in it against the
25 % of AFil.g2, and the filler and decap cells that touch it, and how many fill_4 sites
have room for a decap_4 under the Metal1 wires and fill. With a scratch GDS path
as third argument it also strips the filler into that copy and runs the steps
of flow/activ_fill.py on it with one added line, which prints the free area
that the filler may use inside the window. Nothing in the build is written.

  $PYTHON_EXE runs/probes/activ_window.py GDS 800,625.06 [SCRATCH_GDS]
"""
import os
import sys

import klayout.db as db

WINDOW = 800.0
AFIL_G2 = 0.25


def window_figures(gds_path, x0, y0):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cells()[0]
    dbu = layout.dbu
    window = db.Box(round(x0 / dbu), round(y0 / dbu), round((x0 + WINDOW) / dbu), round((y0 + WINDOW) / dbu))

    def merged(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None or index < 0:
            return db.Region()
        region = db.Region(top.begin_shapes_rec_touching(index, window))
        region.merge()
        return region & db.Region(window)

    def area(region):
        return region.area() * dbu * dbu

    outline = merged(189, 0)
    if outline.is_empty():
        sys.exit("activ-window: FAIL, no prBoundary in the window")
    activ, filler = area(merged(1, 0)), area(merged(1, 22))
    whole, inside = WINDOW * WINDOW, area(outline)
    print(f"activ-window: window ({x0}, {y0}), {inside:.0f} um2 of {whole:.0f} in the L ({100 * inside / whole:.1f} %)")
    print(f"activ-window: Activ {activ:.0f} um2, Activ:filler {filler:.0f} um2, together "
          f"{100 * (activ + filler) / whole:.2f} % of the window against {100 * AFIL_G2:.0f} %, "
          f"short by {max(0.0, AFIL_G2 * whole - activ - filler):.0f} um2")
    counts = {}
    for instance in top.each_overlapping_inst(window):
        name = instance.cell.name
        if "_fill_" in name or "_decap_" in name:
            counts[name] = counts.get(name, 0) + 1
    print("activ-window: filler and decap cells touching the window: "
          + ", ".join(f"{counts[name]} {name}" for name in sorted(counts)))

    # A fill_4 site could take a decap_4 (same size, Metal1 inside) only where no Metal1 of the top cell
    # (rails, any wire) nor Metal1 fill comes within 0.18 um of the cell's inside, its rails left out.
    metal1 = layout.find_layer(8, 0)
    fill4 = layout.cell("sg13g2_fill_4")
    if metal1 is None or metal1 < 0 or fill4 is None:
        sys.exit("activ-window: FAIL, no Metal1 or no sg13g2_fill_4 in the GDS")
    blocking = db.Region(top.shapes(metal1))
    metal1_fill = layout.find_layer(8, 22)
    if metal1_fill is not None and metal1_fill >= 0:
        blocking += db.Region(top.begin_shapes_rec(metal1_fill))
    blocking.merge()
    rails = fill4.bbox_per_layer(metal1)
    inside = clear = 0
    for instance in top.each_inst():
        if instance.cell_index != fill4.cell_index():
            continue
        box = rails.transformed(instance.trans)
        if not (window.contains(box.p1) and window.contains(box.p2)):
            continue
        inside += 1
        interior = db.Box(box.left - round(0.18 / dbu), box.bottom + round(0.44 / dbu),
                          box.right + round(0.18 / dbu), box.top - round(0.44 / dbu))
        if (db.Region(interior) & blocking).is_empty():
            clear += 1
    print(f"activ-window: {inside} sg13g2_fill_4 wholly in the window, {clear} clear of Metal1 wires and fill")


def free_area(gds_path, scratch_path, x0, y0):
    layout = db.Layout()
    layout.read(gds_path)
    index = layout.find_layer(1, 22)
    if index is not None and index >= 0:
        for cell in layout.each_cell():
            cell.shapes(index).clear()
    layout.write(scratch_path)
    source_path = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "activ_fill.py")
    source = open(source_path).read()
    anchor = "    free_area = free.area() * dbu * dbu\n"
    if source.count(anchor) != 1:
        sys.exit("activ-window: FAIL, flow/activ_fill.py no longer has its free-area line")
    probe = (f"    window = db.Region(db.Box(round({x0} / dbu), round({y0} / dbu), "
             f"round({x0 + WINDOW} / dbu), round({y0 + WINDOW} / dbu)))\n"
             "    print(f\"activ-window: free area for the filler in the window {(free & window).area() * dbu * dbu:.0f} um2\")\n")
    sys.argv = ["activ_fill.py", scratch_path]
    exec(compile(source.replace(anchor, anchor + probe), source_path, "exec"), {"__name__": "__main__"})


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    x0, y0 = (float(value) for value in sys.argv[2].split(","))
    window_figures(sys.argv[1], x0, y0)
    if len(sys.argv) == 4:
        free_area(sys.argv[1], sys.argv[3], x0, y0)


if __name__ == "__main__":
    main()

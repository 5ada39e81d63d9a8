"""Adds the outline of the L as the kit's prBoundary (189/0) to the top cell of the block's GDS."""
import re
import sys

import klayout.db as db

PR_BOUNDARY = (189, 0)


def die_area(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not area:
        sys.exit(f"gds-boundary: FAIL, no DIEAREA in {def_path}")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_boundary.py DEF GDS")
    def_path, gds_path = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds-boundary: FAIL, {gds_path} has {len(tops)} top cells")
    top = tops[0]
    layer = layout.layer(*PR_BOUNDARY)
    top.shapes(layer).clear()
    polygon = db.DPolygon([db.DPoint(x, y) for x, y in die_area(def_path)])
    top.shapes(layer).insert(polygon)
    layout.write(gds_path)
    print(f"gds-boundary: {top.name} outline of {polygon.area():.0f} um2 on {PR_BOUNDARY[0]}/{PR_BOUNDARY[1]}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# check_metal_area.py : merged metal area at a DRC marker, whole hierarchy
# =============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merged area of every polygon of one layer that touches a box.")
    parser.add_argument("gds")
    parser.add_argument("--layer", required=True, help="layer/datatype, e.g. 30/0 for Metal3")
    parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--min-area", required=True, type=float, help="um2")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer, datatype = (int(v) for v in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        print(f"check_metal_area: no layer {args.layer} in {args.gds}")
        return 2

    dbu = layout.dbu
    probe = db.Box(*(int(round(v / dbu)) for v in args.box))
    reach = probe.enlarged(int(round(20.0 / dbu)), int(round(20.0 / dbu)))
    merged = db.Region(top.begin_shapes_rec_overlapping(index, reach)).merged()
    found = [p for p in merged.each() if p.bbox().overlaps(probe)]
    if not found:
        print(f"check_metal_area: no {args.layer} polygon touches the box")
        return 2

    small = 0
    for polygon in found:
        area = polygon.area() * dbu * dbu
        state = "ok" if area >= args.min_area else "MISS"
        small += state == "MISS"
        print(f"{state:4s}  {args.layer} polygon {polygon.bbox().to_dtype(dbu)}  {area:.4f} um2 "
              f"(at least {args.min_area})")
    print(f"check_metal_area: {len(found)} polygons, {small} under the area")
    return 1 if small else 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy of a GDS with a poly box and a met1 box added in the top cell.")
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("faults")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"plant_mask_faults: {len(tops)} top cells, one expected")
        return 1
    top = tops[0]

    # PLANTED SHAPES
    # Both boxes sit at the middle of the die. Only the poly one is a fault
    # for a metal-only change; the met1 one must pass as a metal edit.
    box = top.dbbox()
    centre = box.center()
    poly = db.DBox(centre.x, centre.y, centre.x + 0.5, centre.y + 0.15)
    metal = db.DBox(centre.x + 2.0, centre.y, centre.x + 3.0, centre.y + 0.14)
    top.shapes(layout.layer(66, 20)).insert(poly)
    top.shapes(layout.layer(68, 20)).insert(metal)
    layout.write(args.gds_out)

    with open(args.faults, "w") as faults:
        faults.write("layer 66/20 poly\n")
    print(f"plant_mask_faults: poly box {poly} and met1 box {metal} added to {top.name} in {args.gds_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

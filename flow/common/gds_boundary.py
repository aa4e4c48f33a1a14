#!/usr/bin/env python3
"""Boundary of an L-shaped level drawn as the L in its streamed GDS.

The stream draws the die area, the L's bounding box, on prBoundary (189/4) in the top cell. That box
is replaced by the L without its northeast notch, which starts at x = NOTCH_X and y = LOWER_LEG (um).
"""

import argparse

import klayout.db as db

BOUNDARY = (189, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("notch_x", type=float)
    parser.add_argument("lower_leg", type=float)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    shapes = top.shapes(layout.layer(*BOUNDARY))
    boxes = [shape.dbbox() for shape in shapes.each()]
    if len(boxes) != 1:
        raise SystemExit(f"gds_boundary: {len(boxes)} prBoundary shapes in {top.name}, expected the die's box")
    die = boxes[0]
    if not die.left < args.notch_x < die.right or not die.bottom < args.lower_leg < die.top:
        raise SystemExit(f"gds_boundary: notch ({args.notch_x}, {args.lower_leg}) lies outside the die {die}")

    corners = [(die.left, die.bottom), (die.right, die.bottom), (die.right, args.lower_leg),
               (args.notch_x, args.lower_leg), (args.notch_x, die.top), (die.left, die.top)]
    outline = db.DPolygon([db.DPoint(x, y) for x, y in corners])
    shapes.clear()
    shapes.insert(outline)
    layout.write(args.gds)
    print(f"{args.gds}: prBoundary of {top.name} drawn as the L {outline}, {outline.area():.0f} um2")


if __name__ == "__main__":
    main()

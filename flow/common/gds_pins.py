#!/usr/bin/env python3
"""Pin shapes of the streamed GDS drawn as metal too, where the stream left them on the pin purpose only.

The kit's decks read metal from the drawing purpose (datatype 0), pins from datatype 2 and their
labels from datatype 25. A pin shape that no drawn metal covers is copied to the drawing purpose in
the top cell, and the GDS is written again only when something was copied. A top cell without a
single pin shape or label fails.
"""

import sys

import klayout.db as db

# layer numbers of Metal1 to Metal5, TopMetal1 and TopMetal2
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, LABEL = 0, 2, 25


def main():
    path = sys.argv[1]
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    pins = labels = copied = 0
    for name, number in METALS.items():
        pin_shapes = db.Region(top.shapes(layout.layer(number, PIN)))
        drawn = db.Region(top.begin_shapes_rec(layout.layer(number, DRAWING)))
        pins += pin_shapes.count()
        labels += top.shapes(layout.layer(number, LABEL)).size()
        bare = pin_shapes - drawn
        if not bare.is_empty():
            top.shapes(layout.layer(number, DRAWING)).insert(bare)
            copied += bare.count()
            print(f"{name}: {bare.count()} pin areas drawn as metal")
    print(f"{path}: {pins} pin shapes, {labels} labels, {copied} pin areas copied to the drawing purpose")
    if pins == 0 or labels == 0:
        raise SystemExit("gds_pins: the top cell has no pin shapes or no labels")
    if copied:
        layout.write(path)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Nothing of the top in the notch of its L or within the specification's clearance of it, read from its GDS."""

import argparse
import os
import re
import shutil
import sys
import tempfile
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_GDS = ROOT / "build/flow/results/ihp-sg13g2/csc_top/base/6_final.gds"

# outline grid and the clearance of the specification, section Outline
SITE_UM = 0.48
ROW_UM = 3.78
CLEARANCE_UM = 2.88
BOUNDARY_LAYER = 189
BOUNDARY = (189, 4)


def sizes():
    values = {}
    for line in (ROOT / "flow/sizes.mk").read_text().splitlines():
        match = re.match(r"\s*export\s+(CSC_\w+)\s*=\s*([0-9.]+)\s*$", line)
        if match:
            values[match[1]] = float(match[2])
    return values


def outline():
    """Die width and height and the notch's southwest corner, from the outline's sizes."""
    size = sizes()
    width = size["CSC_WEST_COLUMN"] + size["CSC_LANE_WIDTH"] + size["CSC_EAST_COLUMN"]
    lower_leg = (size["CSC_SOUTH_MARGIN"] + 4 * size["CSC_LANE_HEIGHT"] + 3 * size["CSC_CHANNEL"]
                 + size["CSC_NORTH_MARGIN"])
    rows = lower_leg / 0.65 / ROW_UM
    height = ROW_UM * (int(rows) + (int(rows) < rows))
    notch_x = SITE_UM * int(0.6 * width / SITE_UM + 0.5)
    return round(width, 3), round(height, 3), round(notch_x, 3), round(lower_leg, 3)


def layer_names():
    table = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", table.read_text()):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise SystemExit(f"check_notch: no layers read from {table}")
    return names


def intrusions(layout, top, notch_x, lower_leg):
    """Worst shape of each layer inside the notch grown by the clearance: depth past the clearance line,
    depth into the notch itself (negative short of it), its box, the number of pieces and all of them."""
    dbu = layout.dbu
    edge_x, edge_y = notch_x - CLEARANCE_UM, lower_leg - CLEARANCE_UM
    reach = top.dbbox()
    search = db.DBox(edge_x, edge_y, max(reach.right, notch_x) + 10.0, max(reach.top, lower_leg) + 10.0)
    area = db.Region(search.to_itype(dbu))
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == BOUNDARY_LAYER:
            continue
        region = db.Region()
        texts = []
        shapes = top.begin_shapes_rec_touching(index, search.to_itype(dbu))
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                texts.append(shape.text.transformed(shapes.trans()).bbox())
            elif shape.is_polygon() or shape.is_box() or shape.is_path():
                region.insert(shape.polygon.transformed(shapes.trans()))
            shapes.next()
        region = (region & area).merged()
        boxes = [polygon.bbox() for polygon in region.decompose_trapezoids_to_region().each()]
        boxes += [box for box in texts if box.left > round(edge_x / dbu) and box.bottom > round(edge_y / dbu)]
        if not boxes:
            continue
        worst = None
        for box in boxes:
            past = min(box.right * dbu - edge_x, box.top * dbu - edge_y)
            if worst is None or past > worst[0]:
                worst = (past, box)
        past, box = worst
        into = min(box.right * dbu - notch_x, box.top * dbu - lower_leg)
        found[(info.layer, info.datatype)] = (past, into, box.to_dtype(dbu), len(boxes), db.Region(boxes))
    return found


def boundary_faults(layout, top, width, height, notch_x, lower_leg):
    dbu = layout.dbu
    corners = [(0, 0), (width, 0), (width, lower_leg), (notch_x, lower_leg), (notch_x, height), (0, height)]
    expected = db.Region(db.DPolygon([db.DPoint(x, y) for x, y in corners]).to_itype(dbu))
    drawn = db.Region(top.shapes(layout.layer(*BOUNDARY)))
    difference = drawn ^ expected
    if difference.is_empty():
        return []
    return [f"prBoundary {BOUNDARY[0]}/{BOUNDARY[1]} of {top.name} is {drawn.merged().to_s()}, not the L "
            f"{expected.to_s()} (differs over {difference.area() * dbu * dbu:.1f} um2)"]


def check(gds, names, quiet=False):
    """Prints the findings; returns the layers with a shape in the clearance and the boundary faults."""
    width, height, notch_x, lower_leg = outline()
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"check_notch: {gds} has {len(tops)} top cells")
    top = tops[0]
    box = top.dbbox()
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001 or box.left != 0 or box.bottom != 0:
        raise SystemExit(f"check_notch: {top.name} spans {box}, the outline's sizes give 0 0 {width} {height}")

    found = intrusions(layout, top, notch_x, lower_leg)
    faults = boundary_faults(layout, top, width, height, notch_x, lower_leg)
    print(f"{gds} ({top.name}): notch from x = {notch_x:.2f}, y = {lower_leg:.2f} um, clearance {CLEARANCE_UM} um, "
          f"{len(layout.layer_indexes())} layers read")
    ranked = sorted(found.items(), key=lambda item: -item[1][0])
    if not quiet:
        for (layer, datatype), (past, into, where, count, _) in ranked:
            name = names.get((layer, datatype), "unnamed")
            print(f"  {name} {layer}/{datatype}: {count} pieces, deepest {where} um, {past:.3f} um past the "
                  f"clearance line, {into:.3f} um into the notch")
    for fault in faults:
        print(f"  {fault}")
    if ranked:
        (layer, datatype), (past, into, where, count, _) = ranked[0]
        print(f"check_notch: FAIL, {len(found)} layers within {CLEARANCE_UM} um of the notch; worst "
              f"{names.get((layer, datatype), 'unnamed')} {layer}/{datatype} at {where} um, {past:.3f} um past the "
              f"clearance line ({into:.3f} um into the notch)")
    elif faults:
        print("check_notch: FAIL, the boundary is not the L")
    else:
        print(f"check_notch: PASS, no shape within {CLEARANCE_UM} um of the notch, boundary drawn as the L")
    return found, faults


def self_test(gds, names):
    """Copies of the GDS, each damaged once, must fail with the damage found where it was drawn, and a shape
    that ends on the clearance line must not be found."""
    width, height, notch_x, lower_leg = outline()
    edge_x = notch_x - CLEARANCE_UM
    cases = [
        # name, layer, box (um), in a cell of its own, to be found
        ("metal2_in_clearance", (10, 0), (notch_x - 1.00, lower_leg + 500.0, notch_x - 0.80, lower_leg + 500.2),
         False, True),
        ("nwell_in_notch_below_top", (31, 0), (notch_x + 100.0, lower_leg + 100.0, notch_x + 102.0,
                                               lower_leg + 101.0), True, True),
        ("activ_under_notch", (1, 0), (notch_x + 300.0, lower_leg - 1.0, notch_x + 300.5, lower_leg - 0.5),
         False, True),
        ("metal2_on_clearance_line", (10, 0), (edge_x - 0.20, lower_leg + 700.0, edge_x, lower_leg + 700.2),
         False, False),
        ("boundary_full_box", None, None, False, True),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, layer, box, in_cell, must_find in cases:
            copy = Path(folder) / f"{name}.gds"
            shutil.copyfile(gds, copy)
            layout = db.Layout()
            layout.read(str(copy))
            top = layout.top_cell()
            if layer is None:
                shapes = top.shapes(layout.layer(*BOUNDARY))
                shapes.clear()
                shapes.insert(db.DBox(0, 0, width, height))
            elif in_cell:
                cell = layout.create_cell(f"NOTCH_TEST_{name}")
                cell.shapes(layout.layer(*layer)).insert(db.DBox(0, 0, box[2] - box[0], box[3] - box[1]))
                top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(box[0], box[1]))))
            else:
                top.shapes(layout.layer(*layer)).insert(db.DBox(*box))
            layout.write(str(copy))
            found, faults = check(copy, names, quiet=True)
            if layer is None:
                seen = bool(faults)
            else:
                damage = db.Region(db.DBox(*box).to_itype(layout.dbu))
                pieces = found[layer][4] if layer in found else db.Region()
                seen = (damage - pieces).is_empty() if must_find else not (damage & pieces).is_empty()
            good = seen == must_find
            verdict = ("found, as it must" if must_find else "found, though it ends on the line") if seen \
                else ("NOT FOUND" if must_find else "not found, as it must")
            print(f"self-test {name}: {verdict}")
            failures += not good
    print("self-test " + ("FAIL" if failures else "PASS: every damage found, nothing on the clearance line"))
    return 1 if failures else 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?", default=str(DEFAULT_GDS))
    parser.add_argument("--self-test", action="store_true", help="damage copies of the GDS and expect failures")
    arguments = parser.parse_args(argv)
    gds = Path(arguments.gds)
    if not gds.is_file():
        print(f"check_notch: no GDS at {gds}")
        return 1
    names = layer_names()
    if arguments.self_test:
        return self_test(gds, names)
    found, faults = check(gds, names)
    return 1 if found or faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

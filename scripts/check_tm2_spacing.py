# TopMetal2 spacing beside wide lines (the kit's TM2.bR), measured on a GDS
import argparse
import os
import re
import sys
import tempfile
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_GDS = ROOT / "build/flow/results/ihp-sg13g2/csc_top/base/6_final.gds"

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def kit_layers():
    """TopMetal2 and IND drawing layers from the kit's layer table."""
    table = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    text = table.read_text()
    layers = {}
    for name in ("TopMetal2.drawing", "IND.drawing"):
        found = re.search(rf"<name>{re.escape(name)}</name>\s*<source>(\d+)/(\d+)", text)
        if not found:
            raise SystemExit(f"check_tm2_spacing: {name} is not in {table}")
        layers[name.split(".")[0]] = (int(found.group(1)), int(found.group(2)))
    return layers


def violations(gds, layers, top_name=None):
    """Each TopMetal2 edge pair closer than SPACE_UM over more than RUN_UM, where one side is wider than WIDE_UM."""
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    for index, (layer, datatype) in enumerate(layers.values()):
        options.layer_map.map(db.LayerInfo(layer, datatype), index)
    layout = db.Layout()
    layout.read(str(gds), options)

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise SystemExit(f"check_tm2_spacing: no cell {top_name} in {gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"check_tm2_spacing: {gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]

    def region(name):
        index = layout.find_layer(*layers[name])
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    dbu = layout.dbu
    metal = region("TopMetal2")
    metal.merge()
    if metal.is_empty():
        raise SystemExit(f"check_tm2_spacing: {gds} ({top.name}) holds no TopMetal2 shape on {layers['TopMetal2']}")

    # Wide parts are what survives an opening by half the width, as in the kit's deck. Inductors are left out there too.
    half = round(WIDE_UM / 2 / dbu)
    wide = (metal - region("IND")).sized(-half).sized(half)

    # A wide line's own edges lie on both layers and would shield every neighbour, so shielding is off. No third
    # line fits into a gap under 5 um (2 um width and twice 2 um space), so nothing real is lost.
    pairs = metal.separation_check(wide, round(SPACE_UM / dbu), False, db.Region.Euclidian, None,
                                   round(RUN_UM / dbu) + 1, None, False)
    found = {}
    for pair in pairs.each():
        first, second = sorted([pair.first, pair.second], key=lambda edge: (edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y))
        key = (first.bbox() + second.bbox()).to_s()
        if key in found:
            continue
        run = min(first.length(), second.length()) * dbu
        found[key] = (first, second, pair.distance() * dbu, run)
    return top.name, metal.count(), wide.count(), dbu, list(found.values())


def um(point, dbu):
    return f"({point.x * dbu:.3f}, {point.y * dbu:.3f})"


def check(gds, layers, top_name=None, quiet=False):
    """Prints the violations and returns their count."""
    cell, shapes, wide_shapes, dbu, found = violations(gds, layers, top_name)
    for first, second, distance, run in found:
        if not quiet:
            print(f"TM2.bR {um(first.p1, dbu)}-{um(first.p2, dbu)} to {um(second.p1, dbu)}-{um(second.p2, dbu)}: "
                  f"space {distance:.3f} um over {run:.3f} um")
    print(f"{gds} ({cell}): {shapes} TopMetal2 polygons, {wide_shapes} wider than {WIDE_UM:g} um, "
          f"{len(found)} TM2.bR violations (space under {SPACE_UM:g} um over more than {RUN_UM:g} um)")
    return len(found)


def run_self_test(layers):
    """Two 10 um wide, 100 um long bars 3 um apart must fail and 6 um apart pass, with narrower and shorter cases."""
    cases = [
        ("wide_3um_apart", 10.0, 10.0, 100.0, 3.0, True),
        ("wide_6um_apart", 10.0, 10.0, 100.0, 6.0, False),
        ("wide_beside_narrow_3um_apart", 10.0, 2.0, 100.0, 3.0, True),
        ("wide_3um_apart_40um_run", 10.0, 10.0, 40.0, 3.0, False),
        ("narrow_3um_apart", 4.0, 4.0, 100.0, 3.0, False),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, width, other_width, length, space, must_fail in cases:
            layout = db.Layout()
            layout.dbu = 0.001
            cell = layout.create_cell("TM2_TEST")
            index = layout.layer(*layers["TopMetal2"])
            cell.shapes(index).insert(db.DBox(0.0, 0.0, width, length))
            cell.shapes(index).insert(db.DBox(width + space, 0.0, width + space + other_width, length))
            path = Path(folder) / f"{name}.gds"
            layout.write(str(path))
            count = check(path, layers)
            if (count > 0) != must_fail:
                print(f"self-test {name}: expected {'a violation' if must_fail else 'none'}, found {count}")
                failures += 1
    print("self-test " + ("FAIL" if failures else "PASS: the pairs 3 um apart beside a wide bar fail, the others pass"))
    return 1 if failures else 0


def main(argv):
    parser = argparse.ArgumentParser(description="TopMetal2 spacing next to lines wider than 5 um (TM2.bR)")
    parser.add_argument("gds", nargs="?", default=str(DEFAULT_GDS))
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--self-test", action="store_true", help="check made-up pairs of bars instead")
    arguments = parser.parse_args(argv)
    layers = kit_layers()
    if arguments.self_test:
        return run_self_test(layers)
    gds = Path(arguments.gds)
    if not gds.is_file():
        print(f"check_tm2_spacing: no GDS at {gds}")
        return 1
    return 1 if check(gds, layers, arguments.top) else 0


if __name__ == "__main__":
    # Under klayout -b -r the arguments come as -rd gds=..., top=..., self_test=1.
    if "pya" in globals():
        given = globals()
        argv = [given["gds"]] if "gds" in given else []
        argv += ["--top", given["top"]] if "top" in given else []
        argv += ["--self-test"] if given.get("self_test") else []
    else:
        argv = sys.argv[1:]
    sys.exit(main(argv))

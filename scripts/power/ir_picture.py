# Static IR drop of a sign-off run as a map on the die (run with $PYTHON_EXE, which has the klayout module)
import argparse
import csv
import json
import re
import shutil
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

RAILS = ("VDD", "VSS")
GRID_CELLS = 300
IMAGE_WIDTH = 1600
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
WORST_TOLERANCE_MV = 0.01

# Colour scale, low drop to high
COLOR_MAP = [
    (0.00, 0x30123b), (0.13, 0x4662d7), (0.25, 0x36aaf9), (0.38, 0x1ae4b6), (0.50, 0x72fe5e),
    (0.63, 0xc8ef34), (0.75, 0xfaba39), (0.88, 0xf66b19), (1.00, 0x7a0403),
]


def fail(message):
    raise SystemExit(f"ir_picture: {message}")


def read_volts(folder, rail):
    path = folder / "ir" / f"{rail}.tcl"
    if not path.is_file():
        fail(f"no {path}")
    match = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', path.read_text(), re.M)
    if not match:
        fail(f"{path} sets no supply voltage")
    return float(match.group(1))


def read_nodes(path):
    """(instance, x um, y um, volts) of every node of the solution."""
    if not path.is_file():
        fail(f"no {path}")
    nodes = []
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                nodes.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"{path}:{number}: unparsed line {','.join(row)!r}")
    if not nodes:
        fail(f"{path} holds no node")
    return nodes


def read_die(folder):
    """Die outline and standard-cell row height in um, from the DEF header."""
    path = folder / "layout" / "final.def"
    if not path.is_file():
        fail(f"no {path}")
    head = []
    with path.open() as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            head.append(line)
    head = "".join(head)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    area = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", head, re.M)
    if not units or not area:
        fail(f"{path} has no UNITS or DIEAREA line in its header")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", head, re.M)})
    if len(rows) < 2:
        fail(f"{path} has fewer than two rows")
    return points, (rows[1] - rows[0]) / scale


def nice_step(span):
    raw = span / 6
    for step in (0.1, 0.2, 0.25, 0.5, 1, 2, 2.5, 5, 10, 20, 25, 50):
        if step >= raw:
            return step
    return 100


def shade(image, top_mv):
    """The drop's colour scale, from 0 to top_mv, on a map or on the colour bar."""
    image.min_value = 0.0
    image.max_value = top_mv
    mapping = image.data_mapping
    mapping.clear_colormap()
    for value, color in COLOR_MAP:
        mapping.add_colormap_entry(value, color)
    image.data_mapping = mapping


def picture(folder, out):
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"no {report_path}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    if not isinstance(figures.get("ir_drop_mv"), (int, float)):
        fail(f"{report_path} has no ir_drop_mv")
    die, row_height = read_die(folder)
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    left, bottom, width, height = min(xs), min(ys), max(xs) - min(xs), max(ys) - min(ys)

    # Worst drop per grid cell
    # A net's rails run every other row and its nodes sit near them, so a grid cell is a whole number of rail
    # pitches high and is centred on a rail (the commonest node height), or rows of cells come out empty.
    pitch = 2 * row_height
    cell = pitch * max(1, round(max(width, height) / GRID_CELLS / pitch))
    columns, rows = int(width / cell) + 1, int(height / cell) + 2
    rails = {}
    for rail in RAILS:
        nodes = read_nodes(folder / "ir" / f"{rail}.voltage.csv")
        heights = defaultdict(int)
        for _, _, y, _ in nodes:
            heights[round(y, 3)] += 1
        rails[rail] = [read_volts(folder, rail), nodes, None, max(heights, key=heights.get)]
    for rail in RAILS:
        volts, nodes, _, anchor = rails[rail]
        start = bottom + ((anchor - bottom) % cell) - cell / 2
        grid = [None] * (columns * rows)
        worst = None
        for name, x, y, value in nodes:
            drop = (volts - value if rail == "VDD" else value) * 1e3
            column, row = int((x - left) / cell), int((y - start) / cell)
            if not (0 <= column < columns and 0 <= row < rows) or not (left <= x <= left + width):
                fail(f"{rail} node of {name} at ({x}, {y}) lies outside the die")
            index = row * columns + column
            if grid[index] is None or drop > grid[index]:
                grid[index] = drop
            if worst is None or drop > worst[0]:
                worst = (drop, name, x, y)

        # A cell under a wide cell has no node of its own, so it takes the larger of its neighbours in the row.
        filled = list(grid)
        for index, value in enumerate(grid):
            column = index % columns
            if value is None and 0 < column < columns - 1 and grid[index - 1] is not None \
                    and grid[index + 1] is not None:
                filled[index] = max(grid[index - 1], grid[index + 1])
        rails[rail] = (volts, filled, worst, len(nodes), start)

    # Against the sign-off's own figure
    worst_mv = max(entry[2][0] for entry in rails.values())
    if abs(worst_mv - figures["ir_drop_mv"]) > WORST_TOLERANCE_MV:
        fail(f"the worst node drops {worst_mv:.3f} mV, the run reports ir_drop_mv {figures['ir_drop_mv']:.3f}")
    top_mv = nice_step(worst_mv) * (int(worst_mv / nice_step(worst_mv)) + 1)

    # Panels side by side on a tall die, one above the other on a wide one
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("IR")
    view.select_cell(top.cell_index(), index)

    def layer(number, color):
        properties = lay.LayerProperties()
        properties.source_layer = number
        properties.source_datatype = 0
        properties.source_cellview = index
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
        return layout.layer(number, 0)

    ink = layer(1, 0x000000)
    halo = layer(2, 0xffffff)
    label = layer(3, 0x000000)

    def um(value):
        return int(round(value / layout.dbu))

    def text(string, x, y):
        top.shapes(label).insert(db.Text(string, db.Trans(db.Point(um(x), um(y)))))

    side_by_side = height > width
    gap = 0.12 * max(width, height)
    offsets = [(0.0, 0.0), (width + gap, 0.0)] if side_by_side else [(0.0, height + gap), (0.0, 0.0)]
    ring = 0.025 * max(width, height)
    line = 0.004 * max(width, height)
    for rail, (dx, dy) in zip(RAILS, offsets):
        volts, grid, worst, count, start = rails[rail]
        image = lay.Image(columns, rows, db.DCplxTrans(cell, 0, False, db.DVector(left + dx, start + dy)),
                          [value if value is not None else 0.0 for value in grid])
        for position, value in enumerate(grid):
            if value is None:
                image.set_mask(position % columns, position // columns, False)
        shade(image, top_mv)
        view.insert_image(image)

        outline = db.Region(db.Polygon([db.Point(um(x + dx), um(y + dy)) for x, y in die]))
        top.shapes(ink).insert(outline.sized(um(line)) - outline)

        # Worst node: a ring with a white halo
        drop, name, x, y = worst
        centre = db.Point(um(x + dx), um(y + dy))
        disc = db.Region(db.Polygon.ellipse(db.Box(centre, centre).enlarged(um(ring), um(ring)), 64))
        top.shapes(halo).insert(disc - disc.sized(-um(2.5 * line)))
        top.shapes(ink).insert(disc.sized(-um(0.7 * line)) - disc.sized(-um(1.8 * line)))
        top.shapes(ink).insert(db.Box(centre, centre).enlarged(um(line), um(line)))
        text(f"{rail}: worst {drop:.2f} mV ({drop / volts / 10:.3f}% of {volts:g} V), {count} nodes",
             left + dx, bottom + dy + height + 0.045 * max(width, height))
        text(f"at {name} ({x:.1f}, {y:.1f}) um", left + dx, bottom + dy + height + 0.02 * max(width, height))

    # Colour bar
    extent_x = max(dx for dx, _ in offsets) + width
    extent_y = max(dy for _, dy in offsets) + height
    bar_x = left + extent_x + 0.06 * max(width, height)
    bar_height = extent_y * 0.8
    bar_width = min(0.03 * max(width, height), 0.12 * bar_height)
    bar_y = bottom + (extent_y - bar_height) / 2
    steps = 256
    pitch = bar_height / steps
    across = max(1, round(bar_width / pitch))
    bar = lay.Image(across, steps, db.DCplxTrans(pitch, 0, False, db.DVector(bar_x, bar_y)),
                    [top_mv * (position + 0.5) / steps for position in range(steps) for _ in range(across)])
    shade(bar, top_mv)
    view.insert_image(bar)
    frame = db.Region(db.Box(um(bar_x), um(bar_y), um(bar_x + bar_width), um(bar_y + bar_height)))
    top.shapes(ink).insert(frame.sized(um(line / 2)) - frame)
    step = nice_step(top_mv)
    tick = 0.0
    while tick <= top_mv + 1e-9:
        y = bar_y + bar_height * tick / top_mv
        top.shapes(ink).insert(db.Box(um(bar_x + bar_width), um(y) - um(line / 4),
                                      um(bar_x + bar_width * 1.4), um(y) + um(line / 4)))
        text(f"{tick:g}", bar_x + bar_width * 1.6, y)
        tick += step
    text("drop (mV)", bar_x, bar_y + bar_height + 0.02 * max(width, height))

    text(f"Static IR drop of {folder.name} at power_mw {figures.get('power_mw', float('nan')):.2f}, "
         f"worst node per {cell:.2f} um square; white has no standard-cell supply node. "
         f"Drawn by scripts/power/ir_picture.py from the sign-off run's ir folder.",
         left, bottom + extent_y + 0.085 * max(width, height))

    margin = 0.03 * max(width, height)
    box = db.DBox(left - margin, bottom - margin, bar_x + bar_width * 4,
                  bottom + extent_y + 0.11 * max(width, height))
    view.max_hier()
    pixels_high = int(IMAGE_WIDTH * box.height() / box.width())
    out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(out), IMAGE_WIDTH, pixels_high, 1, 1, 0, box, False)
    return {rail: rails[rail][2] for rail in RAILS}


def self_test(folder):
    """Damaged copies of the run's inputs, each of which must be refused."""
    def garble(path):
        lines = path.read_text().splitlines(keepends=True)
        lines[5] = lines[5].replace(",", ";", 2)
        path.write_text("".join(lines))

    def shift(path):
        lines = path.read_text().splitlines(keepends=True)
        fields = lines[5].rstrip("\n").split(",")
        fields[5] = "1.0"
        lines[5] = ",".join(fields) + "\n"
        path.write_text("".join(lines))

    damages = [
        ("a VDD line with semicolons", "ir/VDD.voltage.csv", garble, "unparsed line"),
        ("a VDD node 200 mV low", "ir/VDD.voltage.csv", shift, "reports ir_drop_mv"),
        ("no VSS solution", "ir/VSS.voltage.csv", lambda path: path.unlink(), "no "),
    ]
    needed = ["report.json", "layout/final.def"] + [f"ir/{rail}{suffix}" for rail in RAILS
                                                    for suffix in (".tcl", ".voltage.csv")]
    passed = 0
    for label, relative, damage, expected in damages:
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch) / folder.name
            for name in needed:
                target = copy / name
                target.parent.mkdir(parents=True, exist_ok=True)
                if name == relative:
                    shutil.copyfile(folder / name, target)
                else:
                    target.symlink_to((folder / name).resolve())
            damage(copy / relative)
            try:
                picture(copy, Path(scratch) / "ir.png")
            except SystemExit as refusal:
                if expected in str(refusal):
                    print(f"self-test: refused {label}: {refusal}")
                    passed += 1
                else:
                    print(f"self-test: {label} was refused for another reason: {refusal}")
                continue
            print(f"self-test: {label} was accepted")
    print(f"self-test: {passed} of {len(damages)} damaged folders refused")
    if passed != len(damages):
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Draw a sign-off run's static IR drop on its die")
    parser.add_argument("folder", type=Path, help="sign-off output folder of one configuration")
    parser.add_argument("--out", type=Path, help="PNG to write")
    parser.add_argument("--self-test", action="store_true", help="damage copies of the folder's inputs")
    args = parser.parse_args()
    if args.self_test:
        self_test(args.folder)
        return
    if not args.out:
        parser.error("--out is needed")
    for rail, (drop, name, x, y) in picture(args.folder, args.out).items():
        print(f"{rail} worst {drop:.3f} mV at {name} ({x:.2f}, {y:.2f})")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()

# Supply current density against the technology LEF's DC limits (run with openroad -python)
import argparse
import csv
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
TECH_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"

POWER_SCALE = 1.25
LIMIT_SHARE = 0.70
BUCKET_UM = 20.0
VIA_PAD = "via"


def dc_limits(lef_path):
    """{layer: (kind, mA per um of width or per cut)} from DCCURRENTDENSITY AVERAGE."""
    limits = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", Path(lef_path).read_text(), re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        rule = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;#]*);", body, re.M)
        if not rule:
            continue
        value = rule.group(1).split()
        # A limit by width or cut area comes as a table, which this check does not read.
        if len(value) != 1:
            raise SystemExit(f"check_current_density: {name} has a DCCURRENTDENSITY table ({' '.join(value)}), which is not read here")
        limits[name] = (kind.group(1), float(value[0]))
    if not limits:
        raise SystemExit(f"check_current_density: no DCCURRENTDENSITY in {lef_path}")
    return limits


class Shapes:
    """The net's wires and vias in buckets, in database units."""

    def __init__(self, block, net_name):
        self.dbu = block.getDbUnitsPerMicron()
        self.bucket = round(BUCKET_UM * self.dbu)
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        net = block.findNet(net_name)
        if net is None:
            raise SystemExit(f"check_current_density: no net {net_name} in the database")

        # Supply wires and vias
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    self._add_via(box)
                else:
                    self._add_wire(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "")

        # Block pins, which the solver takes as wires too
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    self._add_wire(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "")

        # Supply pins of cells and macros, as their LEF draws them
        for iterm in net.getITerms():
            owner = f"{iterm.getInst().getName()} ({iterm.getInst().getMaster().getName()})"
            for layer, rect in iterm.getGeometries():
                if layer.getType() == "ROUTING":
                    self._add_wire(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), owner)

    def _keys(self, rect):
        x0, y0, x1, y1 = rect
        for i in range(x0 // self.bucket, x1 // self.bucket + 1):
            for j in range(y0 // self.bucket, y1 // self.bucket + 1):
                yield i, j

    def _add_wire(self, layer, rect, owner):
        for key in self._keys(rect):
            self.wires[layer][key].append((rect, owner))

    def _add_via(self, box):
        via = box.getTechVia() or box.getBlockVia()
        cuts = defaultdict(int)
        metals = set()
        for part in via.getBoxes():
            layer = part.getTechLayer()
            if layer.getType() == "CUT":
                cuts[layer.getName()] += 1
            else:
                metals.add(layer.getName())
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        # The solver splits a wide via stack into nodes on its middle metals, whose pads carry current too.
        x, y = box.getViaXY()
        for part in via.getBoxes():
            if part.getTechLayer().getType() != "CUT":
                self._add_wire(part.getTechLayer().getName(),
                               (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()), VIA_PAD)
        for cut, count in cuts.items():
            for key in self._keys(rect):
                self.vias[frozenset(metals)][key].append((rect, cut, count))

    def near(self, table, point):
        return table.get((point[0] // self.bucket, point[1] // self.bucket), [])


def inside(rect, point):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def wire_width(shapes, layer, start, end):
    """(width in dbu, owning cell or "") of the wire that carries the segment: the shape on whose centre line it lies,
    else the narrowest that holds it."""
    near = set(shapes.near(shapes.wires[layer], start) + shapes.near(shapes.wires[layer], end))
    holding = [shape for shape in near if inside(shape[0], start) and inside(shape[0], end)]
    # A via's pads count only where no wire or pin holds the segment, since on a strap they lie inside it.
    if any(owner != VIA_PAD for _, owner in holding):
        holding = [shape for shape in holding if shape[1] != VIA_PAD]
    if not holding:
        # Within a cell's pin of several rectangles, a segment can run from one rectangle into the next.
        holding = [shape for shape in near if inside(shape[0], start) or inside(shape[0], end)]
        if not any(inside(rect, start) for rect, _ in holding) or not any(inside(rect, end) for rect, _ in holding):
            return None
    elif start != end and (start[0] == end[0] or start[1] == end[1]):
        across = 1 if start[1] == end[1] else 0
        centred = [shape for shape in holding if abs(shape[0][across] + shape[0][across + 2] - 2 * start[across]) <= 2]
        rect, owner = min(centred or holding, key=lambda shape: shape[0][across + 2] - shape[0][across])
        return rect[across + 2] - rect[across], owner
    # The solver joins a cell's pin to the rail by a slanted or zero-length segment inside the pin, and
    # such a segment is held to the narrower side of that pin.
    rect, owner = min(holding, key=lambda shape: min(shape[0][2] - shape[0][0], shape[0][3] - shape[0][1]))
    return min(rect[2] - rect[0], rect[3] - rect[1]), owner


def via_at(shapes, lower, upper, start, end):
    """(rectangle, cut layer, cuts) of the one via between two metals that the segment names.

    Once a via array reaches the solver's node pitch (10 um), each cut gets its own resistor and the cut nodes are merged
    into the strap nodes around them, so both ends can lie off the via. The via then sits where the lines through the
    two ends cross."""
    table = shapes.vias[frozenset((lower, upper))]
    found = set()
    for point in (start, end, (start[0], end[1]), (end[0], start[1])):
        found |= {via for via in shapes.near(table, point) if inside(via[0], point)}
    return found.pop() if len(found) == 1 else None


def tally(worst, row_name, net, milliamperes, limit, size, at):
    share = milliamperes / limit
    entry = worst[row_name]
    if share > LIMIT_SHARE:
        entry["over"] += 1
    entry["segments"] += 1
    if share > entry["share"]:
        entry.update(share=share, milliamperes=milliamperes, limit=limit, size=size, net=net, at=at)


def check_net(block, net, current_file, limits, scale, worst, problems):
    shapes = Shapes(block, net)
    dbu = shapes.dbu
    rows = 0
    via_currents = defaultdict(lambda: [0.0, 0])
    with open(current_file) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if header != expected:
            problems.append(f"{current_file}: header {header} is not {expected}")
            return 0
        for line, row in enumerate(reader, start=2):
            try:
                layers = (row[0], row[3])
                start = (round(float(row[1]) * dbu), round(float(row[2]) * dbu))
                end = (round(float(row[4]) * dbu), round(float(row[5]) * dbu))
                amperes = abs(float(row[6]))
            except (IndexError, ValueError):
                problems.append(f"{current_file} line {line}: cannot read {row}")
                continue
            rows += 1
            milliamperes = 1e3 * amperes * scale
            if layers[0] == layers[1]:
                layer = layers[0]
                if layer not in limits:
                    problems.append(f"{current_file} line {line}: {layer} has no DC limit")
                    continue
                found = wire_width(shapes, layer, start, end)
                if found is None:
                    problems.append(f"{current_file} line {line}: no {net} wire on {layer} holds the segment {row[1]},{row[2]} to {row[4]},{row[5]}")
                    continue
                width, owner = found
                # Pins of cells and macros, and the pads of via stacks, are listed apart from the grid's wires.
                if owner == VIA_PAD:
                    size, row_name = f"{width / dbu:.3f} um wide in a via stack", f"{layer} in vias"
                elif owner:
                    size, row_name = f"{width / dbu:.3f} um wide in the pin of {owner}", f"{layer} in pins"
                else:
                    size, row_name = f"{width / dbu:.3f} um wide", layer
                tally(worst, row_name, net, milliamperes, limits[layer][1] * width / dbu, size,
                      f"({row[1]}, {row[2]})" + ("" if start == end else f" to ({row[4]}, {row[5]})"))
            else:
                via = via_at(shapes, *layers, start, end)
                if via is None:
                    problems.append(f"{current_file} line {line}: no single {net} via between {layers[0]} and {layers[1]} "
                                    f"at or between {row[1]},{row[2]} and {row[4]},{row[5]}")
                    continue
                if via[1] not in limits:
                    problems.append(f"{current_file} line {line}: {via[1]} has no DC limit")
                    continue
                via_currents[via][0] += milliamperes
                via_currents[via][1] += 1

    # The rows of one via are summed and held against all its cuts, since the solver can split an array.
    for (rect, layer, cuts), (milliamperes, count) in via_currents.items():
        tally(worst, layer, net, milliamperes, limits[layer][1] * cuts, f"{cuts} cuts in {count} rows",
              f"({(rect[0] + rect[2]) / 2 / dbu:.4f}, {(rect[1] + rect[3]) / 2 / dbu:.4f})")
    if not rows:
        problems.append(f"{current_file}: no segment")
    return rows


def main(argv):
    parser = argparse.ArgumentParser(description="supply current density at 1.25 times the workload's power")
    parser.add_argument("level", nargs="?", default="csc_lane", help="a signoff output folder's name under build/signoff")
    parser.add_argument("--odb", help="the layout the ir check solved (default: the level's layout/final.odb)")
    parser.add_argument("--ir", help="folder with NET.current.csv (default: the level's ir folder)")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), TECH_LEF))
    parser.add_argument("--self-test", action="store_true", help="also run with the currents times 100, which must fail")
    arguments = parser.parse_args(argv)

    level = ROOT / "build/signoff" / arguments.level
    odb_path = Path(arguments.odb or level / "layout/final.odb")
    ir_folder = Path(arguments.ir or level / "ir")
    files = {net: ir_folder / f"{net}.current.csv" for net in arguments.nets.split(",")}
    for path in [odb_path, Path(arguments.lef), *files.values()]:
        if not path.is_file():
            print(f"check_current_density: FAIL, no file {path}")
            return 1
    limits = dc_limits(arguments.lef)

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()

    def run(scale):
        worst = defaultdict(lambda: {"share": 0.0, "over": 0, "segments": 0})
        problems = []
        for net, path in files.items():
            check_net(block, net, path, limits, scale, worst, problems)
        print(f"{odb_path.name}, currents from {ir_folder} times {scale:g}, against {LIMIT_SHARE:.0%} of the DC limits in {Path(arguments.lef).name}")
        print(f"{'layer':<16} {'count':>8} {'over':>6} {'of limit':>8} {'mA':>9} {'limit mA':>9}  where")
        for layer in sorted(worst, key=lambda name: (list(limits).index(name.split()[0]), name)):
            entry = worst[layer]
            if entry["segments"] and "limit" in entry:
                print(f"{layer:<16} {entry['segments']:>8} {entry['over']:>6} {entry['share']:>7.1%} {entry['milliamperes']:>9.4f} "
                      f"{entry['limit']:>9.4f}  {entry['net']} {entry['size']} at {entry['at']}")
            else:
                print(f"{layer:<16} {entry['segments']:>8} {entry['over']:>6}      0.0%")
        for problem in problems[:20]:
            print(f"unread: {problem}")
        if len(problems) > 20:
            print(f"unread: {len(problems) - 20} more")
        over = sum(entry["over"] for entry in worst.values())
        failed = bool(over or problems)
        print(f"current density: {'FAIL' if failed else 'PASS'}, {over} wire segments or vias over {LIMIT_SHARE:.0%} of the limit, {len(problems)} unread")
        return failed

    failed = run(POWER_SCALE)
    if arguments.self_test:
        print("self-test: the same currents times 100")
        if not run(POWER_SCALE * 100):
            print("self-test: FAIL, the check passed currents 100 times too high")
            return 1
        print("self-test: the check failed them, as it must")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

# Floorplan and test targets held against a placed database (run with openroad -python)
import argparse
import math
import re
import sys
from pathlib import Path

import odb

SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
ROOT = Path(__file__).resolve().parent.parent

LANE_UTILIZATION = 52.0
MACRO_GAP_UM = 10.0
CHANNEL_MAX_UM = 40.0
SITE_WIDTH_UM = 0.48
LANE_TOP_LAYER = "TopMetal1"
TOP_TOP_LAYER = "TopMetal2"
LANE_ORIENTATIONS = {"u_lane0": "R0", "u_lane1": "MX", "u_lane2": "R0", "u_lane3": "MX"}

LANE_WEST = ("scan_", "pix_rst_n", "ink_limit", "curve_", "in_", "node_", "bist_")
LANE_EAST = ("out_", "adv")
TOP_WEST = ("rgb_", "pix_clk", "pix_rst_n")
TOP_EAST = ("cmyk_",)
TOP_SOUTH = ("ahb_", "tap_", "tck", "trst_n", "scan_", "fab_clk", "fab_rst_n")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def note(message):
    print(f"note {message}")


def settings(*files):
    values = {}
    for name in files:
        for line in (ROOT / name).read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match[1]] = match[2]
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def pin_side(block, bterm, die):
    box = bterm.getBBox()
    x0, y0, x1, y1 = box_um(block, box)
    dx0, dy0, dx1, dy1 = die
    sides = []
    if abs(x0 - dx0) < 1.0:
        sides.append("west")
    if abs(x1 - dx1) < 1.0:
        sides.append("east")
    if abs(y0 - dy0) < 1.0:
        sides.append("south")
    if abs(y1 - dy1) < 1.0:
        sides.append("north")
    return sides, (x0 + x1) / 2, (y0 + y1) / 2


def pin_layers(bterm):
    layers = set()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            layers.add(shape.getTechLayer().getName())
    return layers


def check_sides(block, die, groups):
    before = len(failures)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if not bterm.getBPins():
            fail(f"pin {name} is not placed")
            continue
        sides, _, _ = pin_side(block, bterm, die)
        wanted = [side for side, prefixes in groups.items() if name.startswith(prefixes)]
        if not wanted:
            continue
        if wanted[0] not in sides:
            fail(f"pin {name} is on {sides or 'no edge'}, expected {wanted[0]}")
    if len(failures) == before:
        passed("pins on their sides: " + ", ".join(f"{side} {'/'.join(prefixes)}" for side, prefixes in groups.items()))


def check_layers(block, top_layer):
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(top_layer).getRoutingLevel()
    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for layer in pin_layers(bterm):
            if tech.findLayer(layer).getRoutingLevel() > limit:
                high.add(bterm.getName())
    if high:
        fail(f"{len(high)} signal pins above {top_layer}, e.g. {sorted(high)[:3]}")
    else:
        passed(f"signal pins at or below {top_layer}")


def cell_area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def standard_cell_area(block):
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
    return sum(cell_area(block, inst) for inst in cells)


def rows_box(block, rows=None):
    boxes = [box_um(block, row.getBBox()) for row in (rows if rows is not None else block.getRows())]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


CHAIN_TOLERANCE = 0.05
LOCKUP = "sg13g2_dllrq_1"
LINK_BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")   # hold and repair buffers on scan links
SCAN_FLOP = "sg13g2_sdf"


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return None
        source = drivers[0].getInst()
        inputs = [source.findITerm(name) for name in ("CLK", "A")]
        inputs = [it for it in inputs if it is not None]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


# Hold repair strings delay cells in series on a link where the two ends' clocks differ much; the top's
# link from the output stage's skid entries into the ink counters holds more than 8.
LINK_DEPTH = 32


def link_nets(net, depth=0):
    """The net and the nets behind the buffers that repair put on it, up to LINK_DEPTH deep."""
    yield net
    if depth == LINK_DEPTH:
        return
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(LINK_BUFFERS):
            output = inst.findITerm("X")
            if output is not None and output.getNet() is not None:
                yield from link_nets(output.getNet(), depth + 1)


def scan_sinks(net):
    """Scan inputs on one net: (kind, instance, output pin)."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        pin = iterm.getMTerm().getName()
        if master.getName().startswith(SCAN_FLOP) and pin == "SCD":
            found.append(("flop", iterm.getInst(), "Q"))
        elif master.getName() == LOCKUP and pin == "D":
            found.append(("latch", iterm.getInst(), "Q"))
        elif master.isBlock() and pin.startswith("scan_in"):
            found.append(("block", iterm.getInst(), pin.replace("scan_in", "scan_out")))
    return found


def trace_chain(block, index):
    """Elements from scan_in[index] to scan_out[index]: (kind, instance, pin) in chain order."""
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    elements = []
    for _ in range(100000):
        if net is None:
            return elements, "chain broken"
        links = list(link_nets(net))
        if any(bterm.getName() == f"scan_out[{index}]" for link in links for bterm in link.getBTerms()):
            return elements, None
        sinks = [sink for link in links for sink in scan_sinks(link)]
        if len(sinks) != 1:
            return elements, f"{len(sinks)} scan loads on net {net.getName()}"
        kind, inst, out_pin = sinks[0]
        elements.append((kind, inst, out_pin))
        out = inst.findITerm(out_pin)
        net = out.getNet() if out else None
    return elements, "chain does not end"


def check_lengths(lengths, what):
    if not lengths:
        fail(f"no {what}")
        return
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) / mean for length in lengths)
    text = f"{what} {min(lengths)} to {max(lengths)} flops, mean {mean:.1f}, widest {100 * spread:.2f}% from it"
    if spread > CHAIN_TOLERANCE:
        fail(text)
    else:
        passed(text)


def check_lane_chains(block):
    lengths = []
    for index in range(3):
        elements, error = trace_chain(block, index)
        if error:
            fail(f"lane chain {index}: {error}")
            continue
        if not elements or elements[-1][0] != "latch":
            fail(f"lane chain {index} does not end in a lockup latch")
        lengths.append(sum(1 for kind, _, _ in elements if kind == "flop"))
    check_lengths(lengths, "lane chains")
    return lengths


# Spare groups of each level and the contents of one group, as the specification's section Spare cells gives them
SPARE_GROUPS = {"csc_lane": 12, "csc_top": 22}
SPARE_CELLS = {"inv_2": 2, "nand2_1": 2, "nor2_1": 2, "a21oi_1": 1, "xor2_1": 2, "mux2_1": 2, "dfrbp_1": 2, "buf_2": 1,
               "antennanp": 1}
SPARE_TIES = {"high": "tiehi", "low_gates": "tielo", "low_data": "tielo", "low_mux": "tielo", "low_flops": "tielo"}
SPARE_MEMBERS = {f"{cell}_{k}": f"sg13g2_{cell}" for cell, copies in SPARE_CELLS.items() for k in range(copies)}
SPARE_MEMBERS.update({f"tie_{tie}": f"sg13g2_{cell}" for tie, cell in SPARE_TIES.items()})
SPARE_TILE_UM = 300.0
SPARE_REACH_UM = 300.0

# The flow adds the spares in the hook before placement repair, so 3_4_place_resized is the first database with them.
SPARE_HOOK = ("PRE_RESIZE_TCL", "common/spare_cells.tcl")
SPARE_STAGE = (3, 4)


def flow_stage(name):
    """(step, substep) of an ORFS database name such as 3_3_place_gp or 6_final; a step's last database sorts last."""
    match = re.match(r"(\d+)_(?:(\d+)_)?[a-z]", name)
    if not match:
        return None
    return int(match[1]), int(match[2]) if match[2] else 99


def spare_groups(block):
    groups = {}
    strays = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if match:
            groups.setdefault(int(match[1]), {})[match[2]] = inst
        else:
            strays.append(name)
    return groups, strays


def check_spares(block, level, config, stage):
    """Spare groups on a level's database: returns their cell area in um2."""
    hook, script = SPARE_HOOK
    if not config.get(hook, "").endswith(script):
        fail(f"{level} {hook} is {config.get(hook) or 'unset'}, not {script}, so the spare groups are unknown")
        return 0.0
    expected = SPARE_GROUPS[level] if stage >= SPARE_STAGE else 0
    groups, strays = spare_groups(block)
    if strays:
        fail(f"{len(strays)} spare instances outside the group naming, e.g. {sorted(strays)[:3]}")

    before = len(failures)
    area = 0.0
    cells = 0
    for group, members in sorted(groups.items()):
        missing = sorted(set(SPARE_MEMBERS) - set(members))
        extra = sorted(set(members) - set(SPARE_MEMBERS))
        if missing:
            fail(f"spare group {group} has {len(members)} cells and lacks {', '.join(missing)}")
        if extra:
            fail(f"spare group {group} holds cells outside the group's list: {', '.join(extra)}")
        for member, inst in sorted(members.items()):
            master = inst.getMaster().getName()
            if member in SPARE_MEMBERS and master != SPARE_MEMBERS[member]:
                fail(f"{inst.getName()} is {master}, expected {SPARE_MEMBERS[member]}")
            if not inst.isPlaced():
                fail(f"{inst.getName()} is not placed")
            area += cell_area(block, inst)
            cells += 1

    when = "from placement repair on" if expected else "before placement repair"
    if len(groups) != expected:
        fail(f"{len(groups)} spare groups ({cells} cells) in {level}, the specification states {expected} {when}")
    elif len(failures) == before and groups:
        passed(f"{len(groups)} spare groups of {len(SPARE_MEMBERS)} cells each ({cells} cells, {area:,.0f} um2), "
               f"as the specification states for {level}")
    elif len(failures) == before:
        passed(f"no spare groups in {level} {when}")
    return area


def planned_spare_area(block, level):
    """Cell area of the spare groups that the flow adds to a level at placement repair."""
    database = block.getDataBase()
    area = 0.0
    for member, name in SPARE_MEMBERS.items():
        master = database.findMaster(name)
        if master is None:
            fail(f"spare cell {name} of group member {member} is not in the database's libraries")
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return SPARE_GROUPS[level] * area


def spare_reach(block, level, regions):
    """Fails every tile, cut as the flow cuts it, whose logic cells are not all within reach of a spare group."""
    groups, _ = spare_groups(block)
    centres = []
    for members in groups.values():
        points = [box_um(block, inst.getBBox()) for inst in members.values()]
        centres.append((sum(p[0] + p[2] for p in points) / (2 * len(points)),
                        sum(p[1] + p[3] for p in points) / (2 * len(points))))
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or master.isBlock() or inst.getName().startswith("spare_"):
            continue
        x, y = inst.getLocation()
        box = box_um(block, inst.getBBox())
        cells.append((microns(block, x), microns(block, y), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    def reach(cx, cy):
        return min((abs(cx - gx) + abs(cy - gy) for gx, gy in centres), default=math.inf)

    judged = set()
    for region, (x0, y0, x1, y1) in regions:
        columns = math.ceil((x1 - x0) / SPARE_TILE_UM)
        rows = math.ceil((y1 - y0) / SPARE_TILE_UM)
        width = (x1 - x0) / columns
        height = (y1 - y0) / rows
        holding = 0
        farthest = 0.0
        before = len(failures)
        for j in range(rows):
            for i in range(columns):
                tx0, ty0 = x0 + i * width, y0 + j * height
                inside = [k for k, (x, y, _, _) in enumerate(cells)
                          if tx0 <= x < tx0 + width and ty0 <= y < ty0 + height]
                if not inside:
                    continue
                holding += 1
                judged.update(inside)
                distance = max(reach(cells[k][2], cells[k][3]) for k in inside)
                farthest = max(farthest, distance)
                if distance > SPARE_REACH_UM:
                    fail(f"{level} {region} tile ({tx0:.1f}, {ty0:.1f}) to ({tx0 + width:.1f}, {ty0 + height:.1f}) "
                         f"has no spare group within {SPARE_REACH_UM:.0f} um of route of all its {len(inside)} "
                         f"logic cells (the farthest {distance:.0f} um)")
        if len(failures) == before:
            passed(f"{level} {region}: {columns} x {rows} tiles of {width:.1f} x {height:.1f} um, each of the "
                   f"{holding} that hold logic has a spare group within {SPARE_REACH_UM:.0f} um of route of its "
                   f"cells (farthest {farthest:.0f} um)")

    # Cells in the margins and channels lie in no tile. They are listed for information only.
    rest = [reach(cx, cy) for k, (_, _, cx, cy) in enumerate(cells) if k not in judged]
    if rest:
        note(f"{level}: {len(rest)} logic cells outside the tiles, the farthest {max(rest):.0f} um of route from a "
             f"spare group, {sum(d > SPARE_REACH_UM for d in rest)} beyond {SPARE_REACH_UM:.0f} um")


def check_lane(block, config, stage, floorplan_block):
    die = box_um(block, block.getDieArea())
    width = float(config["CSC_LANE_WIDTH"])
    height = float(config["CSC_LANE_HEIGHT"])
    if abs(die[2] - die[0] - width) > 0.01 or abs(die[3] - die[1] - height) > 0.01:
        fail(f"lane die {die} differs from the settings {width} x {height}")
    else:
        passed(f"lane die {width} x {height} um")

    # macro row along the north edge
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM),
                    key=lambda inst: inst.getLocation()[0])
    if len(macros) != 4:
        fail(f"{len(macros)} SRAMs in the lane, expected 4")
    before = len(failures)
    for index, inst in enumerate(macros):
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        orient = inst.getOrient()
        if orient != "R0":
            fail(f"{inst.getName()} orientation {orient}, expected R0 (pins facing the logic)")
        if abs(y1 - die[3]) > 0.5:
            fail(f"{inst.getName()} top at {y1:.2f}, not flush with the lane's north edge {die[3]:.2f}")
        if x0 < die[0] or x1 > die[2] or y0 < die[1] or y1 > die[3]:
            fail(f"{inst.getName()} lies outside the die")
        if not inst.isFixed():
            fail(f"{inst.getName()} is not fixed")
        if index:
            previous = box_um(block, macros[index - 1].getBBox())
            gap = x0 - previous[2]
            if abs(gap - MACRO_GAP_UM) > 0.5:
                fail(f"gap {gap:.2f} um between {macros[index - 1].getName()} and {inst.getName()}, expected {MACRO_GAP_UM}")
    if len(failures) == before:
        passed("four SRAMs in a row, R0, flush north, fixed, 10 um apart")

    spare_area = check_spares(block, "csc_lane", config, stage)
    if stage >= SPARE_STAGE:
        spare_reach(block, "csc_lane", [("rows", rows_box(block))])

    # Standard-cell utilization over the rows below the macro row. The target sizes the lane, so it is judged on
    # the floorplan's cells (scan flops swapped in, before placement repair) together with the spares, which
    # placement repair adds. The placed figure, with repair buffers and the clock tree, is printed too.
    rows = list(block.getRows())
    row_area = sum(microns(block, row.getBBox().dx()) * microns(block, row.getBBox().dy()) for row in rows)
    half_row = row_area / len(rows) / 2
    tolerance = 100.0 * half_row / row_area
    placed_area = standard_cell_area(block)
    print(f"     placed standard-cell area {placed_area:,.0f} um2 over {row_area:,.0f} um2 of {len(rows)} rows: "
          f"{100.0 * placed_area / row_area:.2f}%")
    area = standard_cell_area(floorplan_block)
    print(f"     floorplan standard-cell area {area:,.0f} um2: {100.0 * area / row_area:.2f}%")
    label = "floorplan"
    if spare_area:
        area += spare_area
        label = "floorplan with the spares"
    elif stage < SPARE_STAGE:
        area += planned_spare_area(block, "csc_lane")
        label = "floorplan with the spares that placement repair adds"
    utilization = 100.0 * area / row_area
    text = (f"lane utilization {utilization:.2f}% ({label}, {area:,.0f} um2), target {LANE_UTILIZATION}% "
            f"within half a row ({half_row:,.0f} um2, {tolerance:.2f} points)")
    if abs(utilization - LANE_UTILIZATION) > tolerance:
        fail(text)
    else:
        passed(text)

    # pins by side, clock at the middle of the logic edge
    check_sides(block, die, {"west": LANE_WEST, "east": LANE_EAST})
    clock = block.findBTerm("pix_clk")
    if clock is None or not clock.getBPins():
        fail("pix_clk pin missing")
    else:
        sides, x, _ = pin_side(block, clock, die)
        middle = (die[0] + die[2]) / 2
        if "south" not in sides or abs(x - middle) > 0.1 * (die[2] - die[0]):
            fail(f"pix_clk at x = {x:.1f} on {sides}, expected the middle of the south edge")
        else:
            passed("pix_clk at the middle of the logic edge")

    if config.get("MAX_ROUTING_LAYER") != LANE_TOP_LAYER:
        fail(f"lane MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, expected {LANE_TOP_LAYER}")
    else:
        passed(f"lane routing up to {LANE_TOP_LAYER}")
    check_layers(block, LANE_TOP_LAYER)
    check_lane_chains(block)


def check_top(block, config, stage, lane_lengths, floorplan_block):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    lower_leg = (float(config["CSC_SOUTH_MARGIN"]) + 4 * float(config["CSC_LANE_HEIGHT"])
                 + 3 * float(config["CSC_CHANNEL"]) + float(config["CSC_NORTH_MARGIN"]))
    notch = (die[0] + SITE_WIDTH_UM * int(0.6 * width / SITE_WIDTH_UM), die[1] + lower_leg, die[2], die[3])
    print(f"     die {width:.2f} x {height:.2f} um, notch from ({notch[0]:.2f}, {notch[1]:.2f})")
    if abs(lower_leg / height - 0.65) > 0.005 or abs((die[2] - notch[0]) / width - 0.4) > 0.005:
        fail(f"notch {die[2] - notch[0]:.1f} x {die[3] - notch[1]:.1f} um is not 0.4 W x 0.35 H")
    else:
        passed("notch is 0.4 W x 0.35 H")

    # nothing placed in the notch
    intruders = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        if x1 > notch[0] + 0.01 and y1 > notch[1] + 0.01:
            intruders.append(inst.getName())
    if intruders:
        fail(f"{len(intruders)} instances in the notch, e.g. {intruders[:3]}")
    else:
        passed("nothing placed in the notch")

    # lanes: inside the lower leg, stacked, orientation, channels
    lanes = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "csc_lane"}
    if sorted(lanes) != sorted(LANE_ORIENTATIONS):
        fail(f"lane instances {sorted(lanes)}, expected {sorted(LANE_ORIENTATIONS)}")
        return
    boxes = []
    for name, wanted in LANE_ORIENTATIONS.items():
        inst = lanes[name]
        box = box_um(block, inst.getBBox())
        boxes.append(box)
        if inst.getOrient() != wanted:
            fail(f"{name} orientation {inst.getOrient()}, expected {wanted}")
        if box[3] > notch[1] + 0.01 and box[2] > notch[0] + 0.01:
            fail(f"{name} reaches into the notch")
        if box[0] < die[0] or box[2] > die[2] or box[1] < die[1]:
            fail(f"{name} outside the die")
    if not failures:
        passed("lanes stacked R0, MX, R0, MX inside the lower leg")
    for lower, upper, name in zip(boxes, boxes[1:], list(LANE_ORIENTATIONS)[1:]):
        channel = upper[1] - lower[3]
        if channel < 0:
            fail(f"{name} overlaps the lane below")
        elif channel > CHANNEL_MAX_UM:
            fail(f"channel below {name} is {channel:.1f} um, above {CHANNEL_MAX_UM}")
        else:
            passed(f"channel below {name} {channel:.1f} um")

    check_sides(block, die, {"west": TOP_WEST, "east": TOP_EAST, "south": TOP_SOUTH})
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(TOP_TOP_LAYER).getRoutingLevel()
    signal_layer = tech.findLayer(config.get("MAX_ROUTING_LAYER", ""))
    if signal_layer is None or signal_layer.getRoutingLevel() > top_level:
        fail(f"top MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, above {TOP_TOP_LAYER}")
    else:
        passed(f"top signal routing up to {signal_layer.getName()}, within {TOP_TOP_LAYER}")
    check_layers(block, TOP_TOP_LAYER)
    check_top_chains(block, lane_lengths)

    # Spare groups and their reach. The fences of the east column and the control island are gone once placement
    # is legal, so they are read from the floorplan.
    check_spares(block, "csc_top", config, stage)
    if stage < SPARE_STAGE:
        return
    core = box_um(block, block.getCoreArea())
    lanes = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    lanes_x0 = min(box[0] for box in lanes)
    lanes_y1 = max(box[3] for box in lanes)
    west_rows = [row for row in block.getRows()
                 if box_um(block, row.getBBox())[2] <= lanes_x0 and box_um(block, row.getBBox())[3] <= lanes_y1]
    regions = [("west column", (core[0], core[1], rows_box(block, west_rows)[2], lanes_y1))]
    for name in ("east_column", "control_island"):
        fence = floorplan_block.findRegion(name)
        if fence is None or not fence.getBoundaries():
            fail(f"the floorplan has no fence {name}, so the reach of the spare groups there cannot be judged")
            continue
        regions.append((name.replace("_", " "), box_um(block, fence.getBoundaries()[0])))
    spare_reach(block, "csc_top", regions)


def check_top_chains(block, lane_lengths):
    totals = []
    bad_crossings = 0
    first_bad = 0
    die = box_um(block, block.getDieArea())
    for index in range(12):
        elements, error = trace_chain(block, index)
        if error:
            fail(f"top chain {index}: {error}")
            continue
        lanes = [(inst.getName(), pin) for kind, inst, pin in elements if kind == "block"]
        wanted = (f"u_lane{index // 3}", f"scan_out[{index % 3}]")
        if lanes != [wanted]:
            fail(f"top chain {index} passes through {lanes}, expected {wanted}")
        if not elements or elements[0][0] != "flop" or clock_root(elements[0][1].findITerm("CLK")) != "pix_clk":
            first = f"{elements[0][1].getName()} on {clock_root(elements[0][1].findITerm('CLK'))}" \
                if elements and elements[0][0] == "flop" else "no flop"
            fail(f"top chain {index} enters {first} from scan_in[{index}], not a pix_clk flop")
            first_bad += 1
        previous_root = None
        for position, (kind, inst, _) in enumerate(elements):
            if kind == "block":
                if position == 0 or elements[position - 1][0] != "latch":
                    fail(f"top chain {index} enters {inst.getName()} without a lockup latch")
                previous_root = None
                continue
            if kind != "flop":
                continue
            root = clock_root(inst.findITerm("CLK"))
            if previous_root and root != previous_root and elements[position - 1][0] != "latch":
                bad_crossings += 1
            previous_root = root
        if elements and elements[-1][0] != "flop":
            fail(f"top chain {index} does not end on a flip-flop")
        elif elements:
            last = elements[-1][1]
            port = block.findBTerm(f"scan_out[{index}]")
            _, px, py = pin_side(block, port, die)
            x0, y0, x1, y1 = box_um(block, last.getBBox())
            distance = abs((x0 + x1) / 2 - px) + abs((y0 + y1) / 2 - py)
            if distance > 300.0:
                fail(f"top chain {index} ends {distance:.0f} um from scan_out[{index}]")
        own = sum(1 for kind, _, _ in elements if kind == "flop")
        totals.append(own + (lane_lengths[index % 3] if lane_lengths else 0))
    if not first_bad:
        passed("every scan_in enters a pix_clk flop first")
    if bad_crossings:
        fail(f"{bad_crossings} links between clock trees without a lockup latch")
    else:
        passed("a lockup latch at every change of clock tree and before every lane")
    if lane_lengths:
        check_lengths(totals, "top chains with their lane chains")
    else:
        fail("no lane database given, so whole chain lengths are unknown")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("csc_lane", "csc_top"))
    parser.add_argument("database")
    parser.add_argument("--lane", help="the placed lane, for the lengths of the chains inside it")
    parser.add_argument("--floorplan", help="the level's floorplan database, on which the lane's utilization is "
                        "judged and which holds the top's fences (default 2_floorplan.odb beside the database)")
    parser.add_argument("--stage", help="the flow stage of a database whose name does not give it, e.g. 6_final")
    args = parser.parse_args()

    if not Path(args.database).is_file():
        fail(f"database {args.database} not found")
        return 1
    stage = flow_stage(args.stage or Path(args.database).stem)
    if stage is None:
        fail(f"the flow stage of {args.database} is unknown, so the spare cells cannot be judged (give --stage)")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    config = settings("flow/sizes.mk", f"flow/{args.level}/config.mk")
    floorplan = Path(args.floorplan or Path(args.database).with_name("2_floorplan.odb"))
    if not floorplan.is_file():
        fail(f"floorplan database {floorplan} not found, so the lane's utilization and the top's fences are unknown")
        return 1
    floorplan_db = odb.dbDatabase.create()
    odb.read_db(floorplan_db, str(floorplan))
    floorplan_block = floorplan_db.getChip().getBlock()
    if args.level == "csc_lane":
        check_lane(block, config, stage, floorplan_block)
    else:
        lane_lengths = None
        if args.lane:
            lane_db = odb.dbDatabase.create()
            odb.read_db(lane_db, args.lane)
            lane_lengths = [len([kind for kind, _, _ in trace_chain(lane_db.getChip().getBlock(), index)[0]
                                 if kind == "flop"]) for index in range(3)]
        check_top(block, config, stage, lane_lengths, floorplan_block)

    print(f"floorplan check {args.level}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

# Sign-off power of one level by unit and kind, and its registers' unchanged edges (run with openroad -python)
import argparse
import json
import math
import re
import shutil
import sys
import tempfile
from collections import defaultdict, namedtuple
from pathlib import Path

import odb

SUM_TOLERANCE = 0.001
PERIOD_TOLERANCE = 0.005
UNIT_DEPTH = 2
WRAPPER_MODULES = ("csc_clock_gate", "csc_sram_512x32")

KINDS = ("tree", "gate", "register", "macro", "scan_link", "spare", "data")
KIND_TITLES = {
    "tree": "clock tree buffers and wires",
    "gate": "clock gates",
    "register": "registers",
    "macro": "macros",
    "scan_link": "scan-link and ECO delay cells",
    "spare": "spare cells",
    "data": "data logic",
}
KIND_COLUMNS = {"tree": "tree", "gate": "gates", "register": "regs", "macro": "macros",
                "scan_link": "scan dly", "spare": "spares", "data": "data"}

FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
DELAY = re.compile(r"^sg13g2_dlygate")
ECO_DELAY = re.compile(r"(^|/)(scan_hold_eco_|hold_eco_)")
SPARE = re.compile(r"(^|/)spare_")
LOCKUP = re.compile(r"(^|/)scan_lockup")
TIE = re.compile(r"^sg13g2_tie")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}

# Edges and changes per second: active edges at CLK, changes of Q, and edges of the flop's clock port
Flop = namedtuple("Flop", "name cell row bank power edges changes clock_edges")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def fail(message):
    raise SystemExit(f"breakdown: {message}")


def plain(name):
    return name.replace("\\", "")


# Sign-off outputs

def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    needed = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns")
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return report, figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no {path}")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path}:{number}: not a finite power in {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_groups(folder):
    """The sign-off's own grouping, as power/clocks.log writes it, and its clock sources."""
    path = folder / "power" / "clocks.log"
    if not path.is_file():
        fail(f"no {path}")
    groups = defaultdict(set)
    clocks = []
    finished = False
    message = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in ("clock", "sequential"):
            groups[words[1]].add(words[2])
        elif len(words) == 4 and words[0] == "CLOCK" and re.fullmatch(r"[0-9.eE+-]+ \d+", " ".join(words[2:])):
            clocks.append((words[1], float(words[2]), int(words[3])))
        elif line == "SCRIPT FINISHED":
            finished = True
        elif re.match(r"^\[(WARNING|INFO) \w+-\d+\]", line):
            message = True
            continue
        elif message and line.startswith("  "):
            continue
        else:
            fail(f"{path}:{number}: unparsed line {line!r}")
        message = False
    if not finished:
        fail(f"{path} did not finish")
    if not clocks:
        fail(f"{path} names no clock")
    return groups, clocks


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"no {path}")
    lines = path.read_text().splitlines()
    tail = len(ACTIVITY_TAIL)
    if lines[-tail:] != ACTIVITY_TAIL:
        fail(f"{path} does not end in the block that applies the activity")
    activity = {}
    for number, line in enumerate(lines[:-tail], 1):
        match = ACTIVITY_LINE.match(line)
        try:
            if not match:
                raise ValueError
            density, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line!r}")
        # The key is a Tcl word in double quotes, so each backslash escapes the character after it.
        key = re.sub(r"\\(.)", r"\1", match.group(1))
        if key in activity:
            fail(f"{path}:{number}: {key} is set twice")
        activity[key] = (density, duty)
    return activity


def activity_key(instance, pin):
    """The sign-off's name for a pin: its full name without backslashes, every / made a dot."""
    return f"{instance}/{pin}".replace("/", ".")


# Layout

def module_path(module):
    path = []
    while module is not None and module.getModInst() is not None:
        path.append(module.getModInst())
        module = module.getModInst().getParent()
    return path[::-1]


def unit_of(inst):
    """The RTL instance path, wrappers charged to their parent, cut at UNIT_DEPTH."""
    names = []
    for modinst in module_path(inst.getModule()):
        if modinst.getMaster().getName().split("$")[0] in WRAPPER_MODULES:
            break
        names.append(plain(modinst.getName()))
    return "/".join(names[:UNIT_DEPTH])


class Netlist:
    def __init__(self, odb_path):
        if not odb_path.is_file():
            fail(f"no {odb_path}")
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(odb_path))
        self.block = self.db.getChip().getBlock()
        self.top = self.block.getName()
        self.insts = {plain(inst.getName()): inst for inst in self.block.getInsts()}

    @staticmethod
    def signal_terms(inst):
        return [term for term in inst.getITerms()
                if term.getNet() is not None and term.getSigType() not in ("POWER", "GROUND")]

    def clock_nets(self, sources):
        """Nets that the clock ports drive through the tree (buffers, inverters, muxes and clock gates), by source."""
        nets = {}
        pending = []
        for source in sources:
            port = self.block.findBTerm(source)
            if port is None or port.getNet() is None:
                fail(f"clock source {source} is not a connected port of {self.top}")
            pending.append((port.getNet(), source))
        while pending:
            net, source = pending.pop()
            if net.getId() in nets:
                if nets[net.getId()] != source:
                    fail(f"clock net {plain(net.getName())} is reached from {nets[net.getId()]} and from {source}")
                continue
            nets[net.getId()] = source
            for term in net.getITerms():
                if term.isOutputSignal():
                    continue
                inst = term.getInst()
                master = inst.getMaster()
                cell = master.getName()
                if master.isBlock() or FLOP.match(cell) or LATCH.match(cell):
                    continue
                if CLOCK_GATE.match(cell) and term.getMTerm().getName() != "CLK":
                    continue
                for out in self.signal_terms(inst):
                    if out.isOutputSignal():
                        pending.append((out.getNet(), source))
        return nets

    def scan_sink(self, term):
        inst = term.getInst()
        cell = inst.getMaster().getName()
        pin = term.getMTerm().getName()
        if FLOP.match(cell):
            return pin == "SCD"
        if LATCH.match(cell):
            return bool(LOCKUP.search(plain(inst.getName()))) and pin == "D"
        if inst.getMaster().isBlock():
            return pin.startswith("scan_in")
        return None

    def on_scan_link(self, inst):
        """True when every path from the cell's output, through buffers and delay cells, ends at a scan input."""
        seen = set()
        pending = [term.getNet() for term in self.signal_terms(inst) if term.isOutputSignal()]
        ends = 0
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for port in net.getBTerms():
                if port.getIoType() == "OUTPUT":
                    if not plain(port.getName()).startswith("scan_out"):
                        return False
                    ends += 1
            for term in net.getITerms():
                if term.isOutputSignal():
                    continue
                sink = term.getInst()
                verdict = self.scan_sink(term)
                if verdict is None and BUFFER.match(sink.getMaster().getName()):
                    pending += [out.getNet() for out in self.signal_terms(sink) if out.isOutputSignal()]
                    continue
                if not verdict:
                    return False
                ends += 1
        return ends > 0

    def touches_port(self, inst):
        return any(term.getNet().getBTerms() for term in self.signal_terms(inst))


# Classification

def classify(netlist, name, inst, clock_nets):
    master = inst.getMaster()
    cell = master.getName()
    inputs = [term for term in netlist.signal_terms(inst) if not term.isOutputSignal()]
    if master.isBlock():
        return "macro"
    if SPARE.search(name):
        return "spare"
    if CLOCK_GATE.match(cell):
        return "gate"
    if FLOP.match(cell) or LATCH.match(cell):
        return "register"
    drives = any(mterm.getIoType() == "OUTPUT" for mterm in master.getMTerms())
    if drives and any(term.getNet().getId() in clock_nets for term in inputs):
        return "tree"
    if ECO_DELAY.search(name) or (DELAY.match(cell) and netlist.on_scan_link(inst)):
        return "scan_link"
    return "data"


def row_of(netlist, name, inst, kind):
    """The unit row: the RTL instance path, or for cells of the top module what they are."""
    unit = unit_of(inst)
    if unit:
        return unit
    master = inst.getMaster()
    if master.isBlock():
        return name
    if kind == "tree":
        return "clock tree"
    if kind == "spare":
        return "spare cells"
    if LOCKUP.search(name):
        return "scan lockup latches"
    if kind == "scan_link":
        return "scan-link delay cells"
    if master.getType() in PHYSICAL_TYPES or TIE.match(master.getName()):
        return "fill, tie and antenna cells"
    if BUFFER.match(master.getName()):
        return "port buffers" if netlist.touches_port(inst) else "repair buffers"
    return f"{netlist.top} own logic"


def bank_of(name, unit):
    """Register bank: the name within its unit, bit and generate indices folded."""
    local = name[len(unit) + 1:] if unit and name.startswith(unit + "/") else name
    local = re.sub(r"\$_.*$", "", local)
    local = re.sub(r"\[\d+\]", "[]", local)
    if re.fullmatch(r"_\d+_", local):
        return "(unnamed)"
    return local


# Tables

def table(header, rows, align=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{a}{w}}" for cell, a, w in zip(header, align, widths)), rule]
    lines += ["  ".join(f"{cell:{a}{w}}" for cell, a, w in zip(row, align, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(value):
    return "-" if value is None else f"{100 * value:.1f}"


def breakdown(folder, block_entries):
    report, figures = read_figures(folder)
    instances = read_instances(folder)
    groups, clocks = read_groups(folder)
    activity = read_activity(folder)
    netlist = Netlist(folder / "layout" / "final.odb")

    # Hardened blocks at the top
    blocks = {}
    for entry in block_entries:
        master, _, block_folder = entry.partition("=")
        if not block_folder:
            fail(f"--block {entry}: expected MASTER=FOLDER")
        _, block_figures = read_figures(Path(block_folder))
        blocks[master] = {key: block_figures[key] * 1e-3 for key in
                          ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")}
        blocks[master]["folder"] = block_folder

    # Every row a layout instance
    unknown = sorted(set(instances) - set(netlist.insts))
    if unknown:
        fail(f"{len(unknown)} instances of the power table are not in the layout, such as {unknown[0]}")
    absent = sorted(name for name, inst in netlist.insts.items() if name not in instances)
    if absent:
        fail(f"{len(absent)} layout instances have no power row, such as {absent[0]}")

    clock_nets = netlist.clock_nets([source for source, _, _ in clocks])

    # Sum by row and kind
    cells = {}
    by_row = defaultdict(lambda: defaultdict(float))
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    row_cells = defaultdict(int)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        inst = netlist.insts[name]
        if inst.getMaster().isBlock() and total == 0.0:
            if cell not in blocks:
                fail(f"{name} ({cell}) has no power in the table; give its own run with --block {cell}=FOLDER")
            internal, switching, leakage, total = (blocks[cell][key] for key in
                                                   ("internal_power_mw", "switching_power_mw",
                                                    "leakage_power_mw", "power_mw"))
        kind = classify(netlist, name, inst, clock_nets)
        row = row_of(netlist, name, inst, kind)
        cells[name] = (cell, kind, row, total)
        by_row[row][kind] += total
        row_cells[row] += 1
        entry = by_kind[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total

    grand = sum(entry[4] for entry in by_kind.values())
    target = figures["power_mw"] * 1e-3
    if abs(grand - target) > SUM_TOLERANCE * target:
        fail(f"the rows add up to {grand * 1e3:.4f} mW against power_mw {target * 1e3:.4f} mW")

    # Against the sign-off's own groups
    signoff_clock = groups["clock"]
    own_clock = {name for name, (_, kind, _, _) in cells.items() if kind in ("tree", "gate")}
    only_signoff = sorted(signoff_clock - own_clock)
    only_own = sorted(own_clock - signoff_clock)
    macros = {name for name, (_, kind, _, _) in cells.items() if kind == "macro"}
    sequential = groups["sequential"] - macros - signoff_clock
    group_sums = {
        "clock": sum(cells[name][3] for name in signoff_clock),
        "sequential": sum(cells[name][3] for name in sequential),
        "macro": sum(cells[name][3] for name in macros),
    }
    group_sums["combinational"] = grand - sum(group_sums.values())

    # Activity mapping checks
    pin_activity = {}
    mapping_faults = []
    for source, period, _ in clocks:
        if source not in activity:
            fail(f"clock port {source} has no activity entry")
        expected = 2.0 / period
        found = activity[source][0]
        pin_activity[source] = (found, expected)
    pix = [source for source, _, _ in clocks if source == "pix_clk"]
    if not pix:
        fail("no pix_clk among the clock sources")
    found, expected = pin_activity["pix_clk"]
    if abs(found - expected) > PERIOD_TOLERANCE * expected:
        fail(f"pix_clk toggles {found:.5e} per s in the activity, against 2 / period = {expected:.5e}")

    registers = []
    checked_nets = 0
    for name, (cell, kind, row, total) in cells.items():
        if kind != "register" or not FLOP.match(cell):
            continue
        inst = netlist.insts[name]
        pins = {term.getMTerm().getName(): term for term in netlist.signal_terms(inst)}
        data_pin = "Q" if "Q" in pins else "Q_N"
        if "CLK" not in pins or data_pin not in pins:
            fail(f"flop {name} ({cell}) has no connected CLK or Q")
        values = {}
        for pin in ("CLK", data_pin):
            key = activity_key(name, pin)
            if key not in activity:
                fail(f"no activity entry {key} for {name}/{pin}")
            values[pin] = activity[key][0]

            # Every other pin of the net must read the same entry, or the mapping is wrong.
            for term in pins[pin].getNet().getITerms():
                other_name = f"{plain(term.getInst().getName())}/{term.getMTerm().getName()}"
                other = activity.get(activity_key(*other_name.rsplit("/", 1)))
                if other is not None and other[0] != values[pin]:
                    mapping_faults.append(f"{name}/{pin} {values[pin]:.5e} against {other_name} {other[0]:.5e}")
            checked_nets += 1
        source = clock_nets.get(pins["CLK"].getNet().getId())
        if source is None:
            fail(f"flop {name} is clocked from {plain(pins['CLK'].getNet().getName())}, which no clock port drives")
        registers.append(Flop(name, cell, row, bank_of(name, unit_of(inst)), total, values["CLK"] / 2.0,
                              values[data_pin], pin_activity[source][0] / 2.0))
    if mapping_faults:
        fail(f"{len(mapping_faults)} pins read other activity than their net's other pins, such as {mapping_faults[0]}")

    keys = defaultdict(set)
    for name, inst in netlist.insts.items():
        for term in inst.getITerms():
            keys[activity_key(name, term.getMTerm().getName())].add(name)
    collisions = sorted(key for key, owners in keys.items() if len(owners) > 1 and key in activity)
    if collisions:
        fail(f"{len(collisions)} activity names fit pins of more than one instance, such as {collisions[0]}")

    # Clock-pin share of the flops
    # A flop whose Q never changed in the window draws its clock pin's power alone, so its power per edge
    # stands for the clock-pin energy of its master. The estimate scales that by every flop's own edges.
    quiet = defaultdict(list)
    for flop in registers:
        if flop.edges > 0 and flop.changes == 0:
            quiet[flop.cell].append(flop.power / flop.edges)
    edge_energy = {cell: sorted(values)[len(values) // 2] for cell, values in quiet.items()}
    clock_pin_power = 0.0
    clock_pin_base = 0.0
    unestimated = set()
    for flop in registers:
        if flop.edges == 0:
            continue
        if flop.cell not in edge_energy:
            unestimated.add(flop.cell)
            continue
        clock_pin_power += min(flop.power, edge_energy[flop.cell] * flop.edges)
        clock_pin_base += flop.power
    overrun = [flop for flop in registers if flop.edges > 0 and flop.changes > flop.edges * 1.001]

    def register_rows(key_of):
        grouped = defaultdict(list)
        for flop in registers:
            grouped[key_of(flop)].append(flop)
        result = []
        for key, members in grouped.items():
            clocked = [flop for flop in members if flop.edges > 0]
            power = sum(flop.power for flop in members)
            clocked_power = sum(flop.power for flop in clocked)
            unchanged = [max(0.0, 1.0 - flop.changes / flop.edges) for flop in clocked]
            by_count = sum(unchanged) / len(clocked) if clocked else None
            by_power = (sum(value * flop.power for value, flop in zip(unchanged, clocked)) / clocked_power
                        if clocked_power > 0 else None)
            edge_share = sum(flop.edges / flop.clock_edges for flop in members) / len(members)
            result.append((key, len(members), len(members) - len(clocked), power, edge_share, by_count, by_power))
        return sorted(result, key=lambda item: -item[3])

    unit_registers = register_rows(lambda flop: flop.row)
    bank_registers = register_rows(lambda flop: (flop.row, flop.bank))
    everything = register_rows(lambda flop: "all flops")[0]

    # Report
    kinds_present = [kind for kind in KINDS if kind in by_kind]
    lines = [f"Power breakdown of {netlist.top} from the sign-off run {folder.name}, by scripts/power/breakdown.py", ""]
    lines.append(f"power_mw {figures['power_mw']:.4f}, window {figures['workload_ns']:.0f} ns, rows add up to "
                 f"{grand * 1e3:.4f} mW ({100 * (grand - target) / target:+.4f}%)")
    for master, block in sorted(blocks.items()):
        count = sum(1 for cell, *_ in cells.values() if cell == master)
        lines.append(f"{count} instances of {master} count with power_mw {block['power_mw'] * 1e3:.4f} "
                     f"of the sign-off run {Path(block['folder']).name}")
    lines.append("")

    lines.append("By unit and kind (mW)")
    lines.append("")
    rows = []
    for row, sums in sorted(by_row.items(), key=lambda item: -sum(item[1].values())):
        total = sum(sums.values())
        rows.append([row, str(row_cells[row])] + [mw(sums[kind]) if kind in sums else "-" for kind in kinds_present]
                    + [mw(total), f"{100 * total / grand:.1f}"])
    rows.append(["total", str(len(cells))] + [mw(by_kind[kind][4]) for kind in kinds_present]
                + [mw(grand), "100.0"])
    lines.append(table(["unit", "cells"] + [KIND_COLUMNS[kind] for kind in kinds_present] + ["total", "%"], rows))
    lines.append("")

    lines.append("By kind (mW)")
    lines.append("")
    rows = [[KIND_TITLES[kind], str(by_kind[kind][0]), mw(by_kind[kind][1]), mw(by_kind[kind][2]),
             mw(by_kind[kind][3]), mw(by_kind[kind][4]), f"{100 * by_kind[kind][4] / grand:.1f}"]
            for kind in kinds_present]
    lines.append(table(["kind", "cells", "internal", "switching", "leakage", "total", "%"], rows))
    lines.append("")

    lines.append("Sign-off groups against the kinds (mW)")
    lines.append("")
    own_clock_sum = by_kind["tree"][4] + by_kind["gate"][4]
    rows = [
        ["clock", f"{figures['clock_power_mw']:.4f}", mw(group_sums["clock"]), "tree + gates", mw(own_clock_sum)],
        ["sequential", f"{figures['sequential_power_mw']:.4f}", mw(group_sums["sequential"]), "registers",
         mw(by_kind["register"][4])],
        ["macro", f"{figures['macro_power_mw']:.4f}", mw(group_sums["macro"]), "macros", mw(by_kind["macro"][4])],
        ["combinational", f"{figures['combinational_power_mw']:.4f}", mw(group_sums["combinational"]),
         "scan dly + spares + data",
         mw(by_kind["scan_link"][4] + by_kind["spare"][4] + by_kind["data"][4])],
    ]
    lines.append(table(["group", "report.json", "GROUP lines", "kinds", "kinds sum"], rows))
    lines.append("")
    lines.append(f"{len(clock_nets)} clock nets from {', '.join(source for source, _, _ in clocks)}; "
                 f"{len(only_signoff)} cells of the sign-off's clock group are not tree or gate here, "
                 f"{len(only_own)} tree or gate cells are not in its clock group")
    for label, names in (("in the sign-off's clock group only", only_signoff), ("tree or gate here only", only_own)):
        kinds_of = defaultdict(lambda: [0, 0.0, ""])
        for name in names:
            cell, kind, _, total = cells[name]
            entry = kinds_of[(cell, kind)]
            entry[0] += 1
            entry[1] += total
            entry[2] = entry[2] or name
        for (cell, kind), (count, total, example) in sorted(kinds_of.items(), key=lambda item: -item[1][1]):
            lines.append(f"  {label}: {count} {cell} ({kind}), {mw(total)} mW, such as {example}")
    lines.append("")

    lines.append(f"Registers by unit: flops, their power, active clock edges against their clock port's edges, "
                 f"and edges at which Q does not change (by count and by power)")
    lines.append("")
    header = ["unit", "flops", "idle", "power", "edges %", "same % n", "same % P"]
    rows = [[key, str(count), str(idle), mw(power), share(edge), share(by_count), share(by_power)]
            for key, count, idle, power, edge, by_count, by_power in unit_registers]
    key, count, idle, power, edge, by_count, by_power = everything
    rows.append(["all flops", str(count), str(idle), mw(power), share(edge), share(by_count), share(by_power)])
    lines.append(table(header, rows))
    lines.append("")
    lines.append("Registers by bank")
    lines.append("")
    rows = [[unit, bank, str(count), str(idle), mw(power), share(edge), share(by_count), share(by_power)]
            for (unit, bank), count, idle, power, edge, by_count, by_power in bank_registers]
    lines.append(table(["unit", "bank"] + header[1:], rows, ["<", "<"] + [">"] * 6))
    lines.append("")
    lines.append("Clock-pin estimate: " + ", ".join(
        f"{cell} {edge_energy[cell] * 1e15:.1f} fJ an edge (median of {len(quiet[cell])} flops that never changed Q)"
        for cell in sorted(edge_energy)))
    lines.append(f"  {mw(clock_pin_power)} mW of the clocked flops' {mw(clock_pin_base)} mW "
                 f"({share(clock_pin_power / clock_pin_base if clock_pin_base else None)}%) is clock-pin power"
                 + (f"; no estimate for {', '.join(sorted(unestimated))}" if unestimated else ""))
    latches = [name for name, (cell, kind, _, _) in cells.items() if kind == "register" and LATCH.match(cell)]
    lines.append(f"{len(latches)} latches ({mw(sum(cells[name][3] for name in latches))} mW) are registers "
                 f"but have no edges, so they are not in the shares")
    lines.append("")
    delay_names = defaultdict(lambda: [0, 0.0])
    for name, (cell, kind, _, total) in cells.items():
        if DELAY.match(cell) or kind == "scan_link":
            link = "scan link" if netlist.on_scan_link(netlist.insts[name]) else "other"
            entry = delay_names[(re.sub(r"_?\d+$", "", name.rsplit("/", 1)[-1]), cell, link, KIND_TITLES[kind])]
            entry[0] += 1
            entry[1] += total
    lines.append("Delay cells by name, by where their output goes, and by kind")
    lines.append("")
    lines.append(table(["name", "cell", "drives", "kind", "cells", "mW"], align=["<"] * 4 + [">"] * 2,
                       rows=[[*key, str(count), mw(total)] for key, (count, total) in sorted(delay_names.items())]))
    lines.append("")
    lines.append(f"Activity: pix_clk {found:.5e} per s against 2 / {2 / expected * 1e9:.3f} ns = {expected:.5e}; "
                 + "; ".join(f"{source} {value[0]:.5e} against {value[1]:.5e}"
                             for source, value in pin_activity.items() if source != "pix_clk"))
    lines.append(f"Flop CLK and Q entries agree with every other pin of their nets ({checked_nets} nets); "
                 f"{len(overrun)} flops change Q more often than they are clocked; idle flops see no clock edge "
                 f"in the window and are left out of the shares")
    text = "\n".join(lines) + "\n"
    summary = {
        "run": folder.name, "top": netlist.top, "power_mw": figures["power_mw"], "sum_mw": grand * 1e3,
        "kinds_mw": {kind: by_kind[kind][4] * 1e3 for kind in kinds_present},
        "units_mw": {row: sum(sums.values()) * 1e3 for row, sums in by_row.items()},
        "units_kinds_mw": {row: {kind: value * 1e3 for kind, value in sums.items()} for row, sums in by_row.items()},
        "registers": {key: {"flops": count, "idle": idle, "power_mw": power * 1e3, "edge_share": edge,
                            "unchanged_by_count": by_count, "unchanged_by_power": by_power}
                      for key, count, idle, power, edge, by_count, by_power in unit_registers},
    }
    return text, summary


# Damaged copies of a sign-off folder, each of which the breakdown must refuse

def damage_rows(path):
    lines = path.read_text().splitlines(keepends=True)
    busiest = max(range(1, len(lines)), key=lambda index: float(lines[index].split("\t")[5]))
    fields = lines[busiest].rstrip("\n").split("\t")
    fields[2:] = [repr(float(value) * 1e4) for value in fields[2:]]
    lines[busiest] = "\t".join(fields) + "\n"
    path.write_text("".join(lines))


def damage_activity(path):
    lines = path.read_text().splitlines(keepends=True)
    lines[10] = re.sub(r"\{(\S+) (\S+)\}$", r"{\1 \2 0}", lines[10])
    path.write_text("".join(lines))


def damage_total(path):
    report = json.loads(path.read_text())
    report["figures"]["power_mw"] *= 1.002
    path.write_text(json.dumps(report))


DAMAGES = [
    ("the busiest instance drawing 10,000 times its power", "power/instances.tsv", damage_rows, "add up to"),
    ("power_mw 0.2% above the table", "report.json", damage_total, "add up to"),
    ("an activity line with three values", "activity/activity.tcl", damage_activity, "unparsed line"),
    ("no clocks.log", "power/clocks.log", lambda path: path.unlink(), "no "),
]


def self_test(folder, block_entries):
    passed = 0
    for label, relative, damage, expected in DAMAGES:
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch) / folder.name
            for relative_name in ("report.json", "power/instances.tsv", "power/clocks.log",
                                  "activity/activity.tcl", "layout/final.odb"):
                target = copy / relative_name
                target.parent.mkdir(parents=True, exist_ok=True)
                source = folder / relative_name
                if relative_name == relative:
                    shutil.copyfile(source, target)
                else:
                    target.symlink_to(source.resolve())
            damage(copy / relative)
            try:
                breakdown(copy, block_entries)
            except SystemExit as refusal:
                message = str(refusal)
                if expected in message:
                    print(f"self-test: refused {label}: {message}")
                    passed += 1
                    continue
                print(f"self-test: {label} was refused for another reason: {message}")
                continue
            print(f"self-test: {label} was accepted")
    print(f"self-test: {passed} of {len(DAMAGES)} damaged folders refused")
    if passed != len(DAMAGES):
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Sum a sign-off folder's per-instance power by unit and by kind")
    parser.add_argument("folder", type=Path, help="sign-off output folder of one configuration")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FOLDER",
                        help="sign-off folder whose power_mw stands for each instance of a hardened block")
    parser.add_argument("--out", type=Path, help="folder for breakdown.rst and breakdown.json")
    parser.add_argument("--self-test", action="store_true", help="damage copies of the folder's inputs")
    args = parser.parse_args()

    if args.self_test:
        self_test(args.folder, args.block)
        return
    text, summary = breakdown(args.folder, args.block)
    print(text, end="")
    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "breakdown.rst").write_text(text)
        (args.out / "breakdown.json").write_text(json.dumps(summary, indent=1) + "\n")


if __name__ == "__main__":
    main()

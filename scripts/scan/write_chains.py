# Scan chain definition written from a database (run with openroad -python)
import argparse
import ast
import os
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent.parent
LANE_CHAINS = 3
TOP_CHAINS = 12
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dlyb")
INVERTER = "sg13g2_inv_"

# Ports held through shift and capture (the specification, section Modes). The TAP is kept in reset with tck
# stopped, which is how the project's shift simulation holds it.
HOLDS = {"csc_lane": [("pix_rst_n", 1)],
         "csc_top": [("pix_rst_n", 1), ("fab_rst_n", 1), ("trst_n", 0), ("tck", 0)]}


def floorplan_check():
    # The floorplan check runs its main when imported, so we load its definitions without that last statement.
    path = ROOT / "scripts" / "check_floorplan.py"
    tree = ast.parse(path.read_text(), str(path))
    tree.body = [node for node in tree.body if not isinstance(node, ast.Expr) or isinstance(node.value, ast.Constant)]
    names = {"__name__": "check_floorplan", "__file__": str(path)}
    exec(compile(tree, str(path), "exec"), names)
    return names


FLOORPLAN = floorplan_check()
SCAN_FLOP = FLOORPLAN["SCAN_FLOP"]
LOCKUP = FLOORPLAN["LOCKUP"]
clock_root = FLOORPLAN["clock_root"]


class ChainError(Exception):
    pass


def relative(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def scan_loads(net, chain_out):
    """Scan inputs and the chain's scan-out port reached from a net, through repair buffers."""
    found = []
    ends = False
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if any(bterm.getName() == chain_out for bterm in net.getBTerms()):
            if inverted:
                raise ChainError(f"inverted link into {chain_out}")
            ends = True
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            cell = master.getName()
            pin = iterm.getMTerm().getName()
            kind = None
            if cell.startswith(SCAN_FLOP) and pin == "SCD":
                kind, out_pin = "flop", "Q"
            elif cell == LOCKUP and pin == "D":
                kind, out_pin = "latch", "Q"
            elif master.isBlock() and pin.startswith("scan_in["):
                kind, out_pin = "lane", pin.replace("scan_in", "scan_out")
            elif cell.startswith(PASS_THROUGH + (INVERTER,)):
                output = [it for it in inst.getITerms() if it.isOutputSignal()]
                if len(output) == 1:
                    pending.append((output[0].getNet(), inverted != cell.startswith(INVERTER)))
                continue
            if kind:
                if inverted:
                    raise ChainError(f"inverted link into {inst.getName()}/{pin}")
                found.append((kind, inst, pin, out_pin))
    return found, ends


def enable_source(iterm):
    """The port that drives a scan enable pin, through repair buffers."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(PASS_THROUGH):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def trace(block, index):
    """Elements from scan_in[index] to scan_out[index] as (kind, instance, in pin, out pin)."""
    chain_in, chain_out = f"scan_in[{index}]", f"scan_out[{index}]"
    port = block.findBTerm(chain_in)
    if port is None or block.findBTerm(chain_out) is None:
        raise ChainError(f"no port {chain_in} or {chain_out}")
    net = port.getNet()
    elements = []
    visited = set()
    while True:
        loads, ends = scan_loads(net, chain_out)
        if ends and not loads:
            return elements
        if ends:
            raise ChainError(f"{chain_out} is reached from {net.getName()} alongside {len(loads)} scan inputs")
        if len(loads) != 1:
            where = f"after {elements[-1][1].getName()}" if elements else f"from {chain_in}"
            raise ChainError(f"{len(loads)} scan inputs on net {net.getName()} {where}")
        element = loads[0]
        if element[1].getId() in visited and element[0] != "lane":
            raise ChainError(f"loop through {element[1].getName()}")
        visited.add(element[1].getId())
        elements.append(element)
        output = element[1].findITerm(element[3])
        net = output.getNet() if output else None
        if net is None:
            raise ChainError(f"{element[1].getName()}/{element[3]} is unconnected")


def describe(elements, enable_port):
    """Records for the definition, with the shift stage each element's output holds."""
    records = []
    stage = 0
    for kind, inst, pin, out_pin in elements:
        cell = inst.getMaster().getName()
        if kind == "flop":
            root = clock_root(inst.findITerm("CLK"))
            source = enable_source(inst.findITerm("SCE"))
            if source != enable_port:
                raise ChainError(f"{inst.getName()}/SCE is driven from {source}, not {enable_port}")
            stage += 1
            edge = "rise"
        elif kind == "latch":
            root = clock_root(inst.findITerm("GATE_N"))
            edge = "low"
        else:
            root = clock_root(inst.findITerm("pix_clk"))
            edge = None
        if root is None:
            raise ChainError(f"no clock port found behind {inst.getName()}")
        records.append({"kind": kind, "instance": inst.getName(), "cell": cell, "clock": root, "edge": edge,
                        "stage": stage, "in": pin, "out": out_pin})
    return records


def lane_chains(block):
    chains = []
    for index in range(LANE_CHAINS):
        records = describe(trace(block, index), "scan_en")
        if not records or records[-1]["kind"] != "latch":
            raise ChainError(f"lane chain {index} does not end in a lockup latch")
        chains.append(records)
    return chains


def top_chains(block, lanes):
    chains = []
    for index in range(TOP_CHAINS):
        records = describe(trace(block, index), "scan_en")
        segments = [record for record in records if record["kind"] == "lane"]
        wanted = (f"u_lane{index // LANE_CHAINS}", f"scan_in[{index % LANE_CHAINS}]")
        if [(record["instance"], record["in"]) for record in segments] != [wanted]:
            raise ChainError(f"chain {index} passes through {[(r['instance'], r['in']) for r in segments]}, "
                             f"expected {wanted}")
        lane = block.findInst(wanted[0])
        source = enable_source(lane.findITerm("scan_en"))
        if source != "scan_en":
            raise ChainError(f"{wanted[0]}/scan_en is driven from {source}")

        # The lane's stages come after the ones before it.
        lane_index = index % LANE_CHAINS
        lane_length = sum(1 for record in lanes[lane_index] if record["kind"] == "flop")
        position = records.index(segments[0])
        segments[0]["lane_chain"] = lane_index
        segments[0]["first"] = segments[0]["stage"] + 1
        for record in records[position:]:
            record["stage"] += lane_length
        chains.append(records)
    return chains


def counts(records, lanes):
    flops = sum(1 for record in records if record["kind"] == "flop")
    latches = sum(1 for record in records if record["kind"] == "latch")
    lane_flops = lane_latches = 0
    for record in records:
        if record["kind"] == "lane":
            lane_flops += sum(1 for item in lanes[record["lane_chain"]] if item["kind"] == "flop")
            lane_latches += sum(1 for item in lanes[record["lane_chain"]] if item["kind"] == "latch")
    return flops, latches, lane_flops, lane_latches


def element_lines(records):
    lines = []
    for record in records:
        if record["kind"] == "lane":
            lines.append(f"lane\t{record['instance']}\t{record['lane_chain']}\t{record['first']}\t{record['stage']}")
        else:
            lines.append("\t".join((record["kind"], str(record["stage"]), record["instance"], record["cell"],
                                    record["clock"], record["edge"])))
    return lines


HEADER = """\
# Chains are listed from scan-in to scan-out, one record a line, fields separated by tabs.
# scan_enable PORT VALUE and test_mode PORT VALUE select shift, and each hold PORT VALUE is another port held
# through shift and capture. The shift_clock ports are pulsed with one waveform.
# flop STAGE INSTANCE CELL CLOCK rise: a scan flip-flop (SCD scan data, SCE scan enable) on the rising edge.
# latch STAGE INSTANCE CELL CLOCK low: a lockup latch, transparent while its clock is low, so it opens on
# the falling edge and holds from the rising edge. It keeps the stage of the flop that launches into it and
# so counts no shift cycle.
# lane INSTANCE LANE_CHAIN FIRST LAST: the chain passes through that lane chain (listed at the end with the
# lane's own instance names), which holds stages FIRST to LAST.
# STAGE is the number of shift cycles from scan-in to the element's output, and length is the chain's
# number of shift cycles from scan-in to scan-out. CLOCK is the clock port behind the element's clock pin.
"""


def write(path, design, sources, chains, lanes, lane_design):
    clocks = sorted({record["clock"] for records in chains for record in records})
    lines = [f"# Generated by scripts/scan/write_chains.py from {' and '.join(sources)}",
             HEADER.rstrip("\n"),
             f"design\t{design}",
             "scan_enable\tscan_en\t1",
             "test_mode\tscan_mode\t1"]
    lines += [f"hold\t{port}\t{value}" for port, value in HOLDS[design]]
    lines += [f"shift_clock\t{clock}" for clock in clocks]
    lines += [f"chains\t{len(chains)}", ""]
    for index, records in enumerate(chains):
        flops, latches, lane_flops, lane_latches = counts(records, lanes)
        lines += [f"chain\t{index}",
                  f"scan_in\tscan_in[{index}]",
                  f"scan_out\tscan_out[{index}]",
                  f"length\t{flops + lane_flops}",
                  f"flops\t{flops + lane_flops}",
                  f"lockup_latches\t{latches + lane_latches}"]
        if lane_design:
            lines += [f"own_flops\t{flops}", f"own_lockup_latches\t{latches}"]
        lines += element_lines(records) + ["end", ""]
    if lane_design:
        for index, records in enumerate(lanes):
            flops = sum(1 for record in records if record["kind"] == "flop")
            lines += [f"lane_chain\t{index}",
                      f"design\t{lane_design}",
                      f"scan_in\tscan_in[{index}]",
                      f"scan_out\tscan_out[{index}]",
                      f"length\t{flops}",
                      f"flops\t{flops}",
                      f"lockup_latches\t{len(records) - flops}"]
            lines += element_lines(records) + ["end", ""]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


def load(path):
    if not Path(path).is_file():
        raise ChainError(f"database {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def check_ports(block, level):
    for port in ["scan_en", "scan_mode"] + [port for port, _ in HOLDS[level]]:
        if block.findBTerm(port) is None:
            raise ChainError(f"no port {port}")


def chains_of(args, damage=None):
    """Chains and lane chains of the level, after an optional damage to the level's own block."""
    if args.level == "csc_lane":
        block = load(args.database)
        check_ports(block, args.level)
        if damage:
            damage(block)
        lanes = lane_chains(block)
        return lanes, lanes
    if not args.lane:
        raise ChainError("the top needs the lane's database (--lane)")
    lanes = lane_chains(load(args.lane))
    block = load(args.database)
    check_ports(block, args.level)
    if damage:
        damage(block)
    return top_chains(block, lanes), lanes


def flop_at(records, stage):
    return next(record["instance"] for record in records if record["kind"] == "flop" and record["stage"] == stage)


def self_test(args, chains):
    """Damaged copies of the level held in memory, which the trace must reject."""
    stage = 20
    broken = flop_at(chains[0], stage)
    pair = [flop_at(chains[c], stage) for c in (0, 1)]

    def break_link(block):
        block.findInst(broken).findITerm("SCD").disconnect()

    def swap_links(block):
        pins = [block.findInst(name).findITerm("SCD") for name in pair]
        nets = [pin.getNet() for pin in pins]
        for pin, net in zip(pins, reversed(nets)):
            pin.disconnect()
            pin.connect(net)

    rejected = 0
    for what, damage in ((f"SCD of {broken} disconnected", break_link),
                         (f"SCD of {pair[0]} and {pair[1]} swapped", swap_links)):
        try:
            chains_of(args, damage)
            print(f"self-test: {what}, and the trace passed")
        except ChainError as error:
            print(f"self-test: {what}, rejected with: {error}")
            rejected += 1
    return rejected == 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("csc_lane", "csc_top"))
    parser.add_argument("database")
    parser.add_argument("--lane", help="the lane's database, for the chains inside each lane")
    parser.add_argument("--out", help="definition file (default build/views/LEVEL.scan_chains)")
    parser.add_argument("--self-test", action="store_true",
                        help="trace damaged copies in memory and pass only if each is rejected; writes nothing")
    args = parser.parse_args()
    out = args.out or ROOT / "build" / "views" / f"{args.level}.scan_chains"
    lane_design = "csc_lane" if args.level == "csc_top" else None
    sources = [relative(args.database)] + ([relative(args.lane)] if lane_design and args.lane else [])

    try:
        chains, lanes = chains_of(args)
    except ChainError as error:
        print(f"SCAN CHAINS FAIL {args.level}: {error}")
        return 1

    if args.self_test:
        if self_test(args, chains):
            print(f"SCAN CHAINS SELF-TEST PASS {args.level}: every damaged copy was rejected")
            return 0
        print(f"SCAN CHAINS SELF-TEST FAIL {args.level}: a damaged copy was traced as a chain")
        return 1

    lengths = []
    for index, records in enumerate(chains):
        flops, latches, lane_flops, lane_latches = counts(records, lanes)
        lengths.append(flops + lane_flops)
        inside = f" ({flops} own, {lane_flops} in lane chain {index % LANE_CHAINS})" if lane_design else ""
        print(f"chain {index:2d}: {flops + lane_flops} flops{inside}, {latches + lane_latches} lockup latches")
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) for length in lengths) / mean
    write(out, args.level, sources, chains, lanes, lane_design)
    print(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, mean {mean:.1f}, "
          f"widest {100 * spread:.2f}% from it; written to {relative(out)}")
    return 0


sys.exit(main())

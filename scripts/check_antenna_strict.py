# Antenna ratios under a stricter copy of the kit's antenna deck, which credits a diode or driver to a layer
# only where that layer or a lower one joins it to the gate
import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2"
DEFAULT_GDS = [RESULTS / "csc_top/base/6_final.gds", RESULTS / "csc_lane/base/6_final.gds"]
DEFAULT_OUT = ROOT / "build/antenna_strict"
DECK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

RULE_RATIO = 200.0
ALLOWED_RATIO = 220.0
METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
LAYER_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_NAMES = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{name}" for rule in "be" for name in LAYER_NAMES]
              + [f"Ant.{rule}_{name}" for rule in "df" for name in VIA_NAMES])

# The stricter copy, exactly as 'signoff help closing' gives it for ihp-sg13g2
SED_EXPRESSIONS = [
    "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/",
    f"s|^ *script_dir = .*|script_dir = '{DECK_DIR}'|",
]
STRICT_MARKS = [
    "put('has_diode', 0)",
    "{ \"d\" => diode, var => eval(layer.to_s) }",
    "area(d) > 0.16 ? 0 : area(#{var}) / area",
    f"script_dir = '{DECK_DIR}'",
]


class CheckError(Exception):
    pass


def make_deck(folder):
    """Writes the stricter deck and proves that every edit took."""
    kit_deck = DECK_DIR / "antenna.drc"
    if not kit_deck.is_file():
        raise CheckError(f"no antenna deck at {kit_deck}")
    command = ["sed"] + [argument for expression in SED_EXPRESSIONS for argument in ("-e", expression)]
    result = subprocess.run(command + [str(kit_deck)], capture_output=True, text=True)
    if result.returncode:
        raise CheckError(f"sed failed on {kit_deck}: {result.stderr.strip()}")
    missing = [mark for mark in STRICT_MARKS if mark not in result.stdout]
    if missing:
        raise CheckError(f"the kit's deck no longer takes the stricter edits; missing in the copy: {missing}")
    deck = folder / "antenna_strict.drc"
    deck.write_text(result.stdout)
    return deck


def top_cell(gds):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    layout.read(str(gds), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{gds} has {len(tops)} top cells")
    return tops[0].name


def run_deck(deck, gds, folder, threads, timeout_minutes):
    """Runs the deck on one GDS and returns the report's path."""
    cell = top_cell(gds)
    report = (folder / f"{cell}.lyrdb").resolve()
    log = folder / f"{cell}.log"
    report.unlink(missing_ok=True)
    # The deck resolves a relative report path against the GDS's folder, so every path is absolute.
    command = ["klayout", "-b", "-r", str(deck.resolve()), "-rd", f"input={Path(gds).resolve()}",
               "-rd", f"topcell={cell}", "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout_minutes * 60)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{cell}: the deck ran past {timeout_minutes} minutes (log {log})")
    text = log.read_text()
    if result.returncode or "ERROR" in text:
        raise CheckError(f"{cell}: klayout ended with code {result.returncode} (log {log})")
    if not report.is_file():
        raise CheckError(f"{cell}: the deck wrote no report (log {log})")
    return cell, report


def read_report(report):
    """Gate shapes of the report, each with its rules and its cumulative metal and via ratios."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{report}: {error}")
    names = {element.findtext("name") for element in root.iter("category")}
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        raise CheckError(f"{report}: no category {', '.join(missing)}")

    gates = {}
    items = root.find("items")
    if items is None:
        raise CheckError(f"{report}: no item list")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in CATEGORIES:
            raise CheckError(f"{report}: item of unknown category {category!r}")
        shape = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if text.startswith(("polygon: ", "box: ")):
                shape = text.split(": ", 1)[1]
            elif found:
                ratios[found.group(1)] = float(found.group(2))
            else:
                raise CheckError(f"{report}: unread value {text!r} in {category}")
        if shape is None:
            raise CheckError(f"{report}: item of {category} without a shape")
        points = [tuple(map(float, point.split(","))) for point in shape.strip("()").split(";")]
        gate = gates.setdefault(shape, {"rules": set(), "ratios": ratios, "points": points})
        gate["rules"].add(category)
        gate["ratios"].update(ratios)
    for shape, gate in gates.items():
        ratios = gate["ratios"]
        needed = [f"{name}_ratio" for name in METALS + VIAS]
        if any(rule.startswith(("Ant.b", "Ant.d")) for rule in gate["rules"]):
            if [name for name in needed if name not in ratios]:
                raise CheckError(f"{report}: gate {shape} lacks ratios {[n for n in needed if n not in ratios]}")
        gate["metal"] = sum(ratios.get(f"{name}_ratio", 0.0) for name in METALS)
        gate["via"] = sum(ratios.get(f"{name}_ratio", 0.0) for name in VIAS)
        xs = [point[0] for point in gate["points"]]
        ys = [point[1] for point in gate["points"]]
        gate["centre"] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return gates


def judge(cell, gates, quiet=False):
    """Prints the gates over the rule and returns (gates over the allowance or another rule, gates within it)."""
    over, within = [], []
    for shape, gate in sorted(gates.items(), key=lambda entry: -entry[1]["metal"]):
        metal_only = all(rule.startswith("Ant.b_") for rule in gate["rules"])
        if metal_only and gate["metal"] <= ALLOWED_RATIO:
            within.append(gate)
            verdict = "within the allowance"
        else:
            over.append(gate)
            verdict = "FAIL"
        if not quiet:
            x, y = gate["centre"]
            rules = ", ".join(sorted(gate["rules"]))
            print(f"{cell}: gate at ({x:.2f}, {y:.2f}) um, metal ratio {gate['metal']:.1f}, "
                  f"via ratio {gate['via']:.1f}, {rules}: {verdict}")
    print(f"{cell}: {len(gates)} gate shapes over a rule, {len(over)} failing, {len(within)} between "
          f"{RULE_RATIO:g} and {ALLOWED_RATIO:g}")
    return over, within


def check(paths, folder, threads, timeout_minutes, quiet=False):
    """Runs the deck on every GDS at once and returns the gates that fail and those within the allowance."""
    folder.mkdir(parents=True, exist_ok=True)
    deck = make_deck(folder)
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"no GDS at {path}")
    with ThreadPoolExecutor(len(paths)) as pool:
        runs = list(pool.map(lambda path: run_deck(deck, path, folder, threads, timeout_minutes), paths))
    over, within = [], []
    for cell, report in runs:
        failing, allowed = judge(cell, read_report(report), quiet)
        over += failing
        within += allowed
    return over, within


def probe(path, ratios, late_diode=False):
    """A GDS of single gates whose poly pad carries a Metal1 plate of the given antenna ratio. With late_diode,
    the last plate reaches a diffusion through Metal2 alone, which the kit's deck credits to Metal1 too."""
    table = (DECK_DIR.parent.parent / "sg13g2.lyp").read_text()
    layers = {}
    for name in ("Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2"):
        found = re.search(rf"<name>{name}.drawing</name>\s*<source>(\d+)/(\d+)", table)
        if not found:
            raise CheckError(f"no {name}.drawing in the kit's layer table")
        layers[name] = (int(found.group(1)), int(found.group(2)))
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_probe")
    index = {name: layout.layer(*source) for name, source in layers.items()}

    def box(name, *corners):
        cell.shapes(index[name]).insert(db.DBox(*corners))

    gate_area = 0.5
    for number, ratio in enumerate(ratios):
        x = number * 20.0
        box("Activ", x, 0.0, x + 1.5, 1.0)
        box("GatPoly", x + 0.5, -0.5, x + 1.0, 3.0)
        box("GatPoly", x, 2.0, x + 1.5, 3.0)
        box("Cont", x + 0.67, 2.42, x + 0.83, 2.58)
        box("Metal1", x, 2.0, x + 2.0, 2.0 + ratio * gate_area / 2.0)

    if late_diode:
        x = (len(ratios) - 1) * 20.0
        box("Activ", x + 5.0, 0.0, x + 6.0, 1.0)
        box("Cont", x + 5.42, 0.42, x + 5.58, 0.58)
        box("Metal1", x + 5.2, 0.2, x + 5.8, 0.8)
        box("Via1", x + 5.4, 0.4, x + 5.6, 0.6)
        box("Via1", x + 0.9, 2.9, x + 1.1, 3.1)
        box("Metal2", x + 0.8, 0.3, x + 1.2, 3.2)
        box("Metal2", x + 0.8, 0.3, x + 5.7, 0.7)
    layout.write(str(path))


def run_self_test(threads):
    """Gates of ratio 100, 210 and 500, the last with a diode joined on Metal2 only, must fail on the 500 alone
    and list the 210; without the 500 they pass, and a cut-off report must not parse."""
    failures = []
    with tempfile.TemporaryDirectory() as temporary:
        folder = Path(temporary)
        bad = folder / "bad" / "antenna_probe.gds"
        good = folder / "good" / "antenna_probe.gds"
        for path, ratios, late_diode in ((bad, [100, 210, 500], True), (good, [100, 210], False)):
            path.parent.mkdir()
            probe(path, ratios, late_diode)
        over, within = check([bad], folder / "bad", threads, 5)
        if [round(gate["metal"]) for gate in over] != [500] or [round(gate["metal"]) for gate in within] != [210]:
            failures.append("the probe with a gate at 500 behind a Metal2 diode did not fail on it alone")
        over, within = check([good], folder / "good", threads, 5)
        if over or [round(gate["metal"]) for gate in within] != [210]:
            failures.append("the probe without the gate at 500 did not pass")
        report = folder / "good" / "antenna_probe.lyrdb"
        text = report.read_text()
        report.write_text(text[: len(text) // 2])
        try:
            read_report(report)
            failures.append("a report cut in half was read")
        except CheckError as error:
            print(f"cut-off report refused: {error}")
    for failure in failures:
        print(f"self-test: {failure}")
    print("self-test " + ("FAIL" if failures else "PASS: the gate at 500 behind a Metal2 diode fails, the one at "
                                                   "210 is listed, the cut-off report is refused"))
    return 1 if failures else 0


def main(argv):
    parser = argparse.ArgumentParser(description="antenna ratios under the stricter copy of the kit's deck")
    parser.add_argument("gds", nargs="*", default=[str(path) for path in DEFAULT_GDS])
    parser.add_argument("--out", default=str(DEFAULT_OUT), help="folder for the deck, its logs and reports")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=90, help="minutes a run may take")
    parser.add_argument("--self-test", action="store_true", help="check made-up gates of known ratio instead")
    arguments = parser.parse_args(argv)
    try:
        if arguments.self_test:
            return run_self_test(arguments.threads)
        over, within = check([Path(path) for path in arguments.gds], Path(arguments.out), arguments.threads,
                             arguments.timeout)
    except CheckError as error:
        print(f"check_antenna_strict: {error}")
        return 1
    print(f"antenna ratios: {len(over)} gate shapes failing, {len(within)} within {ALLOWED_RATIO:g}: "
          + ("FAIL" if over else "PASS"))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

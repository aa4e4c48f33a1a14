#!/usr/bin/env python3
"""Pixel clock period of the design files, the sign-off configurations and the flow, from constraints/pixel_clock.tcl."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_FILE = Path("constraints/pixel_clock.tcl")
CONFIGS = [Path("flow/csc_top/config.mk"), Path("flow/csc_lane/config.mk")]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CLOCK = "pix_clk"

# design file of each sign-off configuration: its grade, and for a generated file the one it copies
DESIGNS = {
    Path("designs/csc_top.json"): ("g115", None),
    Path("designs/csc_lane.json"): ("g115", None),
    Path("designs/csc_top_g125.json"): ("g125", Path("designs/csc_top.json")),
    Path("designs/csc_lane_g125.json"): ("g125", Path("designs/csc_lane.json")),
}
SIGNOFF_CONFIGS = [Path("signoff/csc_top.toml"), Path("signoff/csc_lane.toml"),
                   Path("signoff/csc_top_g125.toml"), Path("signoff/csc_lane_g125.toml")]
GENERATED = "written by scripts/pixel_period.py --write from {source} with the {grade} pixel period; edit that file"


def read_period(root, grade=None):
    """The period that the constraints take for a grade, or for the built one when grade is None."""
    script = (f"set pixel_grade {grade}\n" if grade else "") + f"source {root / PERIOD_FILE}\nputs $pixel_period\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    except FileNotFoundError:
        raise SystemExit("pixel_period: tclsh not found")
    if result.returncode or not re.fullmatch(r"[0-9.]+\n", result.stdout):
        raise SystemExit(f"pixel_period: {PERIOD_FILE} gives no period for grade {grade or '(built)'}\n"
                         f"{result.stderr}")
    return float(result.stdout)


def pixel_clock(design, path):
    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == CLOCK]
    if len(clocks) != 1:
        raise SystemExit(f"pixel_period: {path} has {len(clocks)} clocks on port {CLOCK}, not one")
    return clocks[0]


def expected(root, path):
    """The text that the design file must hold."""
    grade, source = DESIGNS[path]
    design = json.loads((root / (source or path)).read_text())
    design.pop("generated", None)
    if source:
        design = {"generated": GENERATED.format(source=source, grade=grade), **design}
        design["flow"]["sdc"] = [re.sub(r"_g\d+\.sdc$", f"_{grade}.sdc", sdc) for sdc in design["flow"]["sdc"]]
    clock = pixel_clock(design, path)
    clock["period_ns"] = read_period(root, grade)
    clock["target_ns"] = clock["period_ns"]
    return json.dumps(design, indent=2) + "\n"


def synthesis_period(config, overrides):
    command = ["make", "--no-print-directory", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={ROOT / config}",
               f"WORK_HOME={ROOT / 'build/flow'}", *overrides, "print-ABC_CLOCK_PERIOD_IN_PS"]
    result = subprocess.run(command, capture_output=True, text=True)
    match = re.search(r"^ABC_CLOCK_PERIOD_IN_PS: (\d+)$", result.stdout, re.M)
    if result.returncode or not match:
        raise SystemExit(f"pixel_period: no ABC_CLOCK_PERIOD_IN_PS from {config}\n{result.stderr}")
    return int(match[1])


def configuration(root, path):
    """A sign-off configuration with its included files' modes and variables, and each mode's SDC paths with the
    variables put in, as the sign-off reads them. The included files are listed too."""
    config = tomllib.loads((root / path).read_text())
    includes = config.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    variables = dict(config.get("vars", {}))
    modes = list(config.get("mode", []))
    for include in includes:
        part = tomllib.loads((root / include).read_text())
        variables.update(part.get("vars", {}))
        modes += part.get("mode", [])
    for mode in modes:
        sdcs = []
        for sdc in mode["sdc"]:
            for name, value in variables.items():
                sdc = sdc.replace(f"${name}", value)
            if "$" in sdc:
                raise SystemExit(f"pixel_period: {path} mode {mode['name']} names an SDC with an unknown variable: {sdc}")
            sdcs.append(sdc)
        mode["sdc"] = sdcs
    config["mode"] = modes
    config["included"] = [Path(include) for include in includes]
    return config


def configuration_misses(root, path):
    """Each mode's SDC names the grade of the configuration's design file."""
    config = configuration(root, path)
    if not config["mode"]:
        return [f"{path}: no mode, in the file or the files it includes"]
    design = Path(config["design"])
    if design not in DESIGNS:
        return [f"{path}: design {design} has no grade in scripts/pixel_period.py"]
    grade = DESIGNS[design][0]
    misses = []
    for mode in config.get("mode", []):
        for sdc in mode["sdc"]:
            named = re.findall(r"^set pixel_grade (\w+)\s*$", (root / sdc).read_text(), re.M)
            if named != [grade]:
                misses.append(f"{path}: mode {mode['name']} reads {sdc}, which names grade "
                              f"{' '.join(named) or 'none'}, not {grade} of {design}")
    return misses


def check(root, overrides=()):
    misses = []
    for path in DESIGNS:
        if (root / path).read_text() != expected(root, path):
            clock = pixel_clock(json.loads((root / path).read_text()), path)
            misses.append(f"{path}: differs from what --write gives ({CLOCK} period_ns {clock.get('period_ns')}, "
                          f"target_ns {clock.get('target_ns')}, grade {DESIGNS[path][0]} "
                          f"{read_period(root, DESIGNS[path][0])} ns)")
    for path in SIGNOFF_CONFIGS:
        misses += configuration_misses(root, path)
    built = round(read_period(root) * 1000)
    for config in CONFIGS:
        picoseconds = synthesis_period(config, overrides)
        if picoseconds != built:
            misses.append(f"{config}: ABC_CLOCK_PERIOD_IN_PS is {picoseconds}, not the built grade's {built}")
    for miss in misses:
        print(f"FAIL {miss}")
    if not misses:
        print(f"pixel_period: {len(DESIGNS)} design files, {len(SIGNOFF_CONFIGS)} configurations' SDC and "
              f"{len(CONFIGS)} synthesis periods ({built} ps) agree with {PERIOD_FILE}")
    return not misses


def self_test():
    """The check fails on copies with a changed design file, configuration or synthesis period."""
    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch)
        sdcs = [Path(sdc) for config in SIGNOFF_CONFIGS for mode in configuration(ROOT, config)["mode"]
                for sdc in mode["sdc"]]
        included = {path for config in SIGNOFF_CONFIGS for path in configuration(ROOT, config)["included"]}
        files = [PERIOD_FILE, *DESIGNS, *SIGNOFF_CONFIGS, *sorted(included), *sorted(set(sdcs))]
        for path in files:
            (copy / path).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(ROOT / path, copy / path)
        if not check(copy):
            print("pixel_period self-test: the check failed the unchanged copy")
            return False

        generated = Path("designs/csc_lane_g125.json")
        design = json.loads((copy / generated).read_text())
        pixel_clock(design, generated)["target_ns"] = 8.695
        (copy / generated).write_text(json.dumps(design, indent=2) + "\n")
        source = Path("designs/csc_top.json")
        design = json.loads((copy / source).read_text())
        design["bench"]["seconds"] += 1
        (copy / source).write_text(json.dumps(design, indent=2) + "\n")
        config = Path("signoff/csc_top_g125.toml")
        changed = (copy / config).read_text().replace("csc_top_g125.sdc", "csc_top_g115.sdc")
        if changed == (copy / config).read_text():
            print(f"pixel_period self-test: {config} names no csc_top_g125.sdc to change")
            return False
        (copy / config).write_text(changed)
        failed = {line for line in capture(check, copy) if line.startswith("FAIL ")}
        for path in (generated, Path("designs/csc_top_g125.json"), config):
            if not any(line.startswith(f"FAIL {path}:") for line in failed):
                print(f"pixel_period self-test: the check passed the changed copy of {path}")
                return False
        for path in files:
            shutil.copyfile(ROOT / path, copy / path)

        if check(copy, ["ABC_CLOCK_PERIOD_IN_PS=8695"]):
            print("pixel_period self-test: the check passed a synthesis period of 8695 ps")
            return False
    print("pixel_period self-test: the check failed every changed copy, as it must")
    return True


def capture(function, *args):
    """The lines that function prints, printed too."""
    with tempfile.TemporaryFile("w+") as output:
        saved, sys.stdout = sys.stdout, output
        try:
            function(*args)
        finally:
            sys.stdout = saved
        output.seek(0)
        lines = output.read().splitlines()
    print("\n".join(lines))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true", help="write each grade's period into its design files")
    action.add_argument("--check", action="store_true", help="fail where a file disagrees with the constraints")
    action.add_argument("--self-test", action="store_true", help="the check, seen to fail on changed copies")
    args = parser.parse_args()

    if args.write:
        for path, (grade, _) in DESIGNS.items():
            (ROOT / path).write_text(expected(ROOT, path))
            print(f"pixel_period: {path} {CLOCK} at {read_period(ROOT, grade)} ns ({grade})")
        return 0
    if args.check:
        return 0 if check(ROOT) else 1
    return 0 if self_test() else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Run one stage of the ORFS flow for a level when the content of its inputs has changed.

A stage's inputs are the values of the ORFS variables that the flow's variable table assigns to that
stage, every variable that the level's configuration sets, the files those values name, the shared
helpers in flow/common and the level's own scripts (after synthesis), the tool versions and the stamp
of the stage before it.
Their hash is stamped into the build folder when the stage passes, so that a later run repeats the
stage only when one of them has changed, whatever the files' dates. Paths in the checkout and the build
folder are hashed relative to the checkout, so that another clone of the same commit with the same build
folder content repeats nothing.
"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import yaml

FLOW_DIR = Path(__file__).resolve().parent
ROOT = FLOW_DIR.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
WORK_HOME = ROOT / "build" / "flow"
# Runs repeat exactly only at one thread count, so it is part of every stamp. Releases run at 8.
NUM_CORES = os.environ.get("CSC_FLOW_CORES", "8")

LEVELS = {"lane": "csc_lane", "top": "csc_top"}

# Corners of the extracted views and timing runs, with the capacitance scale of each: the kit's
# extraction rules are nominal only, so the slow and fast corners take the spread of its other sets.
# The scales stand in common/corner_scales, which the Tcl hooks read too.
_scales = (FLOW_DIR / "common" / "corner_scales").read_text().split()
CORNER_SCALES = {corner: float(scale) for corner, scale in zip(_scales[0::2], _scales[1::2])}
if len(_scales) % 2 or list(CORNER_SCALES) != ["slow", "typ", "fast"]:
    raise SystemExit(f"stage: corner_scales must give slow, typ and fast in turn, not {_scales}")

# Modes of the constraints; flow leaves the scan controls free, so its views hold the arcs of all four
# modes, which is what the level above reads.
MODES = ("func", "shift", "capture", "mbist")

# stage: (stage before it, ORFS stages whose variables count, ORFS targets, checks run afterwards)
STAGES = {
    "synth": (None, ["synth"], ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], []),
    "floorplan": ("synth", ["floorplan"], ["do-floorplan"], []),
    "gpl": ("floorplan", ["place"],
            ["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"],
            ["common/gpl_check.tcl"]),
    "place": ("gpl", ["place"],
              ["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"],
              ["common/place_review.tcl"]),
    "cts": ("place", ["cts"], ["do-4_1_cts", "do-4_cts"], []),
    "grt": ("cts", ["grt"], ["do-5_1_grt"], []),
    "route": ("grt", ["route"], ["do-5_2_route"], []),
    "eco": ("route", ["route"], [], []),
    "final": ("eco", ["route", "final"],
              ["do-5_3_fillcell", "do-5_route", "do-5_route.sdc", "do-6_1_fill", "do-6_1_fill.sdc",
               "do-6_final.sdc", "do-6_report", "do-gds"],
              ["common/gds_pins.py"]),
    "timing": ("final", ["final"], [], []),
    "views": ("final", ["generate_abstract"], [], []),
    "handoff": ("views", ["generate_abstract"], [], []),
    # a grade's probe: views and timing of the database after the tree, on estimated parasitics
    "cts_views": ("cts", ["generate_abstract"], [], []),
    "cts_timing": ("cts", ["cts"], [], []),
}

# The top's netlist is read into OpenROAD only once the lane's views exist, so its floorplan stage
# starts there and rests on the lane's views stamp too.
TARGETS = {
    ("top", "synth"): ["do-yosys-canonicalize", "do-yosys"],
    ("top", "floorplan"): ["do-1_synth", "do-floorplan"],
}
CROSS_LEVEL = {("top", "floorplan"): ("lane", "views")}


FLAT_SCRIPTS = ("flat_timing.tcl", "corner_liberty.tcl", "parasitic_annotation.tcl")

# FLOW_VARIANT of the run; base keeps the folders that every release used.
VARIANT = "base"


def stamp_path(level, stage):
    folder = WORK_HOME / "stamps" / LEVELS[level]
    if VARIANT != "base":
        folder = folder / VARIANT
    return folder / f"{stage}.sha256"


OVERRIDES = []


def orfs_command(level, targets, extra=()):
    config = FLOW_DIR / LEVELS[level] / "config.mk"
    # -j1: a parallel make of the project hands its job slots down, and ORFS's stage targets must run in order.
    return ["make", "-j1", "--no-print-directory", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={config}",
            f"WORK_HOME={WORK_HOME}", f"NUM_CORES={NUM_CORES}", *OVERRIDES, *extra, *targets]


def stage_variables(orfs_stages):
    table = yaml.safe_load((FLOW_HOME / "scripts" / "variables.yaml").read_text())
    names = []
    for name, entry in table.items():
        stages = entry.get("stages")
        if not stages or "All stages" in stages or set(stages) & set(orfs_stages):
            names.append(name)
    return names


def config_variables(level):
    names = set()
    for path in [FLOW_DIR / LEVELS[level] / "config.mk", FLOW_DIR / "sizes.mk"]:
        names.update(re.findall(r"^export\s+(\w+)", path.read_text(), re.M))
    return sorted(names)


def variable_values(level, names):
    result = subprocess.run(orfs_command(level, [f"print-{name}" for name in names]),
                            capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            values[name] = value.strip()
    missing = set(names) - set(values)
    if missing:
        raise SystemExit(f"stage: ORFS printed no value for {sorted(missing)}")
    return values


def checkout_relative(text):
    """Text with the checkout's and the build folder's absolute paths made relative to the checkout."""
    for folder, relative in ((WORK_HOME.resolve(), "build/flow"), (WORK_HOME, "build/flow"), (ROOT, ".")):
        text = re.sub(re.escape(str(folder)) + r"(?=/|\s|$)", relative, text)
    return text


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def input_hash(level, stage):
    before, orfs_stages, _, checks = STAGES[stage]
    digest = hashlib.sha256()
    names = sorted(set(stage_variables(orfs_stages)) | set(config_variables(level)))
    values = variable_values(level, names)
    for name in names:
        digest.update(f"{name}={checkout_relative(values[name])}\n".encode())
        # Build products count through the stamps of the stages that made them.
        for token in values[name].split():
            if os.path.isfile(token) and not Path(token).resolve().is_relative_to(WORK_HOME.resolve()):
                digest.update(f"{checkout_relative(token)}:{file_digest(token)}\n".encode())
                # An SDC's parts stand in the folder of the same name beside it, and the Tcl files beside it
                # (the pixel periods) are sourced by those parts.
                parts = Path(token).with_suffix("")
                if token.endswith(".sdc") and parts.is_dir():
                    for part in sorted(parts.glob("*")) + sorted(Path(token).parent.glob("*.tcl")):
                        digest.update(f"{checkout_relative(str(part))}:{file_digest(part)}\n".encode())
    # Scripts that hooks source in turn count too, with the rest of the level's folder.
    if before:
        for path in sorted((FLOW_DIR / "common").glob("*")) + sorted((FLOW_DIR / LEVELS[level]).glob("*")):
            digest.update(f"{path.name}:{file_digest(path)}\n".encode())
    # The top's routed repair runs the flat timing script and what it sources.
    if (level, stage) == ("top", "eco"):
        for name in FLAT_SCRIPTS:
            digest.update(f"{name}:{file_digest(ROOT / 'scripts' / name)}\n".encode())
    digest.update(repr((STAGES[stage], TARGETS.get((level, stage)), CORNER_SCALES, MODES)).encode())
    for tool in (["openroad", "-version"], ["yosys", "-V"]):
        digest.update(subprocess.run(tool, capture_output=True, text=True).stdout.encode())
    upstream = [(level, before)] if before else []
    if (level, stage) in CROSS_LEVEL:
        upstream.append(CROSS_LEVEL[(level, stage)])
        # A variant's top may rest on lane views from the database after the tree.
        if VARIANT != "base" and not stamp_path(*upstream[-1]).exists() and stamp_path("lane", "cts_views").exists():
            upstream[-1] = ("lane", "cts_views")
    for up_level, up_stage in upstream:
        path = stamp_path(up_level, up_stage)
        if not path.exists():
            raise SystemExit(f"stage: {LEVELS[up_level]} {up_stage} has not passed yet")
        digest.update(path.read_bytes())
    digest.update(f"NUM_CORES={NUM_CORES}\n".encode())
    return digest.hexdigest()


def run(command, env=None):
    print("+", " ".join(command), flush=True)
    return subprocess.run(command, env=env).returncode


def run_script(level, script, stem, env, extra=()):
    return run(orfs_command(level, ["run"], [f"RUN_SCRIPT={FLOW_DIR / script}",
                                            f"RUN_LOG_NAME_STEM={stem}", *extra]), env)


def results_dir(level):
    return WORK_HOME / "results" / "ihp-sg13g2" / LEVELS[level] / VARIANT


def corner_spefs(level):
    """SPEF of each corner from the final report's nominal extraction."""
    nominal = (results_dir(level) / "6_final.spef").read_text()
    if "*C_UNIT 1 PF" not in nominal:
        raise SystemExit("stage: 6_final.spef has no '*C_UNIT 1 PF' line to scale")
    for corner, scale in CORNER_SCALES.items():
        path = results_dir(level) / f"6_final_{corner}.spef"
        path.write_text(nominal.replace("*C_UNIT 1 PF", f"*C_UNIT {scale} PF", 1))
    return 0


def draw_outline(level):
    """prBoundary of a level with a notch drawn as its L, in place of the die's box."""
    values = variable_values(level, ["CSC_NOTCH_X", "CSC_LOWER_LEG"])
    if not values["CSC_NOTCH_X"]:
        return 0
    return run([sys.executable, str(FLOW_DIR / "common" / "gds_boundary.py"),
                str(results_dir(level) / "6_final.gds"), values["CSC_NOTCH_X"], values["CSC_LOWER_LEG"]])


def flat_hold_runs(level, env):
    """Flat hold of the routed top with its lanes' netlists under Liberty 0.1.4, a mode a session at the fast
    corner, for the routed repair's targets (scripts/flat_timing.tcl writes the endpoints under margin)."""
    if "PDK_ROOT" not in env:
        print("stage: no PDK_ROOT in the environment for the flat hold runs", file=sys.stderr)
        return 1
    results, lane = results_dir(level), results_dir("lane")
    logs = WORK_HOME / "logs" / "ihp-sg13g2" / LEVELS[level] / VARIANT
    reports = WORK_HOME / "reports" / "ihp-sg13g2" / LEVELS[level] / VARIANT
    logs.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        endpoints = results / f"5_2_eco_flat_{mode}.tsv"
        endpoints.unlink(missing_ok=True)
        run_env = dict(env, SIGNOFF_MODE=mode, FLAT_CORNER="fast", FLAT_CLOCKS="propagated",
                       FLAT_LIBERTY_REVISION="0.1.4", FLAT_SDC=str(ROOT / "constraints" / "csc_top.sdc"),
                       FLAT_TOP_NETLIST=str(results / "5_2_eco.v"), FLAT_TOP_SPEF=str(results / "5_2_eco_fast.spef"),
                       FLAT_LANE_NETLIST=str(lane / "csc_lane.v"), FLAT_LANE_SPEF=str(lane / "6_final_fast.spef"),
                       FLAT_REPORTS=str(reports / f"5_2_eco_flat_{mode}"), FLAT_ENDPOINTS=str(endpoints))
        command = ["sta", "-no_init", "-exit", str(ROOT / "scripts" / "flat_timing.tcl")]
        print("+", " ".join(command), f"(mode {mode})", flush=True)
        with open(logs / f"5_2_eco_flat_{mode}.log", "w") as handle:
            code = subprocess.run(command, env=run_env, stdout=handle, stderr=subprocess.STDOUT).returncode
        # The run fails its own verdict on the misses that the repair is to mend, so only a crash or a list
        # without its closing count stops the stage.
        lines = endpoints.read_text().splitlines() if endpoints.exists() else []
        if code not in (0, 1) or not lines or not lines[-1].startswith("end\t"):
            print(f"stage: flat hold run of mode {mode} gave no endpoint list (exit {code}); see "
                  f"{logs / f'5_2_eco_flat_{mode}.log'}", file=sys.stderr)
            return code or 1
    return 0


def run_stage(level, stage):
    _, _, targets, checks = STAGES[stage]
    targets = TARGETS.get((level, stage), targets)
    env = dict(os.environ, TMPDIR="/tmp", QT_QPA_PLATFORM="offscreen")
    if stage == "timing":
        # Each mode and corner in a session of its own, on the routed database and its extraction
        for mode in MODES:
            for corner in ("slow", "fast"):
                code = run_script(level, "common/route_timing.tcl", f"timing_{mode}_{corner}",
                                  dict(env, CSC_VIEW_MODE=mode), [f"CORNERS={corner}"])
                if code:
                    return code
        return 0
    if stage == "cts_timing":
        # Modes at the pixel clock, each with a corner in a session of its own
        for mode in ("func", "capture", "mbist"):
            for corner in ("slow", "fast"):
                code = run_script(level, "common/route_timing.tcl", f"4_timing_{mode}_{corner}",
                                  dict(env, CSC_VIEW_MODE=mode, CSC_SESSION_STAGE="4_cts"),
                                  [f"CORNERS={corner}"])
                if code:
                    return code
        return 0
    if stage == "cts_views":
        for corner in CORNER_SCALES:
            code = run_script(level, "common/views.tcl", f"4_views_flow_{corner}",
                              dict(env, CSC_VIEW_MODE="flow", CSC_TIMING_VIEW="1", CSC_SESSION_STAGE="4_cts"),
                              [f"CORNERS={corner}"])
            if code:
                return code
        return 0
    if stage in ("views", "handoff"):
        # One session a view: with several corners loaded, the fast view takes the slow corner's
        # clock-to-output.
        modes = ["flow"] if stage == "views" else MODES
        for mode in modes:
            for corner in CORNER_SCALES:
                code = run_script(level, "common/views.tcl", f"views_{mode}_{corner}",
                                  dict(env, CSC_VIEW_MODE=mode, CSC_TIMING_VIEW="1"), [f"CORNERS={corner}"])
                # The hand-off SDC needs the port drivers, which the timing view's session leaves out.
                if not code and stage == "handoff":
                    code = run_script(level, "common/handoff_sdc.tcl", f"handoff_sdc_{mode}_{corner}",
                                      dict(env, CSC_VIEW_MODE=mode), [f"CORNERS={corner}"])
                if code:
                    return code
        return 0
    if stage == "eco":
        # One corner a session, as the sign-off times them: setup at slow, then hold at fast, and the
        # repaired database checked at each
        results = results_dir(level)
        for stale in results.glob("5_2_eco_*"):
            stale.unlink()
        env = dict(env, CSC_ECO_DB="5_2_route_drt.odb", CSC_ECO_SPEF="5_2_eco")
        code = run_script(level, "common/eco_extract.tcl", "5_2_eco_extract", env)
        code = code or run_script(level, "common/eco_setup.tcl", "5_2_eco_slow", env, ["CORNERS=slow"])
        # setup in every sign-off mode too, for the hold padding's limit
        for mode in MODES:
            code = code or run_script(level, "common/eco_modes.tcl", f"5_2_eco_slow_{mode}",
                                      dict(env, CSC_ECO_MODE=mode), ["CORNERS=slow"])
        # The top's hold targets come from flat timing too, which reads ports and lane edges as the chip will.
        if level == "top":
            code = code or flat_hold_runs(level, env)
        code = code or run_script(level, "common/eco.tcl", "5_2_eco_fast", env, ["CORNERS=fast"])
        if code or not (results / "5_2_eco_after_slow.spef").exists():
            return code
        env = dict(env, CSC_ECO_DB="5_2_route.odb", CSC_ECO_SPEF="5_2_eco_after")
        for corner in ("slow", "fast"):
            code = code or run_script(level, "common/eco_check.tcl", f"5_2_eco_check_{corner}", env,
                                      [f"CORNERS={corner}"])
        return code
    code = run(orfs_command(level, targets), env)
    # The ECO starts from the router's own database, so that a repeated ECO repeats the same repair.
    if not code and stage == "route":
        shutil.copyfile(results_dir(level) / "5_2_route.odb", results_dir(level) / "5_2_route_drt.odb")
    if not code and stage == "final":
        code = corner_spefs(level) or draw_outline(level)
    for check in checks:
        if code:
            break
        if check.endswith(".py"):
            code = run([sys.executable, str(FLOW_DIR / check), str(results_dir(level) / "6_final.gds")], env)
            continue
        code = run_script(level, check, Path(check).stem, env)
    return code


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("stage", choices=STAGES)
    parser.add_argument("--force", action="store_true", help="run even if the inputs are unchanged")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="ORFS variable for this run, counted in the stamp")
    parser.add_argument("--variant", default="base",
                        help="FLOW_VARIANT, with results and stamps of its own; a top reads the lane of its variant")
    args = parser.parse_args()
    global VARIANT
    VARIANT = args.variant
    if VARIANT != "base":
        OVERRIDES.append(f"FLOW_VARIANT={VARIANT}")
        if args.level == "top":
            OVERRIDES.append(f"CSC_LANE_RESULTS={results_dir('lane')}")
    OVERRIDES.extend(args.set)

    stamp = stamp_path(args.level, args.stage)
    current = input_hash(args.level, args.stage)
    if not args.force and stamp.exists() and stamp.read_text().strip() == current:
        print(f"{LEVELS[args.level]} {args.stage}: inputs unchanged, up to date")
        return 0

    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    code = run_stage(args.level, args.stage)
    minutes = (time.monotonic() - start) / 60
    if code:
        print(f"{LEVELS[args.level]} {args.stage}: FAILED after {minutes:.1f} min", file=sys.stderr)
        return code
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(current + "\n")
    print(f"{LEVELS[args.level]} {args.stage}: passed in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Conversion window of every page that the held testbench converts, from a port trace of its RTL runs."""

import argparse
import bisect
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
KIT_SRAM = Path("/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
MACRO_MODELS = [KIT_SRAM / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
                KIT_SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
OWN_MODELS = [Path("scripts/power/page_cells.sv"), Path("scripts/power/page_trace.sv")]
REG_CTRL = 0x000
PORTS = ["pix_clk", "pix_rst_n", "fab_clk", "fab_rst_n", "rgb_valid", "rgb_ready", "cmyk_valid", "cmyk_ready",
         "ahb_sel", "ahb_addr", "ahb_trans", "ahb_write", "ahb_wdata", "ahb_ready", "ahb_readyout", "ahb_resp",
         "scan_mode"]

# Pages by run and by the order of the RUN writes that let beats in. The beat count of each is checked, so a
# bench that converts in another order is caught.
PAGES = [
    ("photo", "test=workload", 0, "photo"),
    ("random", "test=backpressure,seed=3", 0, "random"),
    ("ink_low", "test=ink_limit", 0, "ink_low"),
    ("ink_high", "test=ink_limit", 1, "ink_high"),
    ("ucr_floor", "test=ucr_floor", 0, "ucr_floor"),
    ("black_text", "test=table_load_errors", -1, 4200),
    ("lattice_edges", "test=mbist", 0, "lattice_edges"),
    ("near_neutral", "test=near_neutral", 0, "near_neutral"),
    ("tags", "test=near_neutral", 1, "tags"),
    ("tags_after_scan", "test=tap", 1, "tags"),
]


def fail(message):
    raise SystemExit(f"page_windows: {message}")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def page_beats(expected):
    if isinstance(expected, int):
        return expected
    for line in (ROOT / "tests/cases/index.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == expected:
            return int(fields[1]) // 4
    fail(f"scenario {expected} is not in tests/cases/index.txt")


def trace_config(out):
    """Verilator configuration that traces the csc_top port list and nothing below it."""
    text = (ROOT / "rtl/csc_top.sv").read_text().splitlines()
    header_end = next((i + 1 for i, line in enumerate(text) if line.startswith(");")), None)
    if header_end is None:
        fail("cannot find the end of the csc_top port list")
    lines = ["`verilator_config",
             'tracing_off -scope "csc_tb*"',
             'tracing_on -scope "csc_tb.dut" -levels 1',
             f'tracing_off -file "rtl/csc_top.sv" -lines {header_end + 1}-{len(text) + 1}']
    config = out / "page_trace.vlt"
    config.write_text("\n".join(lines) + "\n")
    return config


def build(design, out):
    files = design["files"] + design["bench"]["files"]
    sources = [ROOT / name for name in files] + OWN_MODELS + MACRO_MODELS
    binary = out / "obj" / "bench"
    if binary.exists() and all(binary.stat().st_mtime > (ROOT / path).stat().st_mtime for path in sources):
        return binary
    for path in MACRO_MODELS:
        if not path.exists():
            fail(f"kit model {path} not found")
    config = trace_config(out)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--trace", "--top-module", design["bench"]["top"], "--Mdir", str(out / "obj"),
               "-o", "bench", "-j", "4", str(config)]
    command += [str(path) for path in MACRO_MODELS] + [str(path) for path in OWN_MODELS] + files
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode or not binary.exists():
        fail(f"verilator failed, see {out / 'build.log'}")
    return binary


def simulate(binary, plusargs, period, out):
    name = run_name(plusargs)
    trace = out / f"{name}.vcd"
    log = out / f"{name}.log"
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period}", f"+page_trace={trace}"]
    with open(log, "w") as handle:
        subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        fail(f"run {name} did not pass, see {log}")
    return trace, lines


def read_trace(path):
    """Value changes of the csc_top ports, grouped by time in ps."""
    codes = {}
    scopes = []
    changes = []
    timescale = None
    with open(path) as vcd:
        tokens = iter(vcd.read().split())
    for token in tokens:
        if token == "$timescale":
            unit = "".join(iter(lambda: next(tokens), "$end"))
            timescale = unit
        elif token == "$scope":
            next(tokens)
            scopes.append(next(tokens))
            next(tokens)
        elif token == "$upscope":
            scopes.pop()
            next(tokens)
        elif token == "$var":
            words = list(iter(lambda: next(tokens), "$end"))
            if scopes and scopes[-1] == "dut" and words[3] in PORTS:
                codes[words[2]] = words[3]
        elif token == "$enddefinitions":
            next(tokens)
            break
    if timescale != "1ps":
        fail(f"{path}: timescale {timescale}, 1ps expected")
    missing = sorted(set(PORTS) - set(codes.values()))
    if missing:
        fail(f"{path}: ports {', '.join(missing)} not traced")
    time = 0
    current = {}
    for token in tokens:
        head = token[0]
        if head == "#":
            if current:
                changes.append((time, current))
            time = int(token[1:])
            current = {}
        elif head == "b":
            code = next(tokens)
            if code in codes:
                bits = token[1:]
                current[codes[code]] = int(bits, 2) if set(bits) <= {"0", "1"} else None
        elif head in "01xz":
            code = token[1:]
            if code in codes:
                current[codes[code]] = int(head) if head in "01" else None
        elif token.startswith("$"):
            continue
        else:
            fail(f"{path}: unparsed token {token[:40]}")
    if current:
        changes.append((time, current))
    return changes


def run_starts(changes):
    """Times of the address phases of every CTRL write that set RUN and ended OKAY."""
    state = {name: None for name in PORTS}
    pending = None
    starts = []
    for time, change in changes:
        before = dict(state)
        state.update(change)
        if not (before["fab_clk"] == 0 and state["fab_clk"] == 1):
            continue
        if before["fab_rst_n"] != 1:
            pending = None
            continue
        if before["ahb_ready"] != 1:
            continue
        if pending is not None:
            address, write, address_time = pending
            if write and address == REG_CTRL and before["ahb_resp"] == 0:
                if before["ahb_wdata"] is None:
                    fail(f"unknown CTRL write data at {time / 1000.0} ns")
                if before["ahb_wdata"] & 1:
                    starts.append(address_time)
        if before["ahb_sel"] == 1 and before["ahb_trans"] is not None and before["ahb_trans"] & 2:
            pending = (before["ahb_addr"], before["ahb_write"] == 1, time)
        else:
            pending = None
    return starts


def conversions(changes):
    """Beats grouped by the RUN write that let them in, each with its window and handshake counts."""
    starts = run_starts(changes)
    state = {name: None for name in PORTS}
    groups = [{"run_index": index, "beats": 0, "delivered": 0, "lost": 0, "first_cycle": None, "last_cycle": None,
               "first_ns": None, "last_delivery_ns": None, "sink_stalls": 0} for index in range(len(starts))]
    in_flight = []
    cycle = 0
    for time, change in changes:
        before = dict(state)
        state.update(change)
        # A pixel reset and the exit from scan test both drop every beat inside.
        if before["pix_rst_n"] == 1 and state["pix_rst_n"] == 0 or before["scan_mode"] == 1 and state["scan_mode"] == 0:
            for index in in_flight:
                groups[index]["lost"] += 1
            in_flight.clear()
        if not (before["pix_clk"] == 0 and state["pix_clk"] == 1) or before["scan_mode"] != 0:
            continue
        cycle += 1
        if before["rgb_valid"] == 1 and before["rgb_ready"] == 1:
            index = bisect.bisect_left(starts, time) - 1
            if index < 0:
                fail(f"beat accepted at {time / 1000.0} ns before any RUN write")
            group = groups[index]
            if group["first_cycle"] is None:
                group["first_cycle"] = cycle
                group["first_ns"] = time / 1000.0
            group["last_cycle"] = cycle
            group["beats"] += 1
            in_flight.append(index)
        if before["cmyk_valid"] == 1 and before["cmyk_ready"] == 1:
            if not in_flight:
                fail(f"output beat at {time / 1000.0} ns with no beat inside")
            group = groups[in_flight.pop(0)]
            group["delivered"] += 1
            group["last_delivery_ns"] = time / 1000.0
        for group in groups:
            if group["delivered"] + group["lost"] < group["beats"] and before["cmyk_ready"] != 1:
                group["sink_stalls"] += 1
    result = []
    for group in groups:
        if group["beats"] == 0:
            continue
        span = group["last_cycle"] - group["first_cycle"] + 1
        group["input_cycles"] = span
        group["beat_rate"] = group["beats"] / span
        group["full_rate"] = group["beats"] == span and group["sink_stalls"] == 0 and group["lost"] == 0
        if group["last_delivery_ns"] is not None:
            group["from_ns"] = int(group["first_ns"] // 1)
            group["to_ns"] = int(-(-group["last_delivery_ns"] // 1))
        result.append(group)
    return result


def find_pages(found):
    """Each page of the list in the runs traced, with the errors of any page that has no conversion."""
    pages = []
    errors = []
    for page, name, order, scenario in PAGES:
        if name not in found:
            continue
        groups = found[name]["groups"]
        beats = page_beats(scenario)
        candidates = [group for group in groups if group["beats"] == beats]
        group = None
        if order == -1:
            group = candidates[-1] if candidates else None
        elif order < len(groups) and groups[order]["beats"] == beats:
            group = groups[order]
        if group is None or "to_ns" not in group or group["delivered"] != beats:
            errors.append(f"no conversion of {beats} beats found for page {page} in run {name}")
            continue
        pages.append({"page": page, "run": name, "beats": beats, "from_ns": group["from_ns"],
                      "to_ns": group["to_ns"], "beat_rate": round(group["beat_rate"], 4),
                      "input_cycles": group["input_cycles"], "sink_stalls": group["sink_stalls"],
                      "full_rate": group["full_rate"], "run_end_ns": found[name].get("run_end_ns")})

    # The photographic window must be the one that the bench prints for the sign-off's own workload window.
    workload = found.get("test=workload")
    photo = next((page for page in pages if page["page"] == "photo"), None)
    if workload and photo:
        figures = workload["figures"]
        if (figures.get("workload_start_ns"), figures.get("workload_end_ns")) != (photo["from_ns"], photo["to_ns"]):
            errors.append(f"photo window {photo['from_ns']} to {photo['to_ns']} ns differs from the bench's "
                          f"workload_start_ns and workload_end_ns {figures}")
    return pages, errors


def trace_run(design, plusargs, period, out, trace=None):
    name = run_name(plusargs)
    if trace:
        path, lines = Path(trace), []
    else:
        binary = build(design, ROOT / "build/page_power")
        path, lines = simulate(binary, plusargs, period, out)
    groups = conversions(read_trace(path))
    if not trace:
        path.unlink()
    text = "\n".join(lines)
    figures = dict(re.findall(r"^FIGURE (workload_start_ns|workload_end_ns) (\d+)$", text, re.M))
    result = {"groups": groups, "figures": {key: int(value) for key, value in figures.items()}}

    # The bench's own count of accepted beats and its end time, which the netlist run must repeat
    if not trace:
        summary = re.search(r"^accepted (\d+) beats, delivered (\d+), \d+ AHB transfers, (\d+) ns$", text, re.M)
        if not summary:
            fail(f"run {name} printed no beat count")
        if int(summary.group(1)) != sum(group["beats"] for group in groups):
            fail(f"run {name}: the bench accepted {summary.group(1)} beats, the trace shows "
                 f"{sum(group['beats'] for group in groups)}")
        result["run_end_ns"] = int(summary.group(3))
    return result


def self_test(design, period, out):
    """The photographic page looked for in the ucr_floor run, which holds no conversion of its 1,024 beats."""
    binary = build(design, ROOT / "build/page_power")
    trace, _ = simulate(binary, "+test=ucr_floor", period, out)
    found = {"test=workload": trace_run(design, "+test=workload", period, out, trace=trace)}
    trace.unlink()
    _, errors = find_pages(found)
    expected = "no conversion of 1024 beats found for page photo in run test=workload"
    if expected not in errors:
        print(f"page_windows self-test: the ucr_floor trace read as the workload gave {errors or 'no error'}")
        return 1
    print(f"page_windows self-test: the ucr_floor trace read as the workload is rejected ({expected}), as it must")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/csc_top.json")
    parser.add_argument("--out", default="build/page_power/windows")
    parser.add_argument("--runs", help="plusargs of the runs to trace, with commas between runs")
    parser.add_argument("--trace", help="read this trace of one run in place of simulating it")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    if args.self_test:
        return self_test(design, period, out)
    runs = design["bench"]["plusargs"] if not args.runs else args.runs.split(",")

    found = {}
    for plusargs in runs:
        name = run_name(plusargs)
        found[name] = trace_run(design, plusargs, period, out, args.trace)
        groups = found[name]["groups"]
        short = [group for group in groups if group["beats"] < 16]
        if short:
            print(f"{name}: {len(short)} conversions of under 16 beats, {sum(g['beats'] for g in short)} beats in all")
        for group in groups:
            if group["beats"] < 16:
                continue
            window = f"{group.get('from_ns')} to {group.get('to_ns')} ns"
            print(f"{name} RUN {group['run_index']}: {group['beats']} beats, {window}, "
                  f"rate {group['beat_rate']:.3f}, sink stalls {group['sink_stalls']}, lost {group['lost']}"
                  f"{', full rate' if group['full_rate'] else ''}")

    pages, errors = find_pages(found)
    result = {"design": args.design, "period_ns": period, "pages": pages, "runs": found}
    (out / "windows.json").write_text(json.dumps(result, indent=1) + "\n")
    for line in errors:
        print(f"page_windows: {line}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

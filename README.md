# Lenhamor-CSC

Lenhamor-CSC is the color conversion and black generation block of an industrial printer raster controller, in
IHP SG13G2 at 115 MHz. It takes four composited 10-bit RGB pixels a cycle with their object tags, looks each one up
in a 9x9x9 color table held in SRAM, interpolates CMY over one of six tetrahedra, generates black and removes
undercolor with two programmable curves, limits total ink, and hands CMYK to the halftoner. Four identical lanes do
the conversion, each a hardened partition with four 512x32 SRAMs, under an L-shaped top that holds the I/O stages,
the table loader, the ink counters, the AHB-Lite register file, the MBIST controller and the TAP.

![Routed top](runs/2026-12-25-top-route/top_routed.png)

The routed top (flow commit fd31ddf, RTL 07ce90e): four lanes stacked in the lower leg (1 and 3 mirrored), the west
and east columns beside them, the control island in the upper leg, and the notch of the print-engine interface at the
northeast kept free on every layer. The floorplan with its power grid and supply taps is in
runs/2026-12-25-place/top_floorplan.png.

## Targets and results

Status: **not signed off.** The lane, rebuilt from a clean clone of commit 57f43d9 with the slew margin of 410467a,
gives SIGNOFF OPEN, with one SRAM write-data pin 12 ps over its slew limit as its only open item. The top is routed to
GDS (flow fd31ddf) and its first whole sign-off run passes 22 checks, DRC and LVS among them, and fails 9, shift-mode
hold first (runs/2026-12-25-top-signoff). Every open item stands in signoff/pending with its figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Pixel clock, setup at slow 1.08 V 125 C, 5% OCV | 8.695 ns, slack >= 0 | lane +0.515 ns in all four modes (sign-off, flow 410467a); top +0.085 ns routed, flow's own timing | runs/2026-12-25-lane-slew-margin; runs/2026-12-25-top-route (fd31ddf) |
| Hold at slow and fast | slack >= 0 with 50 ps | lane +0.063 ns (sign-off); top +0.053 ns in func, capture and mbist, -1.097 ns in shift (flow's own timing) | runs/2026-12-25-lane-slew-margin; runs/2026-12-25-top-route |
| Clocks, uncertainty, port budgets, four modes | as the locked limits | `signoff --early`: sdc, constrained and exceptions pass in func, shift, capture and mbist at both levels on the placed databases; slack in each mode not yet judged | CI, 53be358 |
| Lane utilization | 52% | 53.1% at the floorplan with 31 curve entries (judged there, +/- 2 points); 55.2% after global placement | floorplan check, ff5d3b3 |
| Channels between lanes | at most 40 um | 30.24 um | floorplan check, ab8210b |
| Routing layers | lane to TopMetal1, top to TopMetal2 | set in the flow and held by the floorplan check; not routed | floorplan check |
| Scan chains | 12, placement ordered, within 5% of the mean, lockup latches at tree changes | 12 chains of 832 to 833 flops (0.09% from the mean), lockup latches at every tree change and lane entry; the shift simulation passes on the final netlists | runs/2026-12-25-own-checks (fd31ddf) |
| Static IR drop, current density | 2% at 1.25 times full-rate power (0.4% lane, 1.2% top, at workload power); under 70% of the EM limit | lane 0.066%, top 0.817% (sign-off); current density: lane passes (worst 22% of the limit), top has 198 via rows the script cannot read, so it is open | runs/2026-12-25-lane-signoff, runs/2026-12-25-top-signoff, runs/2026-12-25-own-checks |
| MBIST | March C- on 16 macros through the TAP, within 30,000 cycles, on the final netlist | 5,203 cycles; the `mbist` run passes on the top's final netlist in the sign-off's gate-level simulation | runs/2026-12-25-top-signoff (fd31ddf) |
| Latency | at most 20 cycles | 17 in every run without backpressure | bench, 08799af |
| Line rate | 1,024 pixels in 256 cycles | 256 cycles | bench `workload`, 08799af |
| Cells | lane 18,000, top 12,000, block 84,000 (estimates) | lane 17,960 logic cells at CURVE_ENTRIES = 31 (sign-off count), top about 6,450 of its own, block about 78,300 | runs/2026-12-25-trial-synthesis, runs/2026-12-25-lane-signoff |
| Function | bench, coverage, mutants, gate-level simulation | 12 of 12 runs pass on RTL and on the lane's synthesized and final netlists; coverage passes; mutants pass at both levels (top 30 of 30 and 19 of 20, lane 28 of 30 and 19 of 20; the survivors cannot be seen at the ports, see runs) | runs/2026-12-25-lane-signoff, 3a8e4e0 |

## What is closed and what is open

Closed: the specification, interface and integration documents and the review table; the bit-exact model and its
vectors; the full-size RTL of both levels (CURVE_ENTRIES = 31); the top-level testbench with its twelve runs, which
pass on RTL and on the lane's netlists; the constraints of both levels in all four modes; the flow of both levels to
GDS with the project's floorplan, pin, macro, power grid, scan and clock hooks. The lane passes 27 of the sign-off
command's checks. CI runs the model tests, the four-state reset check, the bench, coverage and mutants, the lane to
its views and the top through placement, `signoff --early` on both levels, and the floorplan check (seen to fail on
a damaged lane).

Open, each with its figure in signoff/pending: the lane's last SRAM write-data slew pin; at the top, shift-mode hold
(-2.222 ns on fab_clk to pix_clk paths), a synchronizer stage that feeds a scan link, the lanes' rewired scan inputs
in the equivalence checks, one port register 5 ps over its skew limit, three clock pins over the slew limit, nine
drivers over their capacitance limit and the tck root's fanout; flat timing (-0.022 ns on one AHB-Lite input path)
and the top's current density (198 via rows not read); the four mutant survivors that no port can show
(runs/2026-12-25-mutants.rst). The scan shift simulation, the four-state check on the final netlists and the
TopMetal2 spacing check pass (runs/2026-12-25-own-checks). The design is not signed off, and no RTL freeze has been
declared.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, the four-state reset check, `signoff run --only lock,design,bench` and the
mutants at the top, the lane's flow through global placement with its checks, `signoff run --early` on both levels,
and the floorplan check (with its counter-test on a damaged lane). Other targets: `make lane-place`, `make top-place`
(flow through detailed placement), `make help`.

Tools the project needs, all on the machine image: the `signoff` command (the project's sign-off; its checks are
not part of this repository), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator 5,
Icarus Verilog 13, KLayout, Python 3 with pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`. `.ci/run` installs the
Debian and Python packages it needs and stops with a message if a machine tool is missing.

`build/` holds every build product. It may be a link to a folder elsewhere (e.g. under /var/cache); nothing in it is
committed. Each flow stage is rerun only when the content of its inputs changes (flow/stage.py).

## Repository

| Path | Contents |
|---|---|
| doc/specification.rst | the block's specification: arithmetic, pipeline, clocking, resets, modes, floorplan, power grid, test |
| doc/interface.rst | ports, registers, TAP instructions and the outcome wherever requests meet |
| doc/integration.rst | integration notes: hand-off views, outline, supply, clocks, resets, port budgets, test modes |
| doc/design_review.rst | review findings of the plan, their fixes and the tests or runs that cover them |
| rtl/ | SystemVerilog RTL, one module per file; SRAM, clock gate and synchronizers behind wrappers |
| model/ | bit-exact Python reference model, its tests and the vector generator |
| tests/cases/ | vectors generated by model/gen_cases.py |
| tb/ | self-checking top-level testbench (twelve runs) |
| constraints/ | SDC by level and mode (func, shift, capture, mbist) |
| flow/ | ORFS configurations and the project's floorplan, pin, macro, power grid and scan hooks |
| signoff/ | sign-off configurations and the specification's locked limits; signoff/pending lists open items |
| scripts/ | the project's own checks (floorplan targets, four-state reset check) |
| runs/ | run table and records with layout pictures and report excerpts |

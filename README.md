# Lenhamor-CSC

Lenhamor-CSC is the color conversion and black generation block of an industrial printer raster controller, in
IHP SG13G2 at 115 MHz. It takes four composited 10-bit RGB pixels a cycle with their object tags, looks each one up
in a 9x9x9 color table held in SRAM, interpolates CMY over one of six tetrahedra, generates black and removes
undercolor with two programmable curves, limits total ink, and hands CMYK to the halftoner. Four identical lanes do
the conversion, each a hardened partition with four 512x32 SRAMs, under an L-shaped top that holds the I/O stages,
the table loader, the ink counters, the AHB-Lite register file, the MBIST controller and the TAP.

![Routed top](runs/2026-12-25-closure/top_routed.png)

The routed top (clean build of commit 5a728e5, RTL 07ce90e): four lanes stacked in the lower leg (1 and 3
mirrored), the west and east columns beside them, the control island in the upper leg, the six supply taps a rail
on the west and south edges, and the notch of the print-engine interface at the northeast kept free on every layer.

## Targets and results

Status: **both levels signed off.** From an empty build folder on a clean checkout of commit 5a728e5, one `make
signoff` rebuilt the lane and the top to GDS, ECOs included, and ran the sign-off command on both in all four modes
at the slow, typical and fast corners. The lane gave SIGNOFF PASS (30 checks). The top passed every check but its
record, whose figures came from an earlier build of this outline, and `signoff run --record` on the same build gave
SIGNOFF PASS (30 checks) and refreshed runs/signoff.csv. `signoff run --release` gives SIGNOFF PASS at both levels
(lane 30 checks, top 31). Every own check passes on that build; the views check passed once its comparison took the
sign-off's port drivers (scripts of commits d499825 and 0a0b498, run on the same build). signoff/pending is empty. Run record: runs/2026-12-25-closure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Pixel clock, setup at slow 1.08 V 125 C, 5% OCV | 8.695 ns, slack >= 0 | lane +0.859 ns, top +0.642 ns, in func, capture and mbist (shift: lane +16.7 ns, top +15.9 ns at 40 ns) | runs/2026-12-25-closure, 5a728e5 |
| Hold at every corner | slack >= 0 with 50 ps uncertainty | lane +0.049 ns, top +0.069 ns, at the fast corner in all four modes (sign-off); flat, with both levels' sign-off netlists and parasitics, +0.066 ns at the fast corner and +0.162 ns at the slow one in every mode, setup +0.800 ns | runs/2026-12-25-closure, 5a728e5 |
| Scan-link hold in shift at the fast corner | at least 50 ps beyond the uncertainty (specification, section Scan chains) | every link at least 0.069 ns, flat (10,015 links in both levels) and with the lanes as their views (1,687 top links, the lanes' scan_in pins included); 132 delay cells in the lane and 196 at the top on scan links alone | runs/2026-12-25-closure, 5a728e5 |
| Clocks, uncertainty, port budgets, four modes | as the locked limits | sdc, constrained, exceptions and clocks pass at both levels; clock-pin slew at the typical corner 49 ps (lane) and 139 ps (top) against 150 ps; port skew 0.374 and 0.228 ns against 0.5 ns | runs/2026-12-25-closure, 5a728e5 |
| Lane utilization | 52% | 51.8% at the floorplan (86 rows, judged there within half a row), 54.2% after global placement | floorplan check in CI, 82f2b3a |
| Outline | die-area goals of the locked limits | lane 1,720.32 x 529.20 um (910,393 um2, goal 903,800 to 917,000), die 2,040.96 x 3,541.86 um (7,228,795 um2, goal 7,182,000 to 7,283,000) | goals check of both sign-off runs, 5a728e5 |
| Channels between lanes | at most 40 um | 30.2 um on the routed top | floorplan check of the final databases, 5a728e5 |
| Routing layers | lane to TopMetal1, top to TopMetal2 | held by the floorplan check on the final databases (top signals up to TopMetal1) | 5a728e5 |
| Scan chains | 12, placement ordered, within 5% of the mean, lockup latches at tree changes | 12 chains of 832 to 833 flops (0.09% from the mean), a lockup latch at every tree change and lane entry; the shift simulation passes through every chain on the final netlists, reading its chains from the scan chain definition | runs/2026-12-25-closure, 5a728e5 |
| Static IR drop, current density | 2% at 1.25 times full-rate power (0.4% lane, 1.2% top, at workload power); under 70% of the EM limit | lane 0.087%, top 0.726% at workload power (sign-off); current density at 1.25 times workload power: no wire segment or via over 70% of the limit at either level, none unread (scripts/check_current_density.py); TopMetal2 spacing (TM2.bR) 0 violations on 87 polygons | runs/2026-12-25-closure, 5a728e5 |
| MBIST | March C- on 16 macros through the TAP, within 30,000 cycles, on the final netlist | 5,203 cycles; the `mbist` run passes on the top's final netlist in the sign-off's gate-level simulation | runs/2026-12-25-closure |
| Latency | at most 20 cycles | 17 in every run without backpressure | bench, runs/2026-12-25-closure |
| Line rate | 1,024 pixels in 256 cycles | 256 cycles | bench `workload`, runs/2026-12-25-closure |
| Power | no target; measured for the chip's budget | lane 15.69 mW each, top 82.4 mW with its four lanes, at workload activity | runs/2026-12-25-closure |
| Cells | lane 18,000, top 12,000, block 84,000 (estimates) | lane 17,960 logic cells at CURVE_ENTRIES = 31, top about 6,450 of its own, block 78,290 (sign-off counts); the top's own logic is what its function needs, without padding (specification, section Cell budgets); the locked ceilings are twice the estimates | runs/2026-12-25-closure |
| Function | bench, coverage, mutants, gate-level simulation | 12 of 12 runs pass on RTL and on both levels' synthesized and final netlists; coverage 98.9% of lines and 94.5% of branches; mutants pass at both levels (survivors below) | runs/2026-12-25-closure |

## What is closed and what is open

Closed: the specification, interface and integration documents and the review table; the bit-exact model and its
vectors; the full-size RTL of both levels (CURVE_ENTRIES = 31); the top-level testbench with its twelve runs, which
run every TAP instruction (`tap` runs IDCODE, BYPASS with every unused code, MBIST_CTRL and MBIST_STATUS, then
puts the block into scan test and leaves it as the integration notes give it; `mbist` and `mbist_interlock` run
them during an MBIST run); the exit from scan test (integration notes, section Scan test), simulated on RTL in the
`tap` run and on both levels' final netlists in `make scan-sim` after random data has filled every chain; the
constraints of both levels in all four modes; the flow of
both levels to GDS with the project's floorplan, pin, macro, power grid, scan and clock hooks, the scan-link padding
and an ECO stage on the routed database; and the hand-off views (`make views`, read back by `make views-check`).
CI runs the model tests, the four-state reset check, the bench, coverage and mutants, the lane to its views and the
top through placement, `signoff --early` on both levels, and the floorplan check (seen to fail on a damaged lane).
The constraints set no clock-path slew limit, so the project's own clock-path slew measurement does not apply; the
sign-off's clocks check holds every clock pin to 150 ps at the typical corner.

RTL freeze: the RTL is frozen at commit 07ce90e, its last change, which the runs above all use. A later RTL change
needs a reason from a report, a review or a failing test, and that reason goes in its commit message.

Open and not run:

- The stricter copy of the kit's antenna deck ('signoff help closing') on the top's GDS flags 30 gate shapes over a
  cumulative ratio of 200, four of them over the 220 that may stand (two pairs, ratios 629 and 247, in the west
  column at x = 202.7, y = 919 um and x = 183.5, y = 258 um). The sign-off's antenna check passes. Not repaired yet.
- The kit ships the standard cells' Liberty at revision 0.1.4, and the flow and the sign-off read the flow
  platform's copy at revision 0.1.3. Read with 0.1.4, the final pass's tree gave 20 ps less hold on a scan link
  at the fast corner. Every figure here is for 0.1.3.
- The ECO routes again about 240 nets that the router cannot read back whenever it changes anything, and each such
  reroute needs new antenna diodes. On this build it padded seven scan links and needed four rounds of antenna
  repair.
- The flow now keeps every shape of the top 2.88 um clear of the notch and draws prBoundary as the L
  (specification, section Outline), and `make notch-clearance` checks the final GDS for it. The check passes on a
  rebuild of the top (runs/2026-12-26-notch), but the new rows changed global placement there: the ECO stage
  stopped on its own end check (hold -0.135 ns at the `cmyk_data` ports in its two-corner session), and the
  sign-off's slack check gave setup +0.036 ns and hold +0.011 ns. No whole `make signoff` has run with the
  clearance. The release 1.0 GDS above still has cells reaching 0.24 um into the notch and a prBoundary over the
  whole bounding box.

Mutant survivors, for which no observation point exists (runs/2026-12-25-mutants.rst):

- top 31, divider step `chosen[4] & trial[4][1]`: equivalent, since `trial[4][1]` is always 0 (a proof on the step
  alone shows it), but the tool's proof on the whole top stops at its 20 s limit, so it stays undecided;
- top 97, MBIST `status_force` stuck at 1: the status is resent while unchanged, which delays a change by one
  round trip and still reaches the TAP before the earliest capture that the interface document allows;
- lane 6, `compare_pending` never reset: its inputs are reset, and every legal reset spans a `pix_clk` edge;
- lane 24 and 90, `bist_access_q` stuck at 1: the MBIST never raises a BIST read or write without it, so only the
  macro's BIST enable in idle cycles differs, which the SRAM wrapper's assertion sees and mutant runs leave out.

## Release 1.0

Release 1.0 is the clean build of commit 5a728e5 (RTL 07ce90e), recorded in runs/2026-12-25-release-1.0.rst.

| Item | Result | Run |
|---|---|---|
| Every level signs off in every mode | `signoff run --release`: SIGNOFF PASS at the lane (30 checks) and the top (31 checks), all four modes at the slow, typical and fast corners | runs/2026-12-25-release-1.0.rst |
| Scan shift simulation on the final netlists | all 12 chains give the pattern back after 832 to 833 cycles, and every element holds the bit of its stage and edge (Verilator, chains read from the scan chain definition); the damaged copies fail | `make signoff` own checks, runs/2026-12-25-closure |
| MBIST on the final netlist | the `mbist` run passes in the sign-off's gate-level simulation of both levels' final netlists (gatesim 24 of 24), 5,203 cycles | sign-off of the top, runs/2026-12-25-closure |
| Hand-off views | GDS, LEF with antenna values, Liberty and SDC per mode and corner, netlist, SPEF per corner, scan chain definition (`make views`); read back by `make views-check`, 47 of 47 | runs/2026-12-25-release-1.0.rst |

Not run or not met in the release: the items listed under Open and not run above, and the five mutant survivors.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, the four-state reset check, `signoff run --only lock,design,bench`, coverage
and the mutants, the lane's flow to its views and the top's through placement with their checks, `signoff run
--early` on both levels, and the floorplan check (with its counter-test on a damaged lane). Other targets: one for
each flow stage (`make lane-final`, `make top-eco` and so on), `make views` for the hand-off views, `make signoff`
for both levels' whole sign-off runs and the project's own checks, and `make help`.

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
| flow/ | ORFS configurations and the project's floorplan, pin, macro, power grid, scan, clock tree and ECO scripts |
| signoff/ | sign-off configurations and the specification's locked limits; signoff/pending lists open items |
| scripts/ | the project's own checks: floorplan and scan targets, four-state reset check, scan chain definition and shift simulation, flat timing with the scan-link margin, current density, TopMetal2 spacing, notch clearance, hand-off views |
| runs/ | run table and records with layout pictures and report excerpts |

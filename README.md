# Lenhamor-CSC

Lenhamor-CSC is the color conversion and black generation block of an industrial printer raster controller, in
IHP SG13G2 at 115 MHz. It takes four composited 10-bit RGB pixels a cycle with their object tags, looks each one up
in a 9x9x9 color table held in SRAM, interpolates CMY over one of six tetrahedra, generates black and removes
undercolor with two programmable curves, limits total ink, and hands CMYK to the halftoner. Four identical lanes do
the conversion, each a hardened partition with four 512x32 SRAMs, under an L-shaped top that holds the I/O stages,
the table loader, the ink counters, the AHB-Lite register file, the MBIST controller and the TAP.

![Routed top](runs/2026-12-26-release-1.1/top_routed.png)

The routed top of release 1.1 (build of commit 67bd7ac): four lanes stacked in the lower leg (1 and 3 mirrored),
the west and east columns beside them, the control island in the upper leg, the six supply taps a rail on the west
and south edges, and the notch of the print-engine interface at the northeast, with nothing of the block within
2.88 um of it.

## Targets and results

Status: **both levels signed off; one own check open.** Release 1.1 is the build of commit 67bd7ac (RTL c652a4b). Its
`make signoff` gave SIGNOFF PASS at the lane (30 checks) and failed the top's record check alone, since the top's
cell area rose 3% with the spare cells and antenna diodes; `signoff run --record` on the same build then gave
SIGNOFF PASS (30 checks) and renewed runs/signoff.csv, and `signoff run --release` gives SIGNOFF PASS at the lane
(30 checks) and the top (31 checks), in all four modes at the slow, typical and fast corners. Every own check
passes on that build but the stricter antenna deck, which finds one gate of the top at 317.8 against 220
(signoff/pending). Run record: runs/2026-12-26-release-1.1.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Pixel clock, setup at slow 1.08 V 125 C, 5% OCV | 8.695 ns, slack >= 0 | lane +0.719 ns, top +0.576 ns, in func, capture and mbist (shift: lane +16.8 ns, top +16.2 ns at 40 ns) | release 1.1, 67bd7ac |
| Hold at every corner | slack >= 0 with 50 ps uncertainty | lane +0.064 ns, top +0.068 ns, at the fast corner in all four modes (sign-off); flat, with both levels' sign-off netlists and parasitics, +0.064 ns at the fast corner and +0.159 ns at the slow one in every mode, setup +0.576 ns | release 1.1, 67bd7ac |
| Scan-link hold in shift at the fast corner | at least 50 ps beyond the uncertainty (specification, section Scan chains) | every link at least 0.074 ns flat (10,015 links in both levels) and 0.090 ns with the lanes as their views (1,687 top links); 146 delay cells in the lane and 61 at the top on scan links alone | release 1.1, 67bd7ac |
| Clocks, uncertainty, port budgets, four modes | as the locked limits | sdc, constrained, exceptions and clocks pass at both levels; clock-pin slew at the typical corner 64 ps (lane) and 117 ps (top) against 150 ps; port skew 0.378 and 0.405 ns against 0.5 ns | release 1.1, 67bd7ac |
| Lane utilization | 52% | 51.65% at the floorplan (86 rows), 52.23% with the spare cells, which are added after global placement, each within half a row (0.58 points) | floorplan check of the release 1.1 databases, 67bd7ac (in CI on the floorplan alone) |
| Outline | die-area goals of the locked limits | lane 1,720.32 x 529.20 um (910,393 um2, goal 903,800 to 917,000), die 2,040.96 x 3,541.86 um (7,228,795 um2, goal 7,182,000 to 7,283,000) | goals check of both sign-off runs, 67bd7ac |
| Notch | owned by the print-engine video interface | nothing of the block within 2.88 um of the notch's edges on any layer, prBoundary drawn as the L (`make notch-clearance`, PASS; 12 layers reached up to 0.24 um into the notch in release 1.0) | release 1.1, 67bd7ac |
| Channels between lanes | at most 40 um | 30.2 um on the routed top | floorplan check of the final databases, 67bd7ac |
| Routing layers | lane to TopMetal1, top to TopMetal2 | held by the floorplan check on the final databases (top signals up to TopMetal1) | 67bd7ac |
| Scan chains | 12, placement ordered, within 5% of the mean, lockup latches at tree changes | 12 chains of 832 to 833 flops (0.09% from the mean), a lockup latch at every tree change and lane entry; the shift simulation passes through every chain on the final netlists, and then leaves scan test and checks traffic against the model | release 1.1, 67bd7ac |
| Static IR drop, current density | 2% at 1.25 times full-rate power (0.4% lane, 1.2% top, at workload power); under 70% of the EM limit | lane 0.071%, top 0.769% at workload power (sign-off); current density at 1.25 times workload power no wire segment or via over 70% of the limit at either level, none unread (top worst TopMetal2 19.7%, TopVia2 11.5%); TopMetal2 spacing (TM2.bR) 0 violations on 87 polygons | release 1.1, 67bd7ac |
| Antennas | the kit's rule (sign-off), and the stricter copy of its deck with a ratio of at most 220 | sign-off antenna check passes at both levels; stricter deck (`make antenna-strict`): lane no gate over 200; top one gate over 220 (317.8, `u_output_stage/_1530_`), listed in signoff/pending, and none between 200 and 220 | release 1.1, 67bd7ac |
| MBIST | March C- on 16 macros through the TAP, within 30,000 cycles, on the final netlist | 5,203 cycles; the `mbist` run passes on the top's final netlist in the sign-off's gate-level simulation | release 1.1 |
| Latency | at most 20 cycles | 17 in every run without backpressure | bench, release 1.1 |
| Line rate | 1,024 pixels in 256 cycles | 256 cycles | bench `workload`, release 1.1 |
| Power | no target; measured for the chip's budget | lane 15.44 mW each, top 81.55 mW with its four lanes, at workload activity | release 1.1 |
| Cells | lane 18,000, top 12,000, block 84,000 (estimates) | lane 17,841 logic cells at CURVE_ENTRIES = 31, top 6,450 of its own, block 77,814 (sign-off counts, buffers and ties aside); the top's own logic is what its function needs, without padding (specification, section Cell budgets); the locked ceilings are twice the estimates | release 1.1 |
| Spare cells | for metal-only ECOs | 12 groups of 19 cells in each lane (228 cells, 3,222 um2) and 18 at the top (342 cells, 4,834 um2), tied off, outside the chains (specification, section Spare cells) | flow log and floorplan check of release 1.1 |
| Function | bench, coverage, mutants, gate-level simulation | 12 of 12 runs pass on RTL and on both levels' synthesized and final netlists; coverage 98.9% of lines and 94.5% of branches; mutants pass at both levels (survivors below) | release 1.1 |

## What is closed and what is open

Closed: the specification, interface and integration documents and the review table; the bit-exact model and its
vectors; the full-size RTL of both levels (CURVE_ENTRIES = 31); the top-level testbench with its twelve runs, which
run every TAP instruction (`tap` runs IDCODE, BYPASS with every unused code, MBIST_CTRL and MBIST_STATUS, then
puts the block into scan test and leaves it as the integration notes give it; `mbist` and `mbist_interlock` run
them during an MBIST run); the exit from scan test (integration notes, section Scan test), simulated on RTL in the
`tap` run and on both levels' final netlists in `make scan-sim` after random data has filled every chain; the
constraints of both levels in all four modes, with the port drivers and loads also in the hand-off SDC; the flow of
both levels to GDS with the project's floorplan, pin, macro, power grid, scan, clock, spare-cell and antenna hooks,
the scan-link padding and an ECO stage on the routed database that routes again only what it changes; and the
hand-off views (`make views`, read back by `make views-check`). CI runs the model tests, the four-state reset
check, the bench, coverage and mutants, the lane to its views and the top through placement, `signoff --early` on
both levels, and the floorplan check (seen to fail on a damaged lane). The constraints set no clock-path slew
limit, so the project's own clock-path slew measurement does not apply; the sign-off's clocks check holds every
clock pin to 150 ps at the typical corner.

RTL: frozen at commit 07ce90e for release 1.0. Release 1.1 has one change, in commit c652a4b, for a reason from a
failing test: the `tap` run's new scan-exit sequence failed the top's gate-level simulation of its final netlist,
because shifting toggled the SRAMs' BIST enable next to accesses, which the macro's datasheet forbids. The lane
bank now holds the macro idle while `scan_mode` is 1 (specification, section Modes).

Open and not run:

- `make signoff` cannot give SIGNOFF PASS at once after a change that moves the main figures by more than 2%,
  since the sign-off's record check compares them with runs/signoff.csv. Release 1.1's build failed only that check
  at both levels (lane setup 0.719 against 0.933 ns recorded, top cell area +3%). `signoff run --record` renewed
  the file on the same build, and `signoff run --release` then passed.
- The top's port skew is 0.405 ns against 0.5 ns, on `u_input_stage/pipe_empty`, which the tree builder hangs
  below a buffer of its long-wire repair. The late-register hook (flow/csc_top/late_registers.tcl) moved it from
  1.024 ns; it has run on this one build.
- The ECO's two-corner session reads hold on output ports up to 0.08 ns below the sign-off, which times one corner
  at a time, so the ECO pads register endpoints only and judges its own result against what it found.
- One tile of the top's west column beside lane 3 has no spare group of its own (up to about 360 um to the next).
  The floorplan check notes it and does not fail.
- The kit ships the standard cells' Liberty at revision 0.1.4, and the flow and the sign-off read the flow
  platform's copy at revision 0.1.3. Read with 0.1.4, the release 1.0 tree gave 20 ps less hold on a scan link at
  the fast corner. Every figure here is for 0.1.3.
- The exit from scan test is simulated with all three resets released together and the functional clocks running;
  other release orders, and a reset with the 25 MHz shift clock still running, are not simulated.
- The stricter copy of the kit's antenna deck ('signoff help closing') finds one gate over 220 on the top's GDS,
  `u_output_stage/_1530_` in the east column (ratio 317.8 from Metal4 up), on a net from a lane output or from its
  own buffer. The lanes' inputs, which held all 30 gates over 200 in release 1.0, are clean, and the lane alone has
  no gate over 200. The top puts no diode yet beside the gates that a lane drives (signoff/pending). The sign-off's
  antenna check passes at both levels.

Mutant survivors, for which no observation point exists (runs/2026-12-25-mutants.rst):

- top 31, divider step `chosen[4] & trial[4][1]`: equivalent, since `trial[4][1]` is always 0 (a proof on the step
  alone shows it); the sign-off's own proof (version 1.6d) settled it in the release build's `make signoff` run and
  met its time limit in the `--record` run at 6 cores;
- top 97, MBIST `status_force` stuck at 1: the status is resent while unchanged, which delays a change by one
  round trip and still reaches the TAP before the earliest capture that the interface document allows;
- lane 6, `compare_pending` never reset: its inputs are reset, and every legal reset spans a `pix_clk` edge;
- lane 24 and 90, `bist_access_q` stuck at 1: the MBIST never raises a BIST read or write without it, so only the
  macro's BIST enable in idle cycles differs, which the SRAM wrapper's assertion sees and mutant runs leave out.

## Releases

| Release | Commit | Build | Record |
|---|---|---|---|
| 1.1 | 67bd7ac (RTL c652a4b) | build of 67bd7ac (lane stages from the same folder's run of b1af510, same inputs) | runs/2026-12-26-release-1.1 |
| 1.0 | 3989415 (build of 5a728e5, RTL 07ce90e) | clean build of 5a728e5 | runs/2026-12-25-release-1.0.rst |

Each release rebuilds from its own commit: check it out and run `make signoff`, then `make views`.

Release 1.1 over 1.0: nothing of the block in the notch or its 2.88 um clearance, and prBoundary as the L; no gate
over 220 under the stricter antenna deck, with diodes at every lane and SRAM input inside the lane and beside every
lane input at the top; the port drivers and loads in the hand-off SDC; the exit from scan test simulated on RTL
and the final netlists, and the SRAMs held idle in scan mode; spare cells in both levels; an ECO that routes again
only the nets of the cells it changes (an ECO with nothing to do copies the database), and that pads register
endpoints under 0.03 ns of hold.

| Item | Result | Run |
|---|---|---|
| Every level signs off in every mode | `signoff run --release`: SIGNOFF PASS at the lane (30 checks) and the top (31 checks), all four modes at the slow, typical and fast corners; the stricter antenna deck finds one top gate at 317.8 (signoff/pending) | runs/2026-12-26-release-1.1 |
| Scan shift simulation on the final netlists | all 12 chains give the pattern back after 832 to 833 cycles, every element holds the bit of its stage and edge, and after the exit from scan test the bus, the TAP and a page of pixels agree with the model; the damaged copies fail | `make signoff` own checks, release 1.1 |
| MBIST on the final netlist | the `mbist` run passes in the sign-off's gate-level simulation of both levels' final netlists (gatesim 24 of 24), 5,203 cycles | sign-off of the top, release 1.1 |
| Hand-off views | GDS, LEF with antenna values and the L on OVERLAP, Liberty and SDC per mode and corner, netlist, SPEF per corner, scan chain definition (`make views`); read back by `make views-check`, 47 of 47, setup within 3.6 ps and hold equal to the top's sign-off in every mode | release 1.1 |

Not run or not met in the release: the items listed under Open and not run above, and the mutant survivors.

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

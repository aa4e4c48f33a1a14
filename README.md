# Lenhamor-CSC

Lenhamor-CSC is the color conversion and black generation block of an industrial printer raster controller, in
IHP SG13G2 at 115 MHz. It takes four composited 10-bit RGB pixels a cycle with their object tags, looks each one up
in a 9x9x9 color table held in SRAM, interpolates CMY over one of six tetrahedra, generates black and removes
undercolor with two programmable curves, limits total ink, and hands CMYK to the halftoner. Four identical lanes do
the conversion, each a hardened partition with four 512x32 SRAMs, under an L-shaped top that holds the I/O stages,
the table loader, the ink counters, the AHB-Lite register file, the MBIST controller and the TAP.

![Routed top](runs/2026-12-26-release-1.2/top_routed.png)

The routed top of release 1.2 (build of commit 4e98dee): four lanes stacked in the lower leg (1 and 3 mirrored),
the west and east columns beside them, the control island in the upper leg, the six supply taps a rail on the west
and south edges, and the notch of the print-engine interface at the northeast, with nothing of the block within
2.88 um of it.

## Targets and results

Status: **all four configurations signed off; every own check passes.** Release 1.2 is release 1.1 with a
metal-only ECO: black-only text whose R, G and B are equal in bits 9:1 goes to black only, and the top's one gate
over the stricter antenna deck's ratio is mended. It is the build of commit 4e98dee in one build folder that
started empty (runs/2026-12-26-release-1.2). The `make signoff` runs in that folder rebuilt release 1.1's databases
of both levels byte for byte (6_final.odb of each equal to release 1.1's), and the last, at 4e98dee, signed both
off (SIGNOFF PASS, lane 30 checks, top 31), ran the ECO on them and signed off csc_lane_eco and csc_top_eco, which
failed only their record checks, since runs/signoff.csv had no rows for them yet, and, at the top, the levels check that reads the lane's
verdict. `signoff run --record` then gave SIGNOFF PASS at both ECO levels, and `signoff run --release` gives
SIGNOFF PASS at csc_lane_eco (31 checks) and csc_top_eco (32), in all four modes at the slow, typical and fast
corners. Every own check passes on the ECO's layouts (the shift simulation after a fix to the
vectors it reads, be14988, run again on the same build).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Pixel clock, setup at slow 1.08 V 125 C, 5% OCV | 8.695 ns, slack >= 0 | lane +0.719 ns, top +0.577 ns, in func, capture and mbist (shift: lane +16.8 ns, top +16.2 ns at 40 ns) | release 1.2, 4e98dee |
| Hold at every corner | slack >= 0 with 50 ps uncertainty | lane +0.064 ns, top +0.068 ns, at the fast corner in all four modes (sign-off); flat, with both levels' sign-off netlists and parasitics, +0.064 ns at the fast corner and +0.159 ns at the slow one in every mode, setup +0.577 ns | release 1.2, 4e98dee |
| Scan-link hold in shift at the fast corner | at least 50 ps beyond the uncertainty (specification, section Scan chains) | every link at least 0.074 ns flat and 0.090 ns with the lanes as their views; the ECO changes no link, and the scan-link delay cells of release 1.1 (146 in the lane, 61 at the top) stay | release 1.2, 4e98dee |
| Clocks, uncertainty, port budgets, four modes | as the locked limits | sdc, constrained, exceptions and clocks pass at both levels; clock-pin slew at the typical corner 64 ps (lane) and 117 ps (top) against 150 ps; port skew 0.379 and 0.405 ns against 0.5 ns | release 1.2, 4e98dee |
| Lane utilization | 52% | 51.65% at the floorplan (86 rows), 52.23% with the spare cells, which are added after global placement, each within half a row (0.58 points) | floorplan check of the ECO lane, release 1.2, 4e98dee (in CI on the floorplan alone) |
| Outline | die-area goals of the locked limits | lane 1,720.32 x 529.20 um (910,393 um2, goal 903,800 to 917,000), die 2,040.96 x 3,541.86 um (7,228,795 um2, goal 7,182,000 to 7,283,000); unchanged by the ECO | goals check of the ECO sign-off runs, 4e98dee |
| Notch | owned by the print-engine video interface | nothing of the block within 2.88 um of the notch's edges on any layer, prBoundary drawn as the L (`make eco-notch-clearance`, PASS) | release 1.2, 4e98dee |
| Channels between lanes | at most 40 um | 30.2 um on the routed top | floorplan check of the ECO databases, 4e98dee |
| Routing layers | lane to TopMetal1, top to TopMetal2 | held by the floorplan check on the ECO databases (top signals up to TopMetal1) | 4e98dee |
| Scan chains | 12, placement ordered, within 5% of the mean, lockup latches at tree changes | 12 chains of 832 to 833 flops (0.09% from the mean), a lockup latch at every tree change and lane entry; the shift simulation passes through every chain on the ECO's final netlists, and then leaves scan test and checks traffic against the patched model's vectors | release 1.2, 4e98dee |
| Static IR drop, current density | 2% at 1.25 times full-rate power (0.4% lane, 1.2% top, at workload power); under 70% of the EM limit | lane 0.071%, top 0.769% at workload power (sign-off); current density at 1.25 times workload power no wire segment or via over 70% of the limit at either level, none unread (top worst TopMetal2 19.7%, TopVia2 11.5%); TopMetal2 spacing (TM2.bR) 0 violations on 87 polygons | release 1.2, 4e98dee |
| Antennas | the kit's rule (sign-off), and the stricter copy of its deck with a ratio of at most 220 | sign-off antenna check passes at both levels; stricter deck (`make eco-antenna-strict`) finds no gate over 200 at either level (release 1.1's top had one at 317.8, which the ECO's Metal5 step beside the gate mends) | release 1.2, 4e98dee |
| MBIST | March C- on 16 macros through the TAP, within 30,000 cycles, on the final netlist | 5,203 cycles; the `mbist` run passes in the sign-off's gate-level simulation of both ECO levels' synthesized and final netlists | release 1.2, 4e98dee |
| Near-neutral text (the ECO's change) | black-only pixels equal in bits 9:1 leave as black only (specification, section Neutral text) | `near_neutral` (a page of 2,048 mixed near-neutral pixels at full rate, the specification's examples among them) passes on the patched RTL and on the ECO's synthesized and final netlists of both levels; on release 1.1's netlists it fails at (200, 201, 200) black-only, as it must | release 1.2, 4e98dee |
| Metal-only ECO | every cell keeps its master and its place | cells added, removed, resized and moved 0 at both levels; nets rerouted 12 in the lane and 1 at the top; ports, pins, pin order, outline, placement, base layers and clock tree unchanged (check frozen) | release 1.2, 4e98dee |
| Latency | at most 20 cycles | 17 in every run without backpressure | bench, release 1.2, 4e98dee |
| Line rate | 1,024 pixels in 256 cycles | 256 cycles | bench `workload`, release 1.2, 4e98dee |
| Power | no target; measured for the chip's budget | lane 15.44 mW each, top 81.55 mW with its four lanes, at workload activity | release 1.2, 4e98dee |
| Cells | lane 18,000, top 12,000, block 84,000 (estimates) | lane 17,841 logic cells at CURVE_ENTRIES = 31, top 6,450 of its own, block 77,814 (sign-off counts of release 1.1, buffers and ties aside; the ECO adds no cell, and the patched lane's synthesis, which it is proved equal to, counts 17,902); the top's own logic is what its function needs, without padding (specification, section Cell budgets); the locked ceilings are twice the estimates | release 1.1, 67bd7ac, and release 1.2, 4e98dee |
| Spare cells | for metal-only ECOs | 12 groups of 19 cells in each lane (228 cells, 3,222 um2) and 18 at the top (342 cells, 4,834 um2), tied off, outside the chains; the ECO uses two NAND2 gates and one tie cell of each lane's group 7 (specification, section Release 1.2 ECO) | floorplan check of the ECO databases, release 1.2, 4e98dee |
| Function | bench, coverage, mutants, gate-level simulation | 12 of 12 runs pass on RTL and on both levels' synthesized and final netlists; coverage 98.9% of lines and 94.5% of branches; mutants pass at both levels (survivors below) | release 1.2, 4e98dee |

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
hand-off views (`make views`, read back by `make views-check`). Release 1.2's metal-only ECO is closed: the
patches to the RTL, model, vectors and bench in eco/, the ECO scripts that find the neutral flag's cone and the
top's antenna gate by query and route only the nets they change (eco/csc_lane_eco.tcl, eco/csc_top_eco.tcl), the
ECO's sign-off configurations with their frozen tables and goals, every own check on the ECO's layouts, and the
release 1.2 hand-off views (`make views-eco`, read back by `make eco-views-check`). CI runs the model tests and
the ECO's model tests, the four-state reset check, the bench and the ECO's bench, coverage and mutants, the lane
through global placement, `signoff --early` on the placed lane and on the top's synthesized netlist, and the
floorplan check (seen to fail on a damaged lane). The constraints set no clock-path slew limit, so the project's
own clock-path slew measurement does not apply; the sign-off's clocks check holds every clock pin to 150 ps at the
typical corner.

RTL: frozen at commit 07ce90e for release 1.0. Release 1.1 has one change, in commit c652a4b, for a reason from a
failing test: the `tap` run's new scan-exit sequence failed the top's gate-level simulation of its final netlist,
because shifting toggled the SRAMs' BIST enable next to accesses, which the macro's datasheet forbids. The lane
bank now holds the macro idle while `scan_mode` is 1 (specification, section Modes). Release 1.2 leaves rtl/
as it is and brings the lattice unit's compare on bits 9:1 as eco/10_lattice_neutral.patch, which `make
eco-source` applies to a copy.

Open and not run:

- `make signoff` cannot give SIGNOFF PASS at once for a new configuration or after a change that moves the main
  figures by more than 2%, since the sign-off's record check compares them with runs/signoff.csv. Release 1.2's
  build failed only that check at both ECO levels (no rows yet), and the top ECO's levels check with it, since it
  reads the lane ECO's verdict. `signoff run --record` added the rows on the same build, and `signoff run
  --release` then passed.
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
- The top's gates that a lane drives have no diode beside them in the base flow. Release 1.1's top had one such
  gate over the stricter antenna deck's 220 (317.8), which release 1.2 mends by metal alone. The base flow's own
  fix, a diode beside each gate that a lane drives (as the kit's notes advise), changes cells and waits for the
  next full rebuild. The ECO's query finds the next highest such gate at 154.3.
- The ECO's router runs with the clock nets' non-default rules lifted, so the 12 new lane wires and the top's one
  keep the technology's spacing from clock wires rather than the rules' wider one. The sign-off's routing check
  holds such nets to the technology's spacing too, and its DRC passes.
- The top ECO handles the one layout it met: a net that reaches the gate's ring of gcells at one place, in the
  gate's own row. Any other layout stops the script with an error rather than a guess.
- The ECO's bench drops the `tags_neutral` run, since the sign-off allows twelve runs; `near_neutral` converts the
  same `tags` page after its own, and `tap` converts it too.

Mutant survivors, for which no observation point exists (runs/2026-12-25-mutants.rst):

- top 31, divider step `chosen[4] & trial[4][1]`: equivalent, since `trial[4][1]` is always 0 (a proof on the step
  alone shows it); the sign-off's own proof (version 1.6d) settled it in release 1.1's `make signoff` run and met
  its time limit in release 1.1's `--record` run at 6 cores, and it stays a survivor in release 1.2's runs of the
  top ECO;
- top 97, MBIST `status_force` stuck at 1: the status is resent while unchanged, which delays a change by one
  round trip and still reaches the TAP before the earliest capture that the interface document allows;
- lane 6, `compare_pending` never reset: its inputs are reset, and every legal reset spans a `pix_clk` edge;
- lane 24 and 90 (25 and 90 in the ECO's draw, which gained a mutant of the new compare, caught), `bist_access_q`
  stuck at 1: the MBIST never raises a BIST read or write without it, so only the macro's BIST enable in idle
  cycles differs, which the SRAM wrapper's assertion sees and mutant runs leave out.

## Releases

| Release | Commit | Build | Record |
|---|---|---|---|
| 1.2 | 4e98dee (RTL of 1.1 with eco/10_lattice_neutral.patch); cf5943d and 1e8468b rework the ECO scripts and build the same databases | build of 4e98dee in a folder that started empty at 343d825 (base databases equal to release 1.1's) | runs/2026-12-26-release-1.2 |
| 1.1 | 67bd7ac (RTL c652a4b) | build of 67bd7ac (lane stages from the same folder's run of b1af510, same inputs) | runs/2026-12-26-release-1.1 |
| 1.0 | 3989415 (build of 5a728e5, RTL 07ce90e) | clean build of 5a728e5 | runs/2026-12-25-release-1.0.rst |

Each release rebuilds from its own commit: check it out and run `make signoff`, then `make views`. From release
1.2 on, `make signoff` builds release 1.1's databases, the ECO on them, and the sign-off of all four
configurations (csc_lane, csc_top, csc_lane_eco, csc_top_eco) with every own check.

Release 1.2 over 1.1, by metal and vias only: a black-only pixel whose R, G and B are equal in bits 9:1 leaves as
black only (two spare NAND2 gates and a tie cell in each lane); the top's gate on `lane_valid[0]`, at 317.8 under
the stricter antenna deck, joins its net through Metal5, and no gate of either level is over 200. The chip takes
new lane GDS, netlist, Liberty and SPEF and a new top GDS; the LEF, pins and top netlist do not change
(integration notes, section Views).

| Item | Result | Run |
|---|---|---|
| Every configuration signs off in every mode | `make signoff`: SIGNOFF PASS at csc_lane (30 checks) and csc_top (31); `signoff run --release` on the ECO: SIGNOFF PASS at csc_lane_eco (31 checks) and csc_top_eco (32), all four modes at the slow, typical and fast corners | runs/2026-12-26-release-1.2 |
| Scan shift simulation on the ECO's final netlists | all 12 chains give the pattern back after 832 to 833 cycles, every element holds the bit of its stage and edge, and after the exit from scan test the bus, the TAP and a page of pixels agree with the patched model; the damaged copies fail | `make eco-scan-sim`, release 1.2 |
| MBIST and near-neutral text on the ECO's netlists | the `mbist` and `near_neutral` runs pass in the sign-off's gate-level simulation of both ECO levels' synthesized and final netlists (gatesim 24 of 24 at each level), 5,203 cycles | sign-off of the ECO levels, release 1.2 |
| Hand-off views | release 1.2's GDS, LEF, Liberty and SDC per mode and corner, netlist, SPEF per corner and scan chain definition (`make views-eco`); read back by `make eco-views-check`, 47 of 47, setup and hold equal to the top ECO's sign-off in every mode | release 1.2 |

Not run or not met in the release: the items listed under Open and not run above, and the mutant survivors.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests and the ECO's (on the patched copy that `make eco-source` writes), the
four-state reset check, `signoff run --only lock,design,bench` on the base and the ECO, coverage and the mutants,
the lane's flow through global placement with its checks, `signoff run --early` on the placed lane and on the
top's synthesized netlist, and the floorplan check (with its counter-test on a damaged lane). On a clean clone with
an empty HOME it passed in 6.6 minutes at 1a759e9 ("ci: 10 passed, 0 failed"), and in 6.9 minutes at d2dc918 beside a
sign-off run. Other targets: one for each flow stage (`make lane-final`, `make
top-eco` and so on), one for each ECO step (`make eco-lane-edit`, `make eco-top-final` and so on), `make views`
for the hand-off views of both releases, `make signoff` for the whole sign-off runs of all four configurations and
the project's own checks, and `make help`.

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
| eco/ | release 1.2's metal-only ECO: patches to the RTL, model, vectors and bench, the ECO scripts of both levels and their step runner (eco/eco_stage.py), and its make targets |
| signoff/ | sign-off configurations (csc_lane, csc_top and their ECOs) and the specification's locked limits; open items stand in signoff/pending when there are any (none in release 1.2) |
| scripts/ | the project's own checks: floorplan and scan targets, four-state reset check, scan chain definition and shift simulation, flat timing with the scan-link margin, current density, TopMetal2 spacing, notch clearance, hand-off views |
| runs/ | run table and records with layout pictures and report excerpts |

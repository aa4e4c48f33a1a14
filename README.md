# Lenhamor-CSC

Lenhamor-CSC is the color conversion and black generation block of an industrial printer raster controller, in
IHP SG13G2. It takes four composited 10-bit RGB pixels a cycle with their object tags, looks each one up in a 9x9x9
color table held in SRAM, interpolates CMY over one of six tetrahedra, generates black and removes undercolor with
two programmable curves, limits total ink, and hands CMYK to the halftoner. Four identical lanes do the conversion,
each a hardened partition with four 512x32 SRAMs, under an L-shaped top that holds the I/O stages, the table
loader, the ink counters, the AHB-Lite register file, the MBIST controller and the TAP.

From release 2.0 the block comes in two speed grades from one layout: `pix_clk` at 8.0 ns (125 MHz) and at 8.695 ns
(115 MHz, the mission's target). The layout is built at 8.0 ns and signed off four times, as csc_lane_g125 and
csc_top_g125 at 8.0 ns and as csc_lane and csc_top at 8.695 ns. Release 2.1 judges power, static IR drop and
current density at full rate, and has the top grid that full rate needs. Pins, outline, latency (17 cycles), the
supply taps' number and edges, scan chains and MBIST are those of release 2.0.

![Routed top](runs/2026-12-27-release-2.1/top_routed.png)

The routed top of release 2.1 (build of commit 0aa33cd): four lanes stacked in the lower leg (1 and 3 mirrored),
the west and east columns beside them, the control island in the upper leg, the six supply taps a rail on the west
and south edges, and the notch of the print-engine interface at the northeast.

## Targets and results

Status: **release 2.1 gives SIGNOFF PASS at all four configurations under `signoff run --release`, csc_lane_g125
and csc_top_g125 at 8.0 ns and csc_lane and csc_top at 8.695 ns, and every own check passes on the layout at 8.0 ns,
flat timing under both Liberty revisions included; tb/pending is empty.** One `make signoff` in a build folder that
started empty, on a clean clone of 0aa33cd, built both levels at 8.0 ns and ran the four sign-off runs and the own
checks to the end (runs/2026-12-27-release-2.1). In that run both lanes passed, and both tops failed only their
record check, since their setup slack and wire length moved past its band; `--record` on the same build renewed
those rows (354cded), and `signoff run --release` then passed at all four.

Power is full-rate power at every level: the workload's conversion window, from `workload_start_ns` to
`workload_end_ns` of the photographic page. Release 2.0 published its lanes' power over the whole bench run; its
figures in that window stand in runs/2026-12-27-full-rate-power.

Figures are from the release 2.1 build of 0aa33cd unless the row says otherwise; where two figures stand, the
first is at 8.0 ns (125 MHz) and the second at 8.695 ns (115 MHz, the mission's target) on the same layout.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Pixel clock, setup at slow 1.08 V 125 C, 5% OCV | 8.0 ns (125 MHz grade) and 8.695 ns (115 MHz), slack >= 0 | lane +0.402 / +1.097 ns; top +0.611 ns at 8.0 ns (the ink counters' beat stage) and +0.740 ns at 8.695 ns (`ahb_size[2]` into the register file at `fab_clk`), in func, capture and mbist | release 2.1, 0aa33cd |
| Hold at every corner | slack >= 0 with 50 ps uncertainty | lane +0.046 ns, top +0.104 ns, at the fast corner in all four modes; flat, both levels' final netlists and parasitics at 8.0 ns: under the platform's Liberty 0.1.3 hold +0.093 ns (fast), setup +0.299 ns; under the kit's 0.1.4 hold +0.046 ns, setup +0.142 ns (`make flat-timing`) | release 2.1, 0aa33cd |
| Scan-link hold in shift at the fast corner | at least 50 ps beyond the uncertainty under both standard-cell Liberty revisions | every link at least 0.102 ns flat under 0.1.3 and 0.074 ns under 0.1.4; with the lanes as their views 0.126 ns under 0.1.3 and 0.091 ns under 0.1.4 (`make scan-link-timing`) | release 2.1, 0aa33cd |
| Clocks, uncertainty, port budgets, four modes | as the locked limits of each grade | sdc, constrained, exceptions and clocks pass at both levels and both grades; clock-pin slew at the typical corner 42 ps (lane) and 66 ps (top) against 150 ps | release 2.1, 0aa33cd |
| Clock insertion delay | top at most 3.65 ns at slow (specification, section Clock trees) | top 3.35 ns, lane 1.89 ns (sign-off's clock latency) | release 2.1, 0aa33cd |
| Port skew | at most 0.4 ns at every corner from the tree alone (the sign-off's bar is 0.5 ns) | lane 0.270 ns, top 0.380 ns (`make port-skew` passes) | release 2.1, 0aa33cd |
| Clock crosstalk | upper clock nets under the spacing rule; the crosstalk bound met at both levels and flat | 353 of 353 lane and 257 of 257 top upper clock nets under the double-spacing rule, 0 router markers (`make clock-spacing`); the bound with their coupling doubled on late and dropped on early paths passes at the lane (hold +0.046 ns, scan links +0.099 ns), the top (+0.104, +0.126 ns) and flat (+0.093, +0.102 ns) (`make crosstalk-timing`) | release 2.1, 0aa33cd |
| Lane utilization | 52% within half a row on the held outline | 51.92% of the 86 rows with the 12 spare groups, within half a row (51.42% to 52.58%); the lane is release 2.0's layout | floorplan check, release 2.1, 0aa33cd |
| Outline | die-area goals of the locked limits | lane 1,720.32 x 529.20 um (910,393 um2), die 2,040.96 x 3,541.86 um (7,228,795 um2); goals check passes | release 2.1, 0aa33cd |
| Notch | owned by the print-engine video interface | nothing of the block within 2.88 um of the notch's edges on any layer, prBoundary drawn as the L (`make notch-clearance`) | release 2.1, 0aa33cd |
| Channels between lanes | at most 40 um | 30.2 um | floorplan check, release 2.1, 0aa33cd |
| Scan chains | 12, placement ordered, within 5% of the mean, lockup latches at tree changes, every `scan_in` into a `pix_clk` flop and every lane fed from a `pix_clk` latch | 12 chains of 828 to 830 cycles; the shift simulation passes through every chain on the final netlists at 8.0 ns, then leaves scan test and checks traffic against the model's vectors; no crossing entry for scan paths | `make scan-sim`, release 2.1, 0aa33cd |
| Static IR drop | 2% per rail at 1.25 times full-rate power: 0.4% in a lane and 1.2% at the top at full-rate power | lane 0.120% / 0.111%, top 0.780% / 0.718% (VDD; VSS 0.548% at 8.0 ns), 0.900% for the block at 8.0 ns; the near-neutral page, which draws 7.3% more than the workload, gives the top 0.839% | release 2.1, 0aa33cd; page runs on the same build |
| Current density | under 70% of the DC limit at 1.25 times full-rate power | at 1.25 times the 125 MHz workload's currents: top worst 51.1% (Metal1 rails beside the first south VSS tap), lane 38.5% (`make current-density`); at the near-neutral page's currents 54.9% | release 2.1, 0aa33cd |
| TopMetal2 spacing | TM2.bR in straps too | 0 TM2.bR violations on 87 polygons, 85 wider than 5 um (`make tm2-spacing`) | release 2.1, 0aa33cd |
| Antennas | the kit's rule (sign-off), and the stricter deck with a ratio of at most 220 | sign-off antenna check passes at both levels; stricter deck (`make antenna-strict`): the lane has no gate over 200, the top two gates at 200.3 (within the 220 allowed; release 2.0 had none over 200) | release 2.1, 0aa33cd |
| MBIST | March C- on 16 macros through the TAP, within 30,000 cycles, on the final netlist | 5,235 cycles at 8.0 ns, 5,203 at 8.695 ns; `mbist` passes in the gate-level simulation of both levels' netlists at each grade's period | sign-off, release 2.1, 0aa33cd |
| Latency | exactly 17 cycles (at most 20) | 17 in every run without backpressure, at both periods | bench, release 2.1, 0aa33cd |
| Line rate | 1,024 pixels in 256 cycles | 256 cycles | bench `workload`, release 2.1, 0aa33cd |
| Power at full rate | no target; measured for the chip's budget | lane 45.84 / 42.17 mW; block 202.08 / 186.06 mW with its four lanes (conversion window of the photographic page); the near-neutral page 216.89 mW at 8.0 ns, 7.3% more | release 2.1, 0aa33cd; page runs on the same build |
| Cells | lane 18,000, top 12,000, block 84,000 (estimates) | lane 18,059 logic cells at CURVE_ENTRIES = 31, top 6,539 of its own, block 78,775 (sign-off counts, buffers and ties aside) | release 2.1, 0aa33cd |
| Spare cells | a group within 300 um of route of every tile that holds logic | 12 groups in each lane and 21 at the top (none in the control island's 20 empty tiles); every tile that holds logic has a group within 300 um of route of its cells (farthest 268 um at the top, 255 um in the lane; 6 island tiles hold logic in the final top, one more than at placement) | `make floorplan-final`, release 2.1, 0aa33cd |
| Function | bench, coverage, mutants, gate-level simulation | 12 of 12 runs pass on RTL and on both levels' synthesized and final netlists at each grade's period; coverage and mutants pass at both levels (survivors below) | release 2.1, 0aa33cd |

## What is closed and what is open

Closed: the specification, interface and integration documents and the review table; the bit-exact model and its
vectors; the full-size RTL of both levels (CURVE_ENTRIES = 31) with the grade's changes to ranks 7 to 10 and the
ink counters' beat stage; the top-level testbench with its twelve runs, held as release 1.3 landed it (tb/ and
tests/cases/ are the specification's locked copies); the exit from scan test, simulated on RTL in the `tap` run and
on both levels' final netlists in `make scan-sim`; the constraints of both levels in all four modes for both
grades, with both grades' pixel periods in one place (constraints/pixel_clock.tcl) and a configuration's SDC naming
its grade; the flow of both levels to GDS at 8.0 ns with the project's floorplan, pin, macro, power grid, scan,
clock, spacing-rule, spare-cell and antenna hooks, the scan-link padding, the routed-database repair timed one
corner a session, and a metal-only ECO stage (`make eco-edit`); the hand-off views with the SDC of each grade
(`make views`, read back by `make views-check` for both); and stage stamps that hash content and paths relative to
the checkout, so another clone of the same commit on a copy of the build folder reruns nothing. CI runs the model
tests (the vectors byte for byte), the pixel-period check, the four-state reset check, lock, design and bench for
all four configurations, coverage and the mutants, the lane through global placement, `signoff --early` on the
placed lane and on the top's synthesized netlist at 8.0 ns, and the floorplan check (seen to fail on a damaged
lane).

Release 2.0's open items are closed in release 2.1: flat timing under the kit's Liberty 0.1.4 passes (the top's
routed repair takes hold targets from the flat 0.1.4 run at every top endpoint, port inputs included), the top's
chains end every segment on `pix_clk`, so no lane takes its chain from a `fab_clk` latch and the scan crossing
entries are gone, the control island's empty tiles hold no spare group (21 top groups, 5 in the island), the top's
clock-pin slew is 66 ps (118 ps in release 2.0), and the two grades' configurations of a level share one included
file. Power is judged at full rate, and the top grid is sized for it (specification, sections Power and Power grid):
release 2.0's own grid read 1.612% of static drop at full rate against the top's 1.2% share, and 83.5% of Metal1's
current limit beside a south tap.

RTL: release 2.0's RTL, unchanged. The lane's layout is release 2.0's, rebuilt from the same inputs.

Open and not run:

- The specification's premise that a photographic page at full rate draws the most current does not hold on this
  design: the near-neutral page draws 6.8% more at the lane and 7.3% more at the top, and the lattice-edge page
  4.0% and 4.5% more (runs/2026-12-27-page-power, on release 2.0's layout; on release 2.1 the near-neutral page's
  top reads 216.89 mW, 0.839% of drop and 54.9% of the current limit, all within the limits). The sign-off's
  workload stays the photographic page, as the specification states.
- The top's wider TopMetal1 straps cost routing: their via stacks down to the cell rails are 12 um wide (29 Via1 cuts
  in place of 10) and take Metal2 to Metal5 across every row under each strap in the columns. The top's wire length
  rose 3.4% and its vias 11%, and its slacks fell: the ink readout from +3.032 to +0.757 ns at 8.0 ns, the ink
  counters' beat stage from +1.386 to +0.611 ns, and the worst AHB-Lite path from +0.978 to +0.740 ns. Every path
  still passes. Narrower stacks under the wide straps would give the tracks back at the next rebuild.
- The top's port skew rose from 0.334 to 0.380 ns (0.4 ns allowed by the specification, 0.5 ns by the sign-off).
- The routed repair pads the input-port registers (`head_valid`, `skid_valid`, `rgb_ready`, `fire_a`) with up to
  four delay cells, since flat timing reads their hold about 0.15 ns below the top's own reading with lane views,
  where they then stand at +0.19 to +0.22 ns.
- Power recovery is its own release, with goals 10% below these figures (specification, section Power, gives the
  levers and their estimated gains, none measured yet).
- The routed-database repair times the flow's mode, with the scan controls free, and may pad a reset pin or an SRAM
  enable that the sign-off passes (pessimistic, none seen).
- The metal-only ECO stage's self-test routes one net again, which the router lays as before, so it shows that no
  other wire changes but not a changed route.
- The exit from scan test is simulated with all three resets released together and the functional clocks running;
  other release orders are not simulated.
- An older release rebuilt from its own commit needs the grade's locked files copied into its clone first
  (Releases, below); only the lock check has been run that way, not a whole rebuild.
- The pixel-period check, which CI runs and `make signoff` does not, was mended after the release commit (6f804fd):
  with the modes moved into the shared configuration files it read no SDC and passed, which its self-test caught in
  CI.

Mutant survivors, the same in all four configurations of release 2.1 as in release 2.0
(runs/2026-12-25-mutants.rst and the release records):

- top 31, divider step `chosen[4] & trial[4][1]`: equivalent, since `trial[4][1]` is always 0 (a proof on the step
  alone shows it); the sign-off's own proof (version 1.6d) ran out of time on it;
- top 97, MBIST `status_force` stuck at 1: the status is resent while unchanged, which delays a change by one
  round trip and still reaches the TAP before the earliest capture that the interface document allows;
- lane 6, `compare_pending` never reset: its inputs are reset, and every legal reset spans a `pix_clk` edge;
- lane 90, `bist_access_q` stuck at 1: the MBIST never raises a BIST read or write without it, so only the macro's
  BIST enable in idle cycles differs, which the SRAM wrapper's assertion sees and mutant runs leave out.

## Releases

| Release | Commit | Build | Record |
|---|---|---|---|
| 2.1 | 0aa33cd (full-rate power windows, the top grid for full-rate power, flat hold targets in the top's repair, scan segments ending on `pix_clk`, spares only in tiles with logic, shared configuration files); record rows of both tops renewed on the same build at 354cded | build of 0aa33cd at 10 threads in a folder that started empty, on a clean clone; one `make signoff` to its end | runs/2026-12-27-release-2.1 |
| 2.0 | 8f40d22 (power of its lanes over the whole bench run, not at full rate: see runs/2026-12-27-full-rate-power for its full-rate figures; 125 MHz grade: RTL changes of ranks 7 to 10 and the ink counters, the top's clock tree and spacing rule, the flow fixes of release 1.3's open items); sign-off configurations and own-check scripts fixed after it at bb28061, 32a8ae4 and a914585, and the 115 MHz hand-off SDCs added by `make views` at 464f317, all on the same build | build of 8f40d22 at 10 threads in a folder that started empty, on a clean clone; an earlier build of 9af9961 stopped in the top's global routing | runs/2026-12-26-release-2.0 |
| 1.3 | e28280f (RTL with the neutral compare; base flow with the antenna, clock tree, spare and repair changes) | build of e28280f in a folder that started empty on a clean clone; own-check scripts fixed at 2ef5a17, 0d2dea0, 2f3b56e and 30caa62 and rerun on the same build | runs/2026-12-26-release-1.3 |
| 1.2 | 4e98dee (RTL of 1.1 with the ECO's patch); cf5943d and 1e8468b rework the ECO scripts and build the same databases | build of 4e98dee in a folder that started empty at 343d825 (base databases equal to release 1.1's) | runs/2026-12-26-release-1.2 |
| 1.1 | 67bd7ac (RTL c652a4b) | build of 67bd7ac (lane stages from the same folder's run of b1af510, same inputs) | runs/2026-12-26-release-1.1 |
| 1.0 | 3989415 (build of 5a728e5, RTL 07ce90e) | clean build of 5a728e5 | runs/2026-12-25-release-1.0.rst |

Each release rebuilds from its own commit: check it out into a clean clone, run `make signoff`, then `make views`.
Release 2.0 and later carry the 125 MHz grade's locked limits. A commit older than release 2.0 lacks the grade's
two limits files, so its lock check, and with it every whole sign-off run of that commit, fails on those two files
only (at e28280f and f1377ca: "2 of 48 locked files are missing or changed"). Such a release is rebuilt with the
specification's locked files copied into its clone first, as `signoff help project` gives under lock; the copy adds
only the two grade files, which no configuration of the old commit reads, and `signoff lock` then passes (document
doc/rebuilding_releases.rst, where what was run is stated: the lock check at both commits, no whole rebuild).
Release 1.2 needs its own commit, 4e98dee, whose `make signoff` builds release 1.1's databases and the ECO on them.
Release 1.3 builds both levels at 115 MHz and signs off csc_lane and csc_top; release 2.0 builds both at 8.0 ns and
signs off all four configurations.

Release 2.1 over 2.0: the same function, pins, outline, latency, test and grades, with power judged at full rate and
the top's grid, repair, scan order and spares changed for it; the lane's layout is release 2.0's. The top's views
are new (integration notes, section Views).

| Item | Release 2.0 published | Release 2.0 at full rate | Release 2.1 | Run |
|---|---|---|---|---|
| Every configuration signs off | `--release` PASS at all four | top fails IR drop at both grades | `make signoff`: PASS at both lanes, both tops record only; after `--record`, `--release`: SIGNOFF PASS at csc_lane_g125 (30), csc_top_g125 (31), csc_lane (30) and csc_top (31) | runs/2026-12-27-release-2.1 |
| Power, lane / block (mW, 8.0 ns) | 16.22 / 84.49 (whole run) | 45.84 / 202.95 | 45.84 / 202.08 | release records |
| Power, lane / block (mW, 8.695 ns) | 15.36 / 79.60 (whole run) | 42.17 / 186.87 | 42.17 / 186.06 | release records |
| Top static drop VDD / VSS (8.0 ns) | 0.780% / 0.683% | 1.612% / 1.492% | 0.780% / 0.548% | release records |
| Flat hold, 0.1.3 / 0.1.4 | +0.030 / -0.020 ns | same layout | +0.093 / +0.046 ns | `make flat-timing` |
| Top setup at 8.0 ns | +0.978 ns | same layout | +0.611 ns | sign-off |
| Top wire length | 1,274,146 um | same layout | 1,317,028 um | sign-off |
| Top spare groups | 41 | same layout | 21 | `make floorplan-final` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests and the byte-for-byte vector check, the pixel-period check, the four-state
reset check, `signoff run --only lock,design,bench` for all four configurations, coverage and the mutants, the
lane's flow through global placement with its checks, `signoff run --early` on the placed lane and on the top's
synthesized netlist at 8.0 ns, and the floorplan check (with its counter-test on a damaged lane). On a clean clone with an empty HOME it passed at 354ba10 ("ci: 9 passed, 0 failed"; 7.8 minutes at 675bdf1). Other
targets: one for each flow stage (`make lane-final`, `make top-eco` and so on), `make eco-edit ECO_LEVEL=lane
ECO_SCRIPT=edit.tcl` for a metal-only ECO on a level's final database, `make views` for the hand-off views of both
grades, `make signoff` for both levels built at 8.0 ns, the four sign-off runs and the project's own checks, and
`make power-breakdown` for the full-rate power by unit and kind and the IR drop pictures of the sign-off runs,
`make page-power` for every page's power in its own conversion window, and `make help`. Flow stages repeat exactly at a fixed thread count (`CSC_FLOW_CORES`, 8 unless set), and the count is
part of each stage's stamp.

Tools the project needs, all on the machine image: the `signoff` command (the project's sign-off; its checks are
not part of this repository), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), OpenSTA, Verilator
5, Icarus Verilog 13, KLayout, Python 3 with pytest, Tcl, and the IHP SG13G2 PDK in `$PDK_ROOT`. `.ci/run` installs
the Debian and Python packages it needs and stops with a message if a machine tool is missing.

`build/` holds every build product. It may be a link to a folder elsewhere (e.g. under /var/cache); nothing in it is
committed. Each flow stage is rerun only when the content of its inputs changes (flow/stage.py), with paths
counted relative to the checkout.

## Repository

| Path | Contents |
|---|---|
| doc/specification.rst | the block's specification: arithmetic, pipeline, clocking, resets, modes, floorplan, power grid, test |
| doc/interface.rst | ports, registers, TAP instructions and the outcome wherever requests meet |
| doc/integration.rst | integration notes: hand-off views, outline, supply, clocks, resets, port budgets, test modes |
| doc/design_review.rst | review findings of the plan, the release 1.2 ECO, the release 1.3 flow changes, the 125 MHz grade and the power plan, their fixes and the tests or runs that cover them |
| doc/rebuilding_releases.rst | how a release older than the 125 MHz grade is rebuilt and signed off against the locked files |
| rtl/ | SystemVerilog RTL, one module per file; SRAM, clock gate and synchronizers behind wrappers |
| model/ | bit-exact Python reference model, its tests and the vector generator |
| tests/cases/ | vectors generated by model/gen_cases.py |
| tb/ | self-checking top-level testbench (twelve runs), held as released, and tb/pending with the checks not met and their figures |
| constraints/ | SDC by level and mode (func, shift, capture, mbist), and the pixel period of the grade |
| flow/ | ORFS configurations and the project's floorplan, pin, macro, power grid, scan, clock tree, antenna, spare-cell and repair scripts |
| eco/ | the metal-only ECO stage: its step runner, routing procedures, wire comparison and self-test |
| eco/release_1.2/ | release 1.2's ECO, which later layouts no longer need: its RTL, model and bench patches, the lane's and the top's edit scripts and the flag's timing script, as they stand at 4e98dee, the commit at which they run with their sign-off configurations; no build target or CI step reads them |
| signoff/ | sign-off configurations of both grades (csc_lane and csc_top at 115 MHz, csc_lane_g125 and csc_top_g125 at 125 MHz), the file each level's two grades include (csc_lane_common.toml, csc_top_common.toml), and the specification's locked limits |
| scripts/ | the project's own checks: floorplan and scan targets, four-state reset check, scan chain definition and shift simulation, flat timing under both Liberty revisions, crosstalk bound, port skew, current density, TopMetal2 spacing, notch clearance, stricter antenna deck, hand-off views, pixel period, the 125 MHz probe's path classes, and the power reports (scripts/power: breakdown by unit and kind, IR drop picture, every page's power) |
| runs/ | run table and records with layout pictures and report excerpts |

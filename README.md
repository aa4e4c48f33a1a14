# Lenhamor-CSC

Lenhamor-CSC is the color conversion and black generation block of an industrial printer raster controller, in
IHP SG13G2. It takes four composited 10-bit RGB pixels a cycle with their object tags, looks each one up in a 9x9x9
color table held in SRAM, interpolates CMY over one of six tetrahedra, generates black and removes undercolor with
two programmable curves, limits total ink, and hands CMYK to the halftoner. Four identical lanes do the conversion,
each a hardened partition with four 512x32 SRAMs, under an L-shaped top that holds the I/O stages, the table
loader, the ink counters, the AHB-Lite register file, the MBIST controller and the TAP.

From release 2.0 the block comes in two speed grades from one layout: `pix_clk` at 8.0 ns (125 MHz) and at 8.695 ns
(115 MHz, the mission's target). The layout is built at 8.0 ns and signed off four times, as csc_lane_g125 and
csc_top_g125 at 8.0 ns and as csc_lane and csc_top at 8.695 ns. Release 2.2 repairs two faults of the crossing
between the register file and the pixel side: a configuration copy that a later write had replaced could be applied
alone and convert a whole run, and the first `CTRL` or `STATUS` read after a fabric reset showed reset values. Only
the top's RTL and layout change. Pins, outline, latency (17 cycles), the supply taps, the grid, the scan chains'
structure and MBIST are those of release 2.1.

![Routed top](runs/2026-12-27-release-2.2/top_routed.png)

The routed top of release 2.2 (build of commit 2562861): four lanes stacked in the lower leg (1 and 3 mirrored),
the west and east columns beside them, the control island in the upper leg, the six supply taps a rail on the west
and south edges, and the notch of the print-engine interface at the northeast.

## Targets and results

Status: **release 2.2 gives SIGNOFF PASS at all four configurations under `signoff run --release`, csc_lane_g125
and csc_top_g125 at 8.0 ns and csc_lane and csc_top at 8.695 ns, and every own check passes on the layout at 8.0 ns,
flat timing under both Liberty revisions included; tb/pending is empty.** In a build folder that started empty, on
a clean clone, `make -j4 signoff` at d0a2e45 built both levels at 8.0 ns from the repaired RTL and stopped in the
top's final stage, and `make -j4 signoff` at 2562861 ran on from its stamps through the four sign-off runs and the
own checks (runs/2026-12-27-release-2.2). Both lanes passed, and both tops failed only their record
check, since their setup slack and the count of endpoints under exceptions moved past its band; `--record` on the
same build renewed those rows (9fe934d), and `signoff run --release` then passed at all four. Two own checks
failed in that run on the checks' own figures and were mended and run again on the same build (the record gives
both).

Power is full-rate power at every level: the workload's conversion window, from `workload_start_ns` to
`workload_end_ns` of the photographic page. Release 2.0 published its lanes' power over the whole bench run; its
figures in that window stand in runs/2026-12-27-full-rate-power.

Figures are from the release 2.2 build of 2562861 unless the row says otherwise; where two figures stand, the
first is at 8.0 ns (125 MHz) and the second at 8.695 ns (115 MHz, the mission's target) on the same layout.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Pixel clock, setup at slow 1.08 V 125 C, 5% OCV | 8.0 ns (125 MHz grade) and 8.695 ns (115 MHz), slack >= 0 | lane +0.402 / +1.097 ns; top +0.166 / +0.513 ns, both on `scan_in[4]` into a skid register's scan input through two hold delay cells (the next top paths: `scan_in[1]` +0.632 ns and `cmyk_ready` into the output skid gate +0.633 ns at 8.0 ns, `ahb_size[2]` +0.728 ns at 8.695 ns), in func, capture and mbist | release 2.2, 2562861 |
| Hold at every corner | slack >= 0 with 50 ps uncertainty | lane +0.046 ns, top +0.088 ns, at the fast corner in all four modes; flat, both levels' final netlists and parasitics at 8.0 ns: under the platform's Liberty 0.1.3 hold +0.080 ns (fast), setup +0.372 ns; under the kit's 0.1.4 hold +0.028 ns, setup +0.142 ns (`make flat-timing`) | release 2.2, 2562861 |
| Scan-link hold in shift at the fast corner | at least 50 ps beyond the uncertainty under both standard-cell Liberty revisions | every link at least 0.102 ns flat under 0.1.3 and 0.067 ns under 0.1.4; with the lanes as their views 0.102 ns under 0.1.3 and 0.067 ns under 0.1.4 (`make scan-link-timing`) | release 2.2, 2562861 |
| Clocks, uncertainty, port budgets, four modes | as the locked limits of each grade | sdc, constrained, exceptions and clocks pass at both levels and both grades; clock-pin slew at the typical corner 42 ps (lane) and 61 ps (top) against 150 ps | release 2.2, 2562861 |
| Clock insertion delay | top at most 3.65 ns at slow (specification, section Clock trees) | top 3.26 ns, lane 1.89 ns (sign-off's clock latency) | release 2.2, 2562861 |
| Port skew | at most 0.4 ns at every corner from the tree alone (the sign-off's bar is 0.5 ns) | lane 0.270 ns, top 0.207 ns (`make port-skew` passes) | release 2.2, 2562861 |
| Clock crosstalk | upper clock nets under the spacing rule; the crosstalk bound met at both levels and flat | 353 of 353 lane and 295 of 295 top upper clock nets under the double-spacing rule, 0 router markers (`make clock-spacing`); the top's upper clock nets carry no coupling in the extraction; the bound with their coupling doubled on late and dropped on early paths passes at the lane (hold +0.046 ns, scan links +0.099 ns), the top (+0.088, +0.102 ns) and flat (+0.080, +0.102 ns) (`make crosstalk-timing`, run again on the build after its fix) | release 2.2, 2562861 |
| Lane utilization | 52% within half a row on the held outline | 51.92% of the 86 rows with the 12 spare groups, within half a row (51.42% to 52.58%); the lane is release 2.1's layout | floorplan check, release 2.2, 2562861 |
| Outline | die-area goals of the locked limits | lane 1,720.32 x 529.20 um (910,393 um2), die 2,040.96 x 3,541.86 um (7,228,795 um2); goals check passes | release 2.2, 2562861 |
| Notch | owned by the print-engine video interface | nothing of the block within 2.88 um of the notch's edges on any layer, prBoundary drawn as the L (`make notch-clearance`) | release 2.2, 2562861 |
| Channels between lanes | at most 40 um | 30.2 um | floorplan check, release 2.2, 2562861 |
| Scan chains | 12, placement ordered, within 5% of the mean, lockup latches at tree changes, every `scan_in` into a `pix_clk` flop and every lane fed from a `pix_clk` latch | 12 chains of 830 to 832 cycles (mean 830.8, widest 0.14% from it); the shift simulation passes through every chain on the final netlists at 8.0 ns, then leaves scan test and checks traffic against the model's vectors; no crossing entry for scan paths | `make scan-sim`, release 2.2, 2562861 |
| Static IR drop | 2% per rail at 1.25 times full-rate power: 0.4% in a lane and 1.2% at the top at full-rate power | lane 0.120% / 0.111%, top 0.774% / 0.713% (VDD; VSS 0.539% at 8.0 ns), 0.894% for the block at 8.0 ns; the near-neutral page gave release 2.1's top 0.839% (not run on this build) | release 2.2, 2562861; page runs on release 2.1 |
| Current density | under 70% of the DC limit at 1.25 times full-rate power | at 1.25 times the 125 MHz workload's currents: top worst 46.0% (a VDD Metal1 rail at (292.3, 52.9) um, by the south edge), lane 38.5% (`make current-density`); the near-neutral page's currents gave release 2.1's top 54.9% | release 2.2, 2562861 |
| TopMetal2 spacing | TM2.bR in straps too | 0 TM2.bR violations on 87 polygons, 85 wider than 5 um (`make tm2-spacing`) | release 2.2, 2562861 |
| Antennas | the kit's rule (sign-off), and the stricter deck with a ratio of at most 220 | sign-off antenna check passes at both levels; stricter deck (`make antenna-strict`): no gate over 200 at either level | release 2.2, 2562861 |
| MBIST | March C- on 16 macros through the TAP, within 30,000 cycles, on the final netlist | 5,235 cycles at 8.0 ns, 5,203 at 8.695 ns; `mbist` passes in the gate-level simulation of both levels' netlists at each grade's period | sign-off, release 2.2, 2562861 |
| Latency | exactly 17 cycles (at most 20) | 17 in every run without backpressure, at both periods | bench, release 2.2, 2562861 |
| Line rate | 1,024 pixels in 256 cycles | 256 cycles | bench `workload`, release 2.2, 2562861 |
| Power at full rate | no target; measured for the chip's budget | lane 45.84 / 42.17 mW; block 203.15 / 187.05 mW with its four lanes (conversion window of the photographic page); the near-neutral page gave release 2.1's block 216.89 mW at 8.0 ns, 7.3% more than its workload (not run on this build) | release 2.2, 2562861; page runs on release 2.1 |
| Cells | lane 18,000, top 12,000, block 84,000 (estimates) | lane 18,059 logic cells at CURVE_ENTRIES = 31, top 6,587 of its own, block 78,823 (sign-off counts, buffers and ties aside) | release 2.2, 2562861 |
| Spare cells | a group within 300 um of route of every tile that holds logic | 12 groups in each lane and 22 at the top (6 in the control island); every tile that holds logic has a group within 300 um of route of its cells (farthest 267 um at the top, 255 um in the lane) | `make floorplan-final`, release 2.2, 2562861 |
| Function | bench, coverage, mutants, gate-level simulation | 12 of 12 runs pass on RTL and on both levels' synthesized and final netlists at each grade's period, with the checks of the register file's crossings; coverage and mutants pass at both levels (survivors below) | release 2.2, 2562861 |

## What is closed and what is open

Closed: the specification, interface and integration documents and the review table; the bit-exact model and its
vectors; the full-size RTL of both levels (CURVE_ENTRIES = 31) with the grade's changes to ranks 7 to 10 and the
ink counters' beat stage, and the register file's crossings as release 2.2 repairs them; the top-level testbench
with its twelve runs, which from release 2.2 also checks configuration copies replaced while conversion runs or
while it is stopped, the commands that must not wait for a copy, and the first `CTRL` and `STATUS` reads after a
fabric reset (tb/ and tests/cases/ are the specification's locked copies); the exit from scan test, simulated on RTL in the `tap` run and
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

Release 2.2 closes two faults of the register file's crossings (specification, section Configuration copies, and
doc/design_review.rst, C1 to C4). The pixel side now takes each configuration copy on arrival and applies the latest
one when stopped and empty, a RUN = 1 command waits for the copy holding the values of its write, and the fabric
side's synchronizers of the pixel side's levels keep sampling through a fabric reset. The bench shows both faults
on the RTL of release 2.1 and neither on release 2.2's, at both grades (the run record gives the failing lines).
The command stall figures of both grades are in the interface document, section AHB-Lite slave, measured by the
bench (scripts/bench/ahb_figures.py sums them over a sign-off run).

RTL: release 2.1's RTL with rtl/csc_regfile.sv, rtl/csc_pix_control.sv and rtl/csc_control.sv repaired (24 more
flip-flops at the top). The lane's layout is release 2.1's, rebuilt from the same inputs with every sign-off figure
equal.

Open and not run:

- The specification's premise that a photographic page at full rate draws the most current does not hold on this
  design: the near-neutral page draws 6.8% more at the lane and 7.3% more at the top, and the lattice-edge page
  4.0% and 4.5% more (runs/2026-12-27-page-power, on release 2.0's layout; on release 2.1 the near-neutral page's
  top reads 216.89 mW, 0.839% of drop and 54.9% of the current limit, all within the limits). The sign-off's
  workload stays the photographic page, as the specification states.
- The top's wider TopMetal1 straps cost routing: their via stacks down to the cell rails are 12 um wide (29 Via1 cuts
  in place of 10) and take Metal2 to Metal5 across every row under each strap in the columns. The top's wire length
  rose 3.4% and its vias 11%, and its slacks fell: the ink readout from +3.032 to +0.757 ns at 8.0 ns, the ink
  counters' beat stage from +1.386 to +0.611 ns, and the worst AHB-Lite path from +0.978 to +0.740 ns (release 2.1).
  Release 2.2 keeps that grid; narrower stacks under the wide straps are left to a later release.
- The top's worst setup path at 8.0 ns, +0.166 ns, runs from `scan_in[4]` into the scan input of
  `u_input_stage/skid_data[91]` through two hold delay cells, the second of which drives 168 fF with a 1.07 ns
  slew. It passes in every mode, and the next top paths have +0.63 ns, but it leaves the smallest margin of the
  block (release 2.1's worst top path had +0.611 ns).
- The routed repair pads input-port registers with delay cells where flat timing under Liberty 0.1.4 reads their
  hold below its target (specification, section Routing grid). In release 2.2 the repair put in 149 delay cells at
  endpoints under their hold targets and 12 on scan links; which of them flat timing alone asked for was not read.
- The checks of a replaced configuration copy find the fault of release 2.1 in 6 of their 36 running cases, those
  with beats inside at the stop and RUN = 1 at once; a repair that only narrowed the window could pass them. The
  `CTRL` and `STATUS` reads after a fabric reset are checked at the fourth edge and at one phase of the reset
  against the clocks.
- A `CTRL` write with RUN = 1 that meets a crossing configuration copy, answered or refused, stalls 8 to 14
  cycles at 8.695 ns and 8 to 13 at 8.0 ns in a probe simulation over 35 and 32 clock phases, and a refused one
  then takes the ERROR's first cycle. Counted over the four synchronizers on its path, each a cycle late, the wait
  ends within 18 cycles at 8.695 ns and 16 at 8.0 ns, which the probe reaches with every synchronizer a stage longer
  (runs/2026-12-27-configuration-wait, RTL of release 2.2). The testbench's runs reach 12, and the probe is not
  among them, so CI does not repeat it.
- The other pages' power (runs/2026-12-27-page-power) was not measured again on release 2.2's layout; the
  near-neutral figures that stand are release 2.1's.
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

Mutant survivors, the same in all four configurations of release 2.2 (numbered by the sign-off version 1.6d on
release 2.2's RTL; the top's MBIST survivor was number 97 in release 2.1) and the same as in release 2.0
(runs/2026-12-25-mutants.rst and the release records):

- top 31, divider step `chosen[4] & trial[4][1]`: equivalent, since `trial[4][1]` is always 0 (a proof on the step
  alone shows it); the sign-off's own proof (version 1.6d) ran out of time on it;
- top 96, MBIST `status_force` stuck at 1: the status is resent while unchanged, which delays a change by one
  round trip and still reaches the TAP before the earliest capture that the interface document allows;
- lane 6, `compare_pending` never reset: its inputs are reset, and every legal reset spans a `pix_clk` edge;
- lane 90, `bist_access_q` stuck at 1: the MBIST never raises a BIST read or write without it, so only the macro's
  BIST enable in idle cycles differs, which the SRAM wrapper's assertion sees and mutant runs leave out.

## Releases

| Release | Commit | Build | Record |
|---|---|---|---|
| 2.2 | 2562861 (the register file's crossings repaired in the top's RTL, the bench's checks of them, the top's repair padding new gates on lane output nets, ORFS stage targets in order under a parallel make); own-check scripts fixed after it at 864c16b (the top's 22 spare groups), ddf6cbb and 27536f0 (the crosstalk bound on nets with no coupling), and record rows of both tops renewed on the same build at 9fe934d | build of 2562861 at 10 threads in a folder that started empty, on a clean clone (`make -j4 signoff`; an earlier start at d0a2e45 stopped in the top's final stage, and the lane and top were first built from 107b814 and 7be5658 in the same folder with the same synthesis inputs); floorplan-final and crosstalk-timing run again on the same build after their fixes | runs/2026-12-27-release-2.2 |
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

Release 2.2 over 2.1: the same pins, outline, latency, test, grades, grid and lane layout, with the register file's
crossings repaired; the top's views are new (integration notes, section Views). A clean clone of the current main
rebuilds release 2.2's databases with `make signoff`, since no flow input changed after 2562861.

| Item | Release 2.1 | Release 2.2 | Run |
|---|---|---|---|
| Replaced configuration copy applied alone (bench `ink_limit`) | fails: 6 of 36 running cases convert with the replaced copy, writes while stopped convert with the first copy | passes: every case converts with the newest copy | runs/2026-12-27-release-2.2 |
| `CTRL` / `STATUS` read at the fourth `fab_clk` edge after a fabric reset (bench `reset_fab`) | 0x0 / 0x24 | 0x3 / 0x23 | runs/2026-12-27-release-2.2 |
| Every configuration signs off | `--release` PASS at all four | `--release` PASS at all four | release records |
| Top setup at 8.0 / 8.695 ns | +0.611 / +0.740 ns | +0.166 / +0.513 ns | sign-off |
| Top hold (fast) | +0.104 ns | +0.088 ns | sign-off |
| Flat hold, Liberty 0.1.3 / 0.1.4 | +0.093 / +0.046 ns | +0.080 / +0.028 ns | `make flat-timing` |
| Top port skew, insertion delay | 0.380, 3.35 ns | 0.207, 3.26 ns | sign-off |
| Power, block (mW, 8.0 / 8.695 ns) | 202.08 / 186.06 | 203.15 / 187.05 | sign-off |
| Top static drop VDD / VSS (8.0 ns) | 0.780% / 0.548% | 0.774% / 0.539% | sign-off |
| Top logic cells, spare groups | 6,539, 21 | 6,587, 22 | sign-off, `make floorplan-final` |
| Scan chains | 828 to 830 cycles | 830 to 832 cycles | `make scan-sim` |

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
synthesized netlist at 8.0 ns, and the floorplan check (with its counter-test on a damaged lane). On a clean clone
with an empty HOME it passed at bf3135a ("ci: 9 passed, 0 failed", 8.0 minutes), and at 0192c6c and 9fe934d before it. Other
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
| scripts/ | the project's own checks: floorplan and scan targets, four-state reset check, scan chain definition and shift simulation, flat timing under both Liberty revisions, crosstalk bound, port skew, current density, TopMetal2 spacing, notch clearance, stricter antenna deck, hand-off views, pixel period, the 125 MHz probe's path classes, the probe of a `CTRL` write that meets a crossing configuration copy, and the power reports (scripts/power: breakdown by unit and kind, IR drop picture, every page's power) |
| runs/ | run table and records with layout pictures and report excerpts |

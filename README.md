# Schongau-AVU

Schongau-AVU is the zero-tile-skipping attention-value unit of one attention core of a
data-center transformer accelerator. It takes a query group of 16 probability rows over a block
of 1,024 keys, skips every 16-key tile in which a row has no probability at or above the
threshold, pairs the rows so that one value-row read serves two of them, and returns the
product with the block's INT8 value rows as BF16, scaled by each row's FP32 scale. It is built
in ASAP7 at the slow corner as a top level (`avu`) with two hardened partitions, the scheduler
`avu_sched` and the value slice `avu_slice`, which is placed four times. It holds 28 SRAM macros.
One layout serves two speed grades of `clk`, 1.0 GHz and 1.1 GHz.

![The routed top laid out for 909 ps: the through-bus crossing on M6 in two bands around the channel between the slice rows, the value lanes on M7 over the north slices, and the five partitions (run release_6)](runs/avu_final.png)

**Release 1.1 is signed off and released at both speed grades, in both revisions:** one
`make signoff` from a clean checkout of commit c5d8ce1 (run release_6) laid every level out once,
for 909 ps, and gave SIGNOFF PASS at all ten configurations: `avu_slice`, `avu_sched`, `avu`,
`avu_sched_eco` and `avu_eco` at 1.0 GHz, and each of them at 1.1 GHz (`_1100mhz`), on the same
layouts, with every project check passing at both grades. `make release` on that build
(`signoff run --release` on the ten configurations, part of run release_6) then gave SIGNOFF PASS
at all ten, with each level's figures equal to its recorded ones. Nothing stands in
`signoff/pending`. No RTL changed: the faster grade came from synthesis against 909 ps and from
the top's routing stage (runs grade_1100mhz_1, top_inputs_1100mhz_1, eco_1100mhz_1).

**Release 1.0** is commit e7b4571 (run release_5, 1.0 GHz only, both revisions). To rebuild it,
check that commit out into a clean folder with an empty `build/` and run
`make signoff THREADS=8 SIGNOFF_JOBS=8`, then `make release SIGNOFF_JOBS=8`; its README and
`runs/release_5.rst` give its figures. The landed repository holds no tag for it.

## Targets and results

Every figure comes from run release_6 (record in `runs/release_6.rst`, figures of the sign-off
command in `runs/signoff.csv`) on the routed layouts, except where a row names CI. Both grades
judge the same layouts, so figures that do not depend on the clock (layout, cells, scan, cycles)
are given once. The ECO revision's `avu_slice` is the base revision's. Every timing figure that
touches an SRAM rests on the macros' typical-only views with a 10% derate and is an estimate.

| Target (Requirements) | Required | Base, 1.0 GHz | Base, 1.1 GHz | ECO, 1.0 GHz | ECO, 1.1 GHz |
|---|---|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps | >= 0 ps | slice +120.9, scheduler +158.2, top +108.4; flat +105.7 | slice +29.9, scheduler +67.2, top +17.4; flat +14.7 | scheduler +150.6, top +96.3; flat +96.7 | scheduler +59.6, top +5.3; flat +5.7 |
| hold at SS and FF, 8 ps | >= 0 ps | slice +10.2, scheduler +9.6, top +7.7 (worst of SS and FF); flat +7.7 at FF | the same (hold does not depend on the period) | scheduler +5.7, top +8.5; flat +8.5 at FF | the same as at 1.0 GHz |
| modes `func` and `shift`, link budgets, APB 4 ns, through-bus 450 ps | constrained, no helping exception | sdc, constrained and exceptions pass at every level, both modes | the same, at 909 ps | the same at both changed levels | the same, at 909 ps |
| utilization, slice / scheduler | 46% / 48% (within 1 point, routed) | 45.77% / 48.08% | (same layout) | scheduler 48.14% | (same layout) |
| outlines fixed at RTL freeze | within 0.2% | 19,129 / 34,105 / 137,714 um2 (goals pass) | (same layout) | unchanged (frozen check: outline, pins, clock tree) | (same layout) |
| top channels | at most 12 um | no gap over 12 um (check-routed) | (same layout) | the same | (same layout) |
| pin edges, routing layers, scan chains | as the floorplan, chains at most 1,200 flops | pass at every level; longest chain 752 (slice), 985 (scheduler), 1,196 (top); scan shift passes on 4, 8 and 26 chains | (same layout) | pass; longest chain 985 (scheduler), 1,197 (top); scan shift passes on 8 and 26 chains | (same layout) |
| SLVT share | at most 25% of cells | slice 8.0%, scheduler 3.4%, top 9.2% | (same layout) | scheduler 3.4%, top 8.9% | (same layout) |
| static IR drop | 3% a rail (0.5% a partition, 2.5% top) | slice 0.21%, scheduler 0.16%, top 1.711% fed at the bumps; top and worst partition 1.888% (VDD), 1.852% (VSS) | slice 0.23%, scheduler 0.18%, top 1.879%; summed 2.073% (VDD), 2.033% (VSS) | scheduler 0.16%, top 1.712%; summed 1.889% (VDD), 1.852% (VSS) | scheduler 0.18%, top 1.880%; summed 2.074% (VDD), 2.034% (VSS) |
| skew | 40 ps between registers sharing a path, partitions within 30 ps of the top | 27.5 ps at SS, 33.7 ps at FF; partitions within 20.8 ps of the top's registers | the same (flat check at 909 ps) | 27.6 ps at SS, 34.7 ps at FF; partitions within 20.8 ps | the same |
| dense group | 8,192 cycles (2 MAC rows) | 8,192 (16,384 with one MAC row in CI's `make bench-mac1`) | the same (cycles) | 8,192 | the same |
| one pair-tile per 16 cycles | 16.5 cycles a pair-tile, groups of 64 or more | back-to-back 16.04, review case 2 16.0, mirrored 8-tile 16.36, 9-tile 16.10, 32-tile stall 32 cycles (bound 64) | the same (cycles) | the same figures | the same |
| through-bus | exactly two cycles | checked every cycle of every bench run | the same | the same | the same |
| mask to first value read | at most 9 cycles | asserted in the RTL in every bench run (6 in the scheduler, 3 after it); the bench cannot observe it (run bench_mutants_2) | the same | the same assertion | the same |
| cells (estimates) | slice 24,000, scheduler 18,000, top 11,000 | synthesis 15,602, 24,946, 14,578; placed 18,482, 29,307, 26,274 (fill, decap and taps aside); the specification's planned sizes follow these | (same layout) | synthesis 25,076 and 15,181; placed 29,411 and 27,313 | (same layout) |
| late changes on the routed base | at most 1% of a level's cells moved, new flops on existing leaves and chains | (base) | (base) | moved 68 of 293 allowed (scheduler) and 90 of 262 (top); 1 and 34 new registers on existing clock leaves and chains; both netlists proved equal to the patched RTL | (same layout) |
| ECO start-up gain (START to first result beat) | stated | 5,182 cycles (two MAC rows), 6,205 (one) | the same (cycles) | 4,169 cycles (two MAC rows), 4,184 (one); `make startup-gain` | the same |

The hold figures are the same at both grades because hold is checked on one edge; the 1.1 GHz
power differs (slice 50.2 mW against 45.7, scheduler 70.0 against 63.8, top 296.4 against 270.0
at TT), and so does the IR drop.

## Status

All figures above come from run release_6, one `make signoff` from a clean checkout of commit
c5d8ce1, and `make release` on its build; `runs/release_6.rst` gives each configuration's figures,
the release bars' verdicts and the own checks on both revisions at both grades, and
`runs/drc_review_1.rst` three further window draws of the design-rule deck on the same layouts.
`runs/grade_1100mhz_1.rst` sorts release 1.0's failing paths at 909 ps by class, `runs/top_inputs_1100mhz_1.rst` gives the seven attempts on the top's value inputs, and
`runs/eco_1100mhz_1.rst` the ECO revision on the new base.

Closed:

- Specification, interface and review table in `doc/`, a bit-exact reference model, the RTL of
  every level, and a self-checking testbench of twelve runs that passes with one and with two
  MAC rows, in Verilator and four-state. RTL freeze is declared in the specification; release
  1.1 changed no RTL, so the mutant and coverage figures are those of the same RTL (the whole
  runs repeat them: the same survivors as in release 1.0).
- Constraints for both modes at every level, with the functional period from `CLK_PERIOD` so
  that one file serves both grades; synthesis, floorplans, power grids (the top's fed at its
  bumps), scan swap and stitching, a placed scan-enable tree, clock trees, hold repair with delay
  cells where the port budgets need a delay, routing with a repair on the extracted design and,
  at the top, the hold cells that a late path can spare swapped or taken out; GDS and the
  partitions' views (LEF, and Liberty for each corner from a session of its own).
- The ECO revision (early tile issue, and the skipped pair-tile count `SKIPPED` at APB 0x024),
  its review findings in the review table, its patches in `eco/` (unchanged for release 1.1),
  its layout stages on the routed base laid out for 909 ps, its equivalence proofs with a bad
  case, and the start-up gain (`make startup-gain`).
- Whole sign-off of both revisions at both grades from one clean `make signoff` (run release_6):
  SIGNOFF PASS at all ten configurations, with nothing pending; then `make release` on the same
  build: SIGNOFF PASS with `--release` at all ten (the record check passing at each).
- Own checks on both revisions, each with a bad case that it fails (run with the base revision):
  flat timing at SS and FF in both modes, with the top's port budgets counted from its own
  registers, clock skew and insertion, and the IR sum, each at both grades (the IR sum from each
  grade's sign-off runs); routed utilization, channels, layers, chains and SLVT share, scan shift
  through every chain, and the four-state reset check (which reads the revision's ID) read no
  clock period and run once for both grades of a revision; the bump feed points (base top).
- `make handoff` (GDS, LEF, Liberty and SPEF at SS, TT and FF, routed netlist, the functional SDC
  of each grade and the shift SDC, for both revisions at every level) and the integration notes;
  CI with coverage of the top.

Open, and weaknesses listed rather than mended:

- At 1.1 GHz the narrowest paths are the top's value inputs: +17.4 ps in the base top and
  +5.3 ps in the ECO top, where the held row's load enable puts a multiplexer on each; they
  carry the delay cells that hold at FF needs (runs top_inputs_1100mhz_1 and eco_1100mhz_1).
- The flat clock skew grew with the new trees: 27.5 ps at SS and 33.7 ps at FF against 40 ps
  (34.7 ps at FF in the ECO revision), from 18.5 and 20.1 ps in release 1.0; the partitions' registers lie up to 20.8 ps before the
  top's at FF (limit 30 ps).
- The routed repair's own hold pass reads hold about 12 ps harder than the extracted timing of
  the flow's session, and its hold buffers are taken out again afterwards (run
  top_inputs_1100mhz_1); the trim judges removals by the hold paths' delays with 15 ps of margin.
- Mutants survive within the bars: slice 6, 106, 107; scheduler 27, 30, 99, 105; top 96; in the
  ECO revision the scheduler's 3, 27, 30, 99, 105 and the top's 97 (the base's 96, renumbered).
  Each is argued invisible at the ports (runs bench_mutants_1 and bench_mutants_2); the ECO
  scheduler's 3 keeps `u_pairing.paired_valid` out of reset, which can only leave it high in the
  first cycle of a reset, when its one reader, the walker, is in reset on the same synchronized
  reset. The 9-cycle mask-to-read rule is checked only by an assertion in `avu_sched`, which the
  mutant runs leave out; its start is not visible at any port.
- The sign-off command's design-rule deck runs on a drawn fifth of each die's 10 um windows (42
  of 210 in the slice, 76 of 377 in the scheduler, 286 of 1,426 at the top); the release runs drew
  the same windows as the sign-off runs. Three further draws (`--seed` 1 to 3) on each of the five
  layouts passed too (run drc_review_1); their overlap was not counted, so at most four fifths of
  each die's windows were checked, and the rest by no run.
- The sign-off command's SS and FF parasitics are one extraction (its note: one set of RC rules
  serves the slow and the fast corner).
- Many of the top's cells are buffers on nets into and over the partitions, which carry the
  partitions' slew limits (about 3,400 in release 1.0; not counted again for release 1.1).

## Building and testing

The sign-off command `signoff` is a tool the project needs: its checks are the project's
sign-off, and only SIGNOFF PASS counts. The team's synthesis, layout, simulation and
equivalence tools are named, with their versions and the step each one runs, in
[tools/README.rst](tools/README.rst). Verilator, OpenROAD (pictures) and KLayout (GDS merge)
are used as installed on the ASAP7 design machine.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, then a `passed, failed` line |
| `make ci` | bench, mutants, coverage and design checks through sign-off, the one-row bench, synthesis of every level, the slice through global placement, equivalence of that netlist with the RTL, early sign-off of every level, the floorplan, supply, scan-shift and reset checks, and the bad cases of the cell and IR-sum checks |
| `make bench`, `make bench-mac1`, `make bench-fourstate` | the twelve testbench runs with two MAC rows, with one, and four-state |
| `make synth-LEVEL`, `make place-LEVEL` | synthesis, then floorplan, global and detailed placement of `avu_slice`, `avu_sched` or `avu` |
| `make final-LEVEL`, `make views-LEVEL` | clock tree, routing, GDS and hand-off views of a partition |
| `make scan-shift`, `make xcheck` | scan shift through every chain, and the four-state reset check |
| `make check-floorplan`, `make check-routed` | utilization, keep-outs, pin sides, macro orientation, chains, channels and routing layers of a placed or routed level, and the SLVT share of the routed netlists |
| `make flat-timing`, `make check-clock` | every level's routed netlist and parasitics timed together at SS and FF in both modes; skew and partition insertion on the flat design (at `CLK_PERIOD`, 909 ps unless given); `make flat-timing-1000mhz`, `make flat-timing-1100mhz` and the same for `check-clock` run them at one grade, each in its own folder |
| `make check-ir-1000mhz`, `make check-ir-1100mhz`, `make check-bumps` | the top's and the worst partition's IR drop summed on each rail, from the sign-off runs of one grade; the bump feed points on their straps |
| `make signoff` | every level of the base revision rebuilt to GDS and views (laid out for 909 ps), the sign-off command on each level at both grades with `--record`, all the checks above and their bad cases (timing, clock and IR sum at each grade), then the ECO revision (layout, sign-off of its two changed levels at both grades, equivalence, testbench, its own checks) and the hand-off views |
| `make eco-layout`, `make bench-eco`, `make equiv-eco` | the ECO revision: the patches of `eco/` applied to a copy, synthesized and laid onto the base revision's routed databases; its testbench; its routed netlists proved against the patched RTL (with `equiv-eco-bad`) |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, routed netlist, the functional SDC of each grade and the shift SDC, for each revision and level, in `build/handoff/` |
| `make check-routed-eco`, `make scan-shift-eco`, `make xcheck-eco`, `make flat-timing-eco-GRADE`, `make check-clock-eco-GRADE`, `make check-ir-eco-GRADE` | the project's own checks on the ECO revision's routed layouts; GRADE is `1000mhz` or `1100mhz` |
| `make startup-gain` | the start-up figure (START to the first result beat) of both revisions with one and two MAC rows |
| `make eco-diff` | cells added, removed, resized and moved and nets rerouted by the ECO stage, from the routed DEFs of both revisions |
| `make release` | `signoff run --release` on each of the ten configurations, after `make signoff` |
| `signoff run signoff/CONFIG.toml` | the whole sign-off of a configuration (after `make final-LEVEL`): `avu_slice`, `avu_sched`, `avu` and the ECO revision's `avu_sched_eco` and `avu_eco` at 1.0 GHz, and each with `_1100mhz` at 1.1 GHz, on the same layout |

`build/` holds every result and is never committed. Each stage saves a database and a DEF, and
make redoes a stage when one of its inputs changes. The constraints read the functional period
from `CLK_PERIOD` (ps); make sets it to 909 for the layout, and each sign-off configuration sets
its own in its functional mode's variables.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings with the tests that
cover them are in [doc/design_review.rst](doc/design_review.rst), and the integration notes are
in [doc/integration.rst](doc/integration.rst).

# Schongau-AVU

Schongau-AVU is the zero-tile-skipping attention-value unit of one attention core of a
data-center transformer accelerator. It takes a query group of 16 probability rows over a block
of 1,024 keys, skips every 16-key tile in which a row has no probability at or above the
threshold, pairs the rows so that one value-row read serves two of them, and returns the
product with the block's INT8 value rows as BF16, scaled by each row's FP32 scale. It is built
in ASAP7 at the slow corner as a top level (`avu`) with two hardened partitions, the scheduler
`avu_sched` and the value slice `avu_slice`, which is placed four times. It holds 28 SRAM macros.
One layout serves two speed grades of `clk`, 1.0 GHz and 1.1 GHz.

Every level carries a grid of spare cells for late fixes in metal alone, and the design exists
in three revisions: the base revision, the ECO revision with two late changes, and the metal
revision, which adds an early-issue off switch to the ECO revision by a change of its wiring
alone, built from the top's spare cells.

![The routed top laid out for 909 ps: the through-bus crossing on M6 in two bands around the channel between the slice rows, the value lanes on M7 over the north slices, and the five partitions (run release_7)](runs/avu_final.png)

![The metal revision's change on the ECO top: the partitions' outlines, the 864 grid spares (grey), the 46 that the change wires (red), and the changed nets' wiring on M2-M3 (green), M4-M5 (blue) and M6-M7 (orange); drawn by make picture-metal (scripts/metal_picture.py) from run metal_eco_2's layout](runs/avu_metal.png)

**Release 1.2 is signed off: commit bba48c3, run release_8.** One `make release` from a clean
checkout of that commit (record in `runs/release_8.rst`) laid every level out, built the ECO and
metal revisions, and gave SIGNOFF PASS under the release bars at all twelve configurations (base,
ECO and metal revisions, each at 1.0 and 1.1 GHz), with all 58 steps passing, every own check and
bad case of the three revisions among them. `make release` is the whole flow of `make signoff`
with `--release` in place of `--record`; its figures matched those recorded in `runs/signoff.csv`
by run release_7 (one `make signoff` from a clean checkout of commit 310d682, base and ECO
revisions) and run metal_eco_2 (the metal revision's third attempt, commit e802824). The routed
layouts of run release_8 are byte for byte those of those runs. The commits after bba48c3 add
records, notes and the picture of the metal change, and change no input of the build.

**Release 1.1** is commit c5d8ce1 (run release_6, both revisions at 1.0 and 1.1 GHz; its records
follow up to commit f29234a). **Release 1.0** is commit e7b4571 (run release_5, 1.0 GHz only,
both revisions). To rebuild either, check its commit out into a clean folder with an empty
`build/` and run `make signoff THREADS=8 SIGNOFF_JOBS=8`, then `make release SIGNOFF_JOBS=8` (at those
commits `make release` runs the release bars on the build that `make signoff` left); that commit's README and `runs/release_6.rst` or `runs/release_5.rst` give its figures. The landed
repository holds no tags for them.

## Targets and results

Every figure comes from run release_7 (record in `runs/release_7.rst`, figures of the sign-off
command in `runs/signoff.csv`) on the routed layouts, except the metal revision's, from run
metal_eco_2 (`runs/metal_eco_2.rst`), and where a row names another run. Both
grades judge the same layouts, so figures that do not depend on the clock (layout, cells, scan,
cycles) are given once. The ECO and metal revisions' `avu_slice` is the base revision's, and the
metal revision's `avu_sched` the ECO revision's. Each cell gives the 1.0 GHz figure, then the
1.1 GHz one. Every timing figure that touches an SRAM rests on the macros' typical-only views
with a 10% derate and is an estimate.

| Target (Requirements) | Required | Base (1.0 / 1.1 GHz) | ECO (1.0 / 1.1 GHz) | Metal (1.0 / 1.1 GHz) |
|---|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps | >= 0 ps | slice +130.3 / +39.3, scheduler +177.2 / +86.2, top +123.2 / +32.2; flat +123.5 / +32.5 | scheduler +151.1 / +60.1, top +122.7 / +31.7; flat +122.7 / +31.7 | top +121.8 / +30.8, flat +121.7 / +30.7 (run metal_eco_2) |
| hold at SS and FF, 8 ps | >= 0 ps | slice +7.3, scheduler +8.9, top +6.3; flat +6.3 at FF | scheduler +7.4, top +9.6; flat +7.3 at FF | top +9.6; flat +7.3 at FF (run metal_eco_2) |
| modes `func` and `shift`, link budgets, APB 4 ns, through-bus 450 ps | constrained, no helping exception | sdc, constrained and exceptions pass at every level, both modes, both grades | the same at both changed levels | the same (run release_7) |
| electrical limits (slew, load, fanout, port buffers) | Liberty's and the SDC's | pass | pass | pass (run metal_eco_2); 27 pins over the slew limit in run release_7, 18 in run metal_eco_1 |
| utilization, slice / scheduler | 46% / 48% (within 1 point, routed) | 45.98% / 48.55% | scheduler 48.61% | (the ECO partitions) |
| outlines fixed at RTL freeze | within 0.2% | 19,129 / 34,105 / 137,714 um2 (goals pass) | unchanged (frozen check: outline, pins, clock tree) | unchanged; frozen base layers, clock tree, pins and outline against the ECO top (run release_7) |
| top channels | at most 12 um | no gap over 12 um (check-routed) | the same | the same |
| pin edges, routing layers, scan chains | as the floorplan, chains at most 1,200 flops | pass at every level; longest chain 763 (slice), 995 (scheduler), 1,196 (top); scan shift passes on 4, 8 and 26 chains | pass; scan shift passes on 8 and 26 chains | pass; scan shift passes on 26 chains |
| SLVT share | at most 25% of cells | slice 7.5%, scheduler 3.8%, top 7.2% | see `runs/release_7.rst` | see `runs/release_7.rst` |
| static IR drop | 3% a rail (0.5% a partition, 2.5% top) | slice 0.20% / 0.22%, scheduler 0.32% / 0.36%, top 1.724% / 1.892%; summed 2.047% / 2.248% (VDD), 1.879% / 2.063% (VSS) | top 1.724% / 1.893%; summed 2.048% / 2.248% (VDD), 1.880% / 2.064% (VSS) | top 1.724% / 1.893%; summed 2.048% / 2.248% (VDD), 1.880% / 2.064% (VSS) (run metal_eco_2) |
| skew | 40 ps between registers sharing a path, partitions within 30 ps of the top | 18.5 ps at SS, 13.8 ps at FF; partitions within 5.7 ps of the top's registers | 18.1 ps at SS, 19.6 ps at FF | 20.5 ps at SS, 21.9 ps at FF (run metal_eco_2) |
| spare cells | about 1 to 2% of a level's cell area, a cluster within 40 um of every logic cell | slice 22 clusters (1.61%, farthest cell 34.5 um), scheduler 38 (1.50%, 32.4 um), top 54 (2.74%, 38.1 um) | all 608 and 864 grid spares of the changed levels unchanged in kind and wiring after the ECO stages (one moved by legalization) | 46 of the top's 864 grid spares wired by the metal stage, median 21.9 um from their place (run metal_eco_2) |
| dense group, rate, through-bus, mask to first read | as in release 1.1 | unchanged: 8,192 cycles, 16.04 cycles a pair-tile back to back, through-bus checked every cycle, the 9-cycle bound asserted | the same | the same; with `WHOLE_BLOCK` at 1 no tile before the 1,024th row (bench monitor) |
| cells (estimates) | slice 24,000, scheduler 18,000, top 11,000 | synthesis 15,602, 24,946, 14,563; placed 18,793, 30,822, 26,545, of which grid spares 352, 608 and 864 | synthesis 25,076 and 15,230; placed 30,922 and 27,158 | synthesis 15,245 (the changed RTL, for the proof); no cell added |
| late changes on the routed base | at most 1% of a level's cells moved, new flops on existing leaves and chains | (base) | moved 82 of 293 allowed (scheduler) and 162 of 262 (top); 1 and 34 new registers on existing leaves and chains; both netlists proved equal to the patched RTL | metal only: no cell added, removed, moved or resized (goals pass) and the frozen base layers, clock tree, pins and outline unchanged; 84 nets rewired, eight of them existing nets whose terms the change takes, every other net's wiring unchanged; proved equal to the patched RTL (run metal_eco_2) |
| start-up (START to first result beat) | stated | 5,182 cycles (two MAC rows), 6,205 (one) | 4,169 and 4,184; `make startup-gain` | 4,169 and 4,184 with `WHOLE_BLOCK` at 0, 5,177 and 6,200 at 1 (`+test=whole_block`) |

The hold figures are the same at both grades because hold is checked on one edge. The spare
shares are of each level's placed cell area, spares included; the top's lies above 2% because its
logic fills narrow channels, where the 40 um reach needs a cluster every 56 um (Specification,
section Spare cells).

## Status

All figures above come from run release_7, one `make signoff` from a clean checkout of commit
310d682 (record in `runs/release_7.rst`), except the metal revision's, which come from its third
attempt, run metal_eco_2 at commit e802824 (`runs/metal_eco_2.rst`; the second attempt is
`runs/metal_eco_1.rst`). Run release_8 (`runs/release_8.rst`, `make release` from a clean checkout
of commit bba48c3) gave the same figures for all three revisions under the release bars. Run
release_9 (`runs/release_9.rst`, one `make signoff` from a clean checkout of commit 0023818)
recorded all twelve configurations in one run, with the same layouts and exactly the same figures.
The commits after 0023818 change the metal testbench, documents and records and add
`make spare-cover`; the configurations, constraints, flow and RTL are those of 0023818. Earlier
records stay in `runs/` with the release they belong to.

Closed:

- Specification, interface and review record in `doc/` (the review adds DR-14 to DR-18 of the
  release 1.2 plan, M3-1 to M3-8 of a reading of the changed specification, and M3-9 to M3-12 of
  a second reading of the write condition of `ISSUE`), a bit-exact
  reference model, the RTL of every level and a self-checking testbench of twelve runs that passes
  with one and with two MAC rows. The one base RTL change since RTL freeze is the revision byte of
  `ID`, which now comes from eight kept tie cells behind `avu_tie`, so that a metal-only revision
  can change it; it changes no function.
- Spare cells at every level (Specification, section Spare cells): clusters of two scan flops,
  eleven gates and two tie cells on a grid of 36, 32 and 56 um, filled in where a free place lies
  over 34 um from a cluster; flops on their domain's ungated clock and on the scan chains;
  held by dont_touch through repair and cleanup. The floorplan check holds every cluster to its
  contents, every logic cell to 40 um, every spare input to its tie and every spare flop's clock
  to a port, with a bad case that it fails on each.
- The ECO revision rebuilt on the new base: its stage carries every grid spare into the changed
  netlist and fails on one removed, changed in kind or reconnected (`make check-eco-spares-bad`),
  and gives the revision byte's swapped tie cells their names back.
- All three revisions at both grades from one clean `make signoff` (run release_9): SIGNOFF PASS
  at all twelve configurations with `--record`, and 58 of 58 steps passing, every own check and
  its bad case on each revision at both grades among them. One clean `make release` (run
  release_8) passed all twelve under the release bars, with nothing pending.
- The metal revision (run metal_eco_2): SIGNOFF PASS at both grades with no cell added, removed,
  moved or resized. Its stage (`make metal-layout`) takes the terms that the ECO top already
  computes as their nets, found by function (`make metal-share-bad` fails the search on a term
  that no net computes), maps the rest of the patch onto grid spares, routes only the changed nets
  with every other net held and compares every other net's wiring with the ECO top (`make
  metal-compare-bad` fails the comparison); its netlist is proved equal to the patched RTL (`make
  equiv-metal`, with `equiv-metal-bad`); its testbench (`make bench-metal`) and every own check pass
  at both grades. Two earlier attempts failed (runs release_7 and metal_eco_1).
- CI (`bash .ci/run`), which builds the slice's grid and checks it.

Open:

- The top's spares take 2.74% of its cell area, above the 1 to 2% asked for, because its logic
  lies in 12 um channels where the 40 um reach needs a cluster every 56 um. Three attempts are
  recorded in run spare_share_1 (`make spare-cover`): the grid at 56 um (54 clusters), wider
  pitches up to 68 um (64 to 66), and the fewest clusters that reach every free place with the
  legalization margin, which is 40 (2.05%) and is no regular grid. The grid stays, and the miss
  stands as the project's own row `spares:top_share` in `signoff/pending`, which the sign-off
  command leaves to the project (`make release-avu` passed with it in place).
- The metal testbench no longer watches the scheduler's pins; the top's assertions
  (`whole_block_masked`, `whole_block_no_beat`, `whole_block_no_hold`) and the start-up figures at
  both settings stand in.
- Mutants survive within the bars as in release 1.1: slice 6, 106, 107; scheduler 27, 30 (and
  their partners); top 96; in the ECO revision the scheduler's 3 and 27 and the top's 97. Each is
  argued invisible at the ports (runs bench_mutants_1 and bench_mutants_2). The metal RTL leaves
  the ECO top's survivor 97 and no new one (run metal_eco_2).
- The sign-off command's design-rule deck checks a drawn fifth of each die's 10 um windows;
  runs release_7 and release_8 drew the default windows only.
- The metal stage is bound to the ECO top it patches: two relays of `ISSUE` stand at fixed
  coordinates (`flow/avu/metal.tcl`), and the eight existing terms are found only if the ECO
  top's synthesis still computes them as single nets; the search then stops with the term named.
- The sign-off command's SS and FF parasitics are one extraction (its note: one set of RC rules
  serves the slow and the fast corner).
- The sign-off command builds no simulation model for the kit's tie cells, so every
  configuration lists the project's own (`[sim] models`).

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
| `make check-floorplan`, `make check-routed` | utilization, keep-outs, pin sides, macro orientation, chains, channels, routing layers and the spare clusters of a placed or routed level, and the SLVT share of the routed netlists |
| `make flat-timing`, `make check-clock` | every level's routed netlist and parasitics timed together at SS and FF in both modes; skew and partition insertion on the flat design (at `CLK_PERIOD`, 909 ps unless given); `make flat-timing-1000mhz`, `make flat-timing-1100mhz` and the same for `check-clock` run them at one grade, each in its own folder |
| `make check-ir-1000mhz`, `make check-ir-1100mhz`, `make check-bumps` | the top's and the worst partition's IR drop summed on each rail, from the sign-off runs of one grade; the bump feed points on their straps |
| `make signoff` | every level of the base revision rebuilt to GDS and views (laid out for 909 ps), the sign-off command on each level at both grades with `--record`, all the checks above and their bad cases (timing, clock and IR sum at each grade), then the ECO revision (layout, sign-off of its two changed levels at both grades, equivalence, testbench, its own checks), the metal revision (the same on its top) and the hand-off views |
| `make eco-layout`, `make bench-eco`, `make equiv-eco` | the ECO revision: the patches of `eco/` applied to a copy, synthesized and laid onto the base revision's routed databases; its testbench; its routed netlists proved against the patched RTL (with `equiv-eco-bad`) |
| `make metal-layout`, `make bench-metal`, `make equiv-metal` | the metal revision: the patches of `eco/metal/` applied to the ECO copy, the patch netlist wired from grid spares on the ECO revision's routed top with only the changed nets routed, and the other nets compared with the ECO top (`metal-compare-bad` fails the comparison), the terms that the ECO top already computes taken as its nets (`metal-share-bad` fails the search); its testbench; its routed netlist proved against the patched RTL (with `equiv-metal-bad`) |
| `make check-routed-metal`, `make scan-shift-metal`, `make xcheck-metal`, `make flat-timing-metal-GRADE`, `make check-clock-metal-GRADE`, `make check-ir-metal-GRADE` | the project's own checks on the metal revision's top |
| `make check-eco-spares-bad` | the ECO stage's check of the grid spares, which must fail on a reconnected spare |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, routed netlist, the functional SDC of each grade and the shift SDC, for each revision and level, in `build/handoff/` |
| `make check-routed-eco`, `make scan-shift-eco`, `make xcheck-eco`, `make flat-timing-eco-GRADE`, `make check-clock-eco-GRADE`, `make check-ir-eco-GRADE` | the project's own checks on the ECO revision's routed layouts; GRADE is `1000mhz` or `1100mhz` |
| `make startup-gain` | the start-up figure (START to the first result beat) of both revisions with one and two MAC rows |
| `make spare-cover` | the top's spare clusters against the grid at other pitches and the fewest that could reach its free places and logic (needs Python's numpy and scipy) |
| `make eco-diff` | cells added, removed, resized and moved and nets rerouted by the ECO stage, from the routed DEFs of both revisions |
| `make release` | the whole flow of `make signoff` from a clean checkout, each configuration run with `--release` (its figures compared with `runs/signoff.csv`, nothing open) instead of `--record`; `make release-CONFIG` runs one configuration on the current build |
| `signoff run signoff/CONFIG.toml` | the whole sign-off of a configuration (after `make final-LEVEL`): `avu_slice`, `avu_sched`, `avu`, the ECO revision's `avu_sched_eco` and `avu_eco` and the metal revision's `avu_metal_eco` at 1.0 GHz, and each with `_1100mhz` at 1.1 GHz, on the same layout |

`build/` holds every result and is never committed. Each stage saves a database and a DEF, and
make redoes a stage when one of its inputs changes. The constraints read the functional period
from `CLK_PERIOD` (ps); make sets it to 909 for the layout, and each sign-off configuration sets
its own in its functional mode's variables.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings with the tests that
cover them are in [doc/design_review.rst](doc/design_review.rst), and the integration notes are
in [doc/integration.rst](doc/integration.rst).

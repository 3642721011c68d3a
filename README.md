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

![The routed top laid out for 909 ps: the through-bus crossing on M6 in two bands around the channel between the slice rows, the value lanes on M7 over the north slices, and the five partitions (run release_10)](runs/avu_final.png)

![The metal revision's change on the ECO top: the partitions' outlines, the 864 grid spares (grey), the 47 that the change wires (red), and the changed nets' wiring on M2-M3 (green), M4-M5 (blue) and M6-M7 (orange); drawn by make picture-metal (scripts/metal_picture.py) from run release_10's layout](runs/avu_metal.png)

**Release 1.3 is signed off and released: runs release_10 and release_11** (records in
`runs/release_10.rst` and `runs/release_11.rst`). It mends a
counter read that a `clk` reset cuts: the read now drops its handshake request and completes once
the acknowledge is low, so a configuration write right after it is accepted on an idle unit, and
the holding register of counter reads has no reset, so such a read returns one capture or
`PSLVERR` and 0. The change is in the base RTL and the ECO patch and is carried by the metal
revision. One `make signoff THREADS=8 SIGNOFF_JOBS=12` on this checkout's build, which started
empty, laid every level out again, built the ECO and metal revisions and gave SIGNOFF PASS with
`--record` at all twelve configurations (base, ECO and metal revisions, each at 1.0 and 1.1 GHz).
The partitions' inputs are those of release 1.2 and their recorded figures did not change; the
top, the ECO top and the metal top are new layouts. One `make release THREADS=8 SIGNOFF_JOBS=12`
on a clean clone of commit cae9703, whose build inputs are those of that run, then gave SIGNOFF
PASS with `--release` at all twelve configurations (run release_11), with every recorded figure
repeated to its recorded digits and 58 of 58 steps passing.

**Release 1.2** is commit bba48c3 (run release_8), **release 1.1** commit c5d8ce1 (run release_6)
and **release 1.0** commit e7b4571 (run release_5). To rebuild one, check its commit out into a
clean folder with an empty `build/` and run `make signoff THREADS=8 SIGNOFF_JOBS=8`, then `make
release SIGNOFF_JOBS=8` (at 1.0 and 1.1 `make release` runs the release bars on the build that
`make signoff` left); that commit's README and its `runs/release_N.rst` give its figures. The
scripts and patches of the earlier metal stage (the revision bit through an inverter at its tie
cell, and the terms of the ECO top of release 1.2) run at commit 8b5ab35. The landed repository
holds no tags for them.

## Targets and results

Every figure comes from run release_10 (record in `runs/release_10.rst`, figures of the sign-off
command in `runs/signoff.csv`) on the routed layouts, except where a row names another run. Both
grades judge the same layouts, so figures that do not depend on the clock (layout, cells, scan,
cycles) are given once. The ECO and metal revisions' `avu_slice` is the base revision's, and the
metal revision's `avu_sched` the ECO revision's. Each cell gives the 1.0 GHz figure, then the
1.1 GHz one. Every timing figure that touches an SRAM rests on the macros' typical-only views
with a 10% derate and is an estimate.

| Target (Requirements) | Required | Base (1.0 / 1.1 GHz) | ECO (1.0 / 1.1 GHz) | Metal (1.0 / 1.1 GHz) |
|---|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps | >= 0 ps | slice +130.3 / +39.3, scheduler +177.2 / +86.2, top +136.4 / +45.4; flat +130.2 / +39.2 | scheduler +151.1 / +60.1, top +110.8 / +19.8; flat +108.1 / +17.1 | top +107.9 / +16.9, flat +107.9 / +16.9 |
| hold at SS and FF, 8 ps | >= 0 ps | slice +7.3, scheduler +8.9, top +3.5; flat +3.5 at FF | scheduler +7.4, top +9.5; flat +7.3 at FF | top +9.1; flat +7.3 at FF |
| modes `func` and `shift`, link budgets, APB 4 ns, through-bus 450 ps | constrained, no helping exception | sdc, constrained and exceptions pass at every level, both modes, both grades | the same at both changed levels | the same |
| electrical limits (slew, load, fanout, port buffers) | Liberty's and the SDC's | pass | pass | pass |
| utilization, slice / scheduler | 46% / 48% (within 1 point, routed) | 45.98% / 48.55% | scheduler 48.61% | (the ECO partitions) |
| outlines fixed at RTL freeze | within 0.2% | 19,129 / 34,105 / 137,714 um2 (goals pass) | unchanged (frozen check: outline, pins, clock tree) | unchanged; frozen base layers, clock tree, pins and outline against the ECO top |
| top channels | at most 12 um | no gap over 12 um (check-routed) | the same | the same |
| pin edges, routing layers, scan chains | as the floorplan, chains at most 1,200 flops | pass at every level; longest chain 763 (slice), 995 (scheduler), 1,196 (top); scan shift passes on 4, 8 and 26 chains | pass; scan shift passes on 8 and 26 chains | pass; scan shift passes on 26 chains |
| SLVT share | at most 25% of cells | slice 7.5%, scheduler 3.8%, top 4.5% | scheduler 3.8%, top 4.4% | top 4.4% |
| static IR drop | 3% a rail (0.5% a partition, 2.5% top) | slice 0.20% / 0.22%, scheduler 0.32% / 0.36%, top 1.724% / 1.892%; summed 2.047% / 2.247% (VDD), 1.879% / 2.063% (VSS) | top 1.724% / 1.893%; summed 2.048% / 2.248% (VDD), 1.880% / 2.064% (VSS) | top 1.724% / 1.893%; summed 2.048% / 2.248% (VDD), 1.880% / 2.064% (VSS) |
| skew | 40 ps between registers sharing a path, partitions within 30 ps of the top | 21.4 ps at SS, 15.7 ps at FF; partitions within 10.9 ps of the top's registers | 22.0 ps at SS, 16.0 ps at FF | 22.0 ps at SS, 16.0 ps at FF |
| spare cells | about 1 to 2% of a level's cell area, a cluster within 40 um of every logic cell | slice 22 clusters (1.61%, farthest cell 34.5 um), scheduler 38 (1.50%, 32.4 um), top 54 (2.76%, 37.3 um) | all 608 and 864 grid spares of the changed levels unchanged in kind and wiring after the ECO stages | 47 of the top's 864 grid spares wired by the metal stage, median 22.4 um from their place |
| dense group, rate, through-bus, mask to first read | as in release 1.1 | unchanged: 8,192 cycles, 16.04 cycles a pair-tile back to back, through-bus checked every cycle, the 9-cycle bound asserted | the same | the same; with `WHOLE_BLOCK` at 1 no tile before the 1,024th row (bench monitor) |
| cells (estimates) | slice 24,000, scheduler 18,000, top 11,000 | synthesis 15,602, 24,946, 14,583; placed 18,793, 30,822, 26,412, of which grid spares 352, 608 and 864 | synthesis 25,076 and 15,189; placed 30,922 and 27,152 | synthesis 15,199 (the changed RTL, for the proof); no cell added |
| late changes on the routed base | at most 1% of a level's cells moved, new flops on existing leaves and chains | (base) | moved 82 of 293 allowed (scheduler) and 144 of 262 (top); 1 and 34 new registers on existing leaves and chains; both netlists proved equal to the patched RTL | metal only: no cell added, removed, moved or resized (goals pass) and the frozen base layers, clock tree, pins and outline unchanged; 87 nets rewired, among them the nine existing nets whose terms the change takes, every other net's wiring unchanged; proved equal to the patched RTL |
| start-up (START to first result beat) | stated | 5,182 cycles (two MAC rows), 6,205 (one) | 4,169 and 4,184; `make startup-gain` | 4,169 and 4,184 with `WHOLE_BLOCK` at 0, 5,177 and 6,200 at 1 (`+test=whole_block`) |
| counter read cut by a `clk` reset | no busy state left, one of the outcomes of Interface, Resets | `+test=apb +then=read_reset`: 920 cut reads, each followed by an accepted `THRESH` write; assertion `counter_held` | the same | the same |
The hold figures are the same at both grades because hold is checked on one edge. The spare
shares are of each level's placed cell area, spares included; the top's lies above 2% because its
logic fills narrow channels, where the 40 um reach needs a cluster every 56 um (Specification,
section Spare cells).

## Status

All figures above come from run release_10 (`runs/release_10.rst`): one `make signoff
THREADS=8 SIGNOFF_JOBS=12` on the build of this checkout, which started empty, with the inputs of
commit c4ee1eb. Run release_11 (`runs/release_11.rst`), one `make release THREADS=8
SIGNOFF_JOBS=12` on a clean clone of commit cae9703 with the same build inputs, gave the same
figures. Earlier records stay in `runs/` with the release they belong to.

Closed:

- Specification, interface and review record in `doc/` (the review adds DR-14 to DR-18 of the
  release 1.2 plan, M3-1 to M3-8 of a reading of the changed specification, and M3-9 to M3-12 of
  a second reading of the write condition of `ISSUE`), a bit-exact
  reference model, the RTL of every level and a self-checking testbench of twelve runs that passes
  with one and with two MAC rows. A counter read that a `clk` reset cuts leaves no busy state and
  returns one of the outcomes that Interface, section Resets allows: `+test=apb +then=read_reset`
  cuts 920 reads at every `clk` offset across the handshake with resets of 4 to 9 and 12 to 36
  cycles, each followed by a `THRESH` write that must be accepted and read back, in all three
  revisions, and the assertion `counter_held` keeps the holding register stable while the `pclk`
  side can take it. Before the mend the run failed in every revision; with only the `pclk` side
  mended the assertion failed. The existing `clk_reset` run cuts reads only with counts at 0, which
  that value check cannot see. The base RTL changes since RTL freeze are the revision byte of
  `ID`, which comes from eight kept tie cells behind `avu_tie` so that a metal-only revision can
  change it and changes no function, and the mend of the counter read cut by a `clk` reset
  (release 1.3).
- Spare cells at every level (Specification, section Spare cells): clusters of two scan flops,
  eleven gates and two tie cells on a grid of 36, 32 and 56 um, filled in where a free place lies
  over 34 um from a cluster; flops on their domain's ungated clock and on the scan chains;
  held by dont_touch through repair and cleanup. The floorplan check holds every cluster to its
  contents, every logic cell to 40 um, every spare input to its tie and every spare flop's clock
  to a port, with a bad case that it fails on each.
- The ECO revision rebuilt on the new base: its stage carries every grid spare into the changed
  netlist and fails on one removed, changed in kind or reconnected (`make check-eco-spares-bad`),
  and gives the revision byte's swapped tie cells their names back.
- All three revisions at both grades from one `make signoff` (run release_10): SIGNOFF PASS
  at all twelve configurations with `--record`, and 58 of 58 steps passing, every own check and
  its bad case on each revision at both grades among them.
- The release bars at all twelve configurations from one `make release` (run release_11): SIGNOFF
  PASS with `--release` at each, its figures compared with `runs/signoff.csv`, with the top's
  spare-share row in `signoff/pending`, and 58 of 58 steps passing.
- The metal revision (run release_10): SIGNOFF PASS at both grades with no cell added, removed,
  moved or resized. Its stage (`make metal-layout`) takes the terms that the ECO top already
  computes as their nets, found by function (`make metal-share-bad` fails the search on a term
  that no net computes), maps the rest of the patch onto grid spares, routes only the changed nets
  with every other net held and compares every other net's wiring with the ECO top (`make
  metal-compare-bad` fails the comparison); its netlist is proved equal to the patched RTL (`make
  equiv-metal`, with `equiv-metal-bad`); its testbench (`make bench-metal`) and every own check pass
  at both grades. On the new ECO top the stage takes the revision bit from the existing address
  decode of `ID` through one spare AO22, since the ECO stage left bit 0 as an AND of a tie-high and
  a tie-low cell.
- CI (`bash .ci/run`), which builds the slice's grid and checks it.

Open:

- A counter read that a `clk` reset cuts drops its request and completes once the synchronized
  acknowledge is low. An acknowledge that the `clk` side copies from that request after its reset
  falls within four `clk` cycles, less than one `pclk` cycle at the specified 100 MHz, so it has
  passed the synchronizer before the next access is decoded. This rests on that clock ratio,
  which zero-delay simulation at the specified clocks cannot break, and a `pclk` above about
  250 MHz would need the `clk` side not to copy a read's request (found by reasoning; an RTL copy
  with that change passed an earlier form of the read_reset run).
- The top's spares take 2.76% of its cell area (2.74% in release 1.2), above the 1 to 2% asked
  for, because its logic lies in 12 um channels where the 40 um reach needs a cluster every 56 um.
  Three attempts are recorded in run spare_share_1 (`make spare-cover`, on the top of release
  1.2): the grid at 56 um (54 clusters), wider pitches up to 68 um (64 to 66), and the fewest
  clusters that reach every free place with the legalization margin, which is 40 (2.05%) and is
  no regular grid. The grid stays, and the miss stands as the row `top_spare_share` of
  `signoff/pending`, with the figure 2.76% and its cause.
- The metal testbench no longer watches the scheduler's pins; the top's assertions
  (`whole_block_masked`, `whole_block_no_beat`, `whole_block_no_hold`) and the start-up figures at
  both settings stand in.
- Mutants survive within the bars as in release 1.1: slice 6, 106, 107; scheduler 27, 30 (and
  their partners); top 96; in the ECO revision the scheduler's 3 and 27 and the top's 97. Each is
  argued invisible at the ports (runs bench_mutants_1 and bench_mutants_2). Runs release_10 and release_11
  drew the same survivors at the base and ECO levels at both grades, and the metal top leaves the ECO top's survivor 97 and no new one.
- The sign-off command's design-rule deck checks a drawn fifth of each die's 10 um windows
  (286 of the top's 1,426); run release_10, like runs release_7 and release_8, drew the default
  windows only.
- The metal stage is bound to the ECO top it patches: two relays of `ISSUE` stand at fixed
  coordinates (`flow/avu/metal.tcl`), the nine existing terms are found only if the ECO top still
  computes them as single nets (the search then stops with the term named), and the revision bit
  is found only as an AND of a tie-high and a tie-low cell. The new ECO top of release 1.3 needed
  a new decode term and a new way to the revision bit.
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

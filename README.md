# Schongau-AVU

Schongau-AVU is the zero-tile-skipping attention-value unit of one attention core of a
data-center transformer accelerator. It takes a query group of 16 probability rows over a block
of 1,024 keys, skips every 16-key tile in which a row has no probability at or above the
threshold, pairs the rows so that one value-row read serves two of them, and returns the
product with the block's INT8 value rows as BF16, scaled by each row's FP32 scale. It is built
in ASAP7 for 1.0 GHz at the slow corner as a top level (`avu`) with two hardened partitions, the
scheduler `avu_sched` and the value slice `avu_slice`, which is placed four times. It holds 28
SRAM macros.

![The routed top: the through-bus crossing on M6 in two bands around the channel between the slice rows, the value lanes on M7 over the north slices, and the five partitions (run release_5)](runs/avu_final.png)

**Release 1.0 is signed off, in both revisions:** one `make signoff` from a clean checkout of
commit 825758b (run release_5) gave SIGNOFF PASS at `avu_slice`, `avu_sched` and `avu` of the base
revision and at `avu_sched_eco` and `avu_eco` of the ECO revision, which carries the two late
changes of the requirements; every project check passed on both revisions, and `make release`
(`signoff run --release` on each of the five configurations) passed on all five. Nothing stands in
`signoff/pending`. The release is tagged `v1.0`. RTL is frozen, with the outlines given in the
specification (section Floorplan, Fixed outlines).

## Targets and results

Every figure comes from run release_5 (record in `runs/release_5.rst`, figures of the sign-off
command in `runs/signoff.csv`), on the routed layouts, except where a row names CI. The ECO revision's `avu_slice` is the base
revision's. Every timing figure that touches an SRAM rests on the macros' typical-only views with a
10% derate and is an estimate.

| Target (Requirements) | Required | Base revision | ECO revision |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps | >= 0 ps | slice +46.1, scheduler +117.3, top +103.3 (partition views); flat +45.5 | scheduler +111.8, top +61.9; flat +45.5 |
| hold at SS and FF, 8 ps | >= 0 ps | slice +5.9, scheduler +8.3, top +5.8 (worst of SS and FF); flat +5.9 at FF | scheduler +8.3, top +5.8; flat +5.9 at FF |
| modes `func` and `shift`, link budgets, APB 4 ns, through-bus 450 ps | constrained, no helping exception | sdc, constrained and exceptions pass at every level, both modes | the same at both changed levels |
| utilization, slice / scheduler | 46% / 48% (within 1 point, routed) | 45.56% / 48.14% | scheduler 48.19% |
| outlines fixed at RTL freeze | within 0.2% | 19,129 / 34,105 / 137,714 um2 (goals pass) | unchanged (frozen check: 0 changes to outline, pins, clock tree) |
| top channels | at most 12 um | no gap over 12 um (check-routed) | the same |
| pin edges, routing layers, scan chains | as the floorplan, chains at most 1,200 flops | pass at every level; longest chain 752 (slice), 985 (scheduler), 1,196 (top); scan shift passes on 4, 8 and 26 chains | pass; longest chain 985 (scheduler), 1,197 (top); scan shift passes on 8 and 26 chains |
| SLVT share | at most 25% of cells | slice 6.7%, scheduler 2.8%, top 6.6% | scheduler 2.8%, top 6.6% |
| static IR drop | 3% a rail (0.5% a partition, 2.5% top) | slice 0.32%, scheduler 0.15%, top 1.71% fed at the bumps; top and worst partition 2.038% (VDD), 1.946% (VSS) | scheduler 0.15%, top 1.715%; summed 2.039% (VDD), 1.946% (VSS) |
| skew | 40 ps between registers sharing a path, partitions within 30 ps of the top | 18.5 ps at SS, 20.1 ps at FF; partitions within 7.3 ps of the top's registers | 24.3 ps at SS, 20.1 ps at FF; partitions within 7.7 ps |
| dense group | 8,192 cycles (2 MAC rows) | 8,192 (16,384 with one MAC row in CI's `make bench-mac1`) | 8,192 |
| one pair-tile per 16 cycles | 16.5 cycles a pair-tile, groups of 64 or more | back-to-back 16.04, review case 2 16.0, mirrored 8-tile 16.36, 9-tile 16.10, 32-tile stall 32 cycles (bound 64) | the same figures |
| through-bus | exactly two cycles | checked every cycle of every bench run | the same |
| mask to first value read | at most 9 cycles | asserted in the RTL in every bench run (6 in the scheduler, 3 after it); the bench cannot observe it (run bench_mutants_2) | the same assertion |
| cells (estimates) | slice 24,000, scheduler 18,000, top 11,000 | synthesis 15,070, 25,521, 14,317; placed 18,102, 29,997, 25,628 (fill, decap and taps aside); the specification's planned sizes follow these | synthesis 25,643 and 14,940; placed 30,107 and 26,156 |
| late changes on the routed base | at most 1% of a level's cells moved, new flops on existing leaves and chains | (base) | moved 28 of 300 allowed (scheduler) and 125 of 256 (top); 1 and 34 new registers on existing clock leaves and chains; both netlists proved equal to the patched RTL |
| ECO start-up gain (START to first result beat) | stated | 5,182 cycles (two MAC rows), 6,205 (one) | 4,169 cycles (two MAC rows), 4,184 (one); `make startup-gain` |

## Status

All figures above come from run release_5, one `make signoff` and one `make release` from a clean
checkout of commit 825758b; `runs/release_5.rst` gives each level's figures, the own checks on
both revisions and the ECO stage's counts, `runs/eco_1.rst` the attempts behind the ECO stage, and
the records top_scan_order_1, top_hold_1 and flat_timing_2 the changes behind the base layout. The
commit tagged `v1.0` adds to 825758b only the run's records in `runs/`, this README, the
integration notes' figures, and the `make eco-diff` target with its counting script, which
`make signoff` does not run.

Closed:

- Specification, interface and review table in `doc/`, a bit-exact reference model, the RTL of
  every level, and a self-checking testbench of twelve runs that passes with one and with two
  MAC rows, in Verilator and four-state. RTL freeze is declared in the specification.
- Constraints for both modes at every level, synthesis, floorplans, power grids (the top's fed at
  its bumps), scan swap and stitching (the top's chains keep every partition input on its RTL
  driver), a placed scan-enable tree, clock trees, hold repair with delay cells where the port
  budgets need a delay, routing, GDS and the partitions' views (LEF, and Liberty for each corner
  from a session of its own).
- The ECO revision's specification (early tile issue, and the skipped pair-tile count `SKIPPED`
  at APB 0x024), read by an independent review whose fifteen findings are in the review table
  with their fixes; its RTL, model and testbench patches in `eco/` (twelve bench entries, four
  new); its layout stages on the routed base databases (cells moved 28 and 125, within 1%); its
  equivalence proofs with a bad case; the start-up gain, repeated by `make startup-gain`.
- Whole sign-off of both revisions from one clean `make signoff` (run release_5): SIGNOFF PASS at
  `avu_slice`, `avu_sched`, `avu`, `avu_sched_eco` and `avu_eco`, with nothing pending, and
  `signoff run --release` passing on all five configurations (`make release`).
- Own checks on both revisions, each with a bad case that it fails (run with the base revision):
  routed utilization, channels, layers, chains and SLVT share; scan shift through every chain;
  the four-state reset check (which reads the revision's ID); flat timing at SS and FF in both
  modes, with the top's port budgets counted from its own registers; clock skew and insertion;
  the IR sum; the bump feed points (run on the base top only).
- `make handoff` (GDS, LEF, Liberty and SPEF at SS, TT and FF, routed netlist and each mode's SDC,
  for both revisions at every level) and the integration notes; CI with coverage of the top.

Open, and weaknesses listed rather than mended:

- Mutants survive within the bars: slice 6, 106, 107; scheduler 27, 30, 99, 105; top 96; in the
  ECO revision the scheduler's 3, 27, 30, 99, 105 and the top's 97 (the base's 96, renumbered).
  Each is argued invisible at the ports (runs bench_mutants_1 and bench_mutants_2); the ECO
  scheduler's 3 keeps `u_pairing.paired_valid` out of reset, which can only leave it high in the
  first cycle of a reset, when its one reader, the walker, is in reset on the same synchronized
  reset. The 9-cycle mask-to-read rule is checked only by an assertion in `avu_sched`, which the
  mutant runs leave out; its start is not visible at any port.
- The sign-off command's SS and FF parasitics are one extraction (its note: one set of RC rules
  serves the slow and the fast corner).
- About 3,400 of the top's cells are buffers on nets into and over the partitions, which carry
  the partitions' slew limits.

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
| `make flat-timing`, `make check-clock` | every level's routed netlist and parasitics timed together at SS and FF in both modes; skew and partition insertion on the flat design |
| `make check-ir`, `make check-bumps` | the top's and the worst partition's IR drop summed on each rail; the bump feed points on their straps |
| `make signoff` | every level of the base revision rebuilt to GDS and views, the sign-off command at each level with `--record`, all the checks above and their bad cases, then the ECO revision (layout, sign-off of its two changed levels, equivalence, testbench, its own checks) and the hand-off views |
| `make eco-layout`, `make bench-eco`, `make equiv-eco` | the ECO revision: the patches of `eco/` applied to a copy, synthesized and laid onto the base revision's routed databases; its testbench; its routed netlists proved against the patched RTL (with `equiv-eco-bad`) |
| `make handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, routed netlist and each mode's SDC, for each revision and level, in `build/handoff/` |
| `make check-routed-eco`, `make scan-shift-eco`, `make xcheck-eco`, `make flat-timing-eco`, `make check-clock-eco`, `make check-ir-eco` | the project's own checks on the ECO revision's routed layouts |
| `make startup-gain` | the start-up figure (START to the first result beat) of both revisions with one and two MAC rows |
| `make eco-diff` | cells added, removed, resized and moved and nets rerouted by the ECO stage, from the routed DEFs of both revisions |
| `make release` | `signoff run --release` on each configuration of both revisions, after `make signoff` |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of a level (after `make final-LEVEL`); `avu_sched_eco` and `avu_eco` are the ECO revision's |

`build/` holds every result and is never committed. Each stage saves a database and a DEF, and
make redoes a stage when one of its inputs changes.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review findings with the tests that
cover them are in [doc/design_review.rst](doc/design_review.rst), and the integration notes are
in [doc/integration.rst](doc/integration.rst).

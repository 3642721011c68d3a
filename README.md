# Schongau-AVU

Schongau-AVU is the zero-tile-skipping attention-value unit of one attention core of a
data-center transformer accelerator. It takes a query group of 16 probability rows over a block
of 1,024 keys, skips every 16-key tile in which a row has no probability at or above the
threshold, pairs the rows so that one value-row read serves two of them, and returns the
product with the block's INT8 value rows as BF16, scaled by each row's FP32 scale. It is built
in ASAP7 for 1.0 GHz at the slow corner as a top level (`avu`) with two hardened partitions, the
scheduler `avu_sched` and the value slice `avu_slice`, which is placed four times. It holds 28
SRAM macros.

![One value slice after placement: four value memories at the far edge, the register file near the port edge (run place_all_2)](runs/overview.png)

**The design is not signed off.** The value slice passes its whole sign-off (SIGNOFF PASS,
run avu_slice_signoff_1, run 2). The scheduler and the top are routed with no violation but
have not had a whole sign-off run, and the top has no GDS yet.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). Those marked
*placed* are at detailed placement with ideal clocks; the rest are on the routed layout. Every
timing figure that touches an SRAM rests on the macros' typical-only views with a 10% derate
and is an estimate.

| Target (Requirements) | Required | Measured | Run |
|---|---|---|---|
| clk setup at SS, 5% OCV, 30 ps | >= 0 ps | slice +46.1 signed off; scheduler +121.4 routed; top +81.2 routed with partition views; placed: slice +19.3, scheduler +92.7, top +59.6 | avu_slice_signoff_1, avu_sched_5_route_2, avu_route_1, place_all_2 |
| hold at SS and FF, 8 ps | >= 0 ps | slice +5.9 (FF) signed off; scheduler +7.0, top +5.5 at FF routed | avu_slice_signoff_1, avu_sched_5_route_2, avu_route_1 |
| modes `func` and `shift`, link budgets, APB 4 ns, through-bus 450 ps | constrained, no helping exception | early sign-off passes sdc, constrained and exceptions at every level | CI |
| utilization, slice / scheduler | 46% / 48% (within 1 point, routed) | 45.56% / 48.08% routed | avu_slice_signoff_1, avu_sched_5_route_2 |
| top channels | at most 12 um | 11.664 um and 11.880 um | place_all_1 |
| pin edges, routing layers, scan chains | as the floorplan, chains at most 1,200 flops | check-floorplan passes at the slice and the top; the scheduler's chains hold 1,313 flops (open) | place_all_2 |
| SLVT share | at most 25% of cells | slice 11.8%, scheduler 1.1%, top 1.2% (synthesis) | place_all_1 |
| static IR drop | 3% a rail (0.5% a partition, 2.5% top) | slice 0.32%; scheduler, top and the sum not measured | avu_slice_signoff_1 |
| dense group | 8,192 cycles (2 MAC rows) | 8,192; 16,384 with one MAC row | bench |
| one pair-tile per 16 cycles | 16.5 cycles a pair-tile, groups of 64 or more | back-to-back 16.23, second review case 2 15.96, mirrored 32-tile stall 32 cycles (bound 64); mirrored 8-tile 17.2 (open) | bench, sched_rate_1 |
| through-bus | exactly two cycles | checked every cycle of every bench run | bench |
| mask to first value read | at most 9 cycles | asserted in the RTL in every bench run (6 in the scheduler, 3 after it) | bench |
| cells (estimates) | slice 24,000, scheduler 18,000, top 11,000 | 15,064, 25,027, 14,347 | avu_slice_signoff_1, avu_sched_5_route_2, place_all_1 |

## Status

Figures are from the runs named in the table; place_all_2 is commit c5fa64e, and each run record names its commit or stage.

Closed:

- Specification, interface and review table in `doc/`, a bit-exact reference model, the full RTL
  of every level, and a self-checking testbench of twelve runs that passes on the RTL with one
  and with two MAC rows, in Verilator and four-state.
- Constraints for both modes at every level, synthesis, floorplans designed from the data flow,
  power grids, scan swap and stitching (every chain at most 1,200 flops, one clock a chain), and
  placement of every level within the period at SS.
- The value slice routed to GDS with its views, signed off (SIGNOFF PASS).
- The scheduler routed to GDS with its views, and the top routed against the partitions' views.
- CI: bench, mutants and design checks, the one-row bench, synthesis of every level, the slice
  through global placement with equivalence, early sign-off of every level, the floorplan,
  supply, scan-shift and reset checks.

Open (each with its row in `signoff/pending` where it is a sign-off item):

- Whole sign-off of the scheduler and the top, the top's GDS, flat timing across the levels, the
  IR-drop sum of partition and top, the skew and utilization scripts, and `make signoff`.
- The scheduler's six scan chains hold 1,313 flops each since the overlap counts were added
  (limit 1,200); the chain count must grow (`sched_scan_chains`).
- Mirrored 8-tile masks run at 17.1 cycles a pair-tile against the specification's 16.5
  (`rate_mirror_8tile`).
- The top's own part of the scan-enable tree is timed in neither mode (`top_scan_en_tree`).
- The locked planned cell counts are twice the requirements' estimates (`cells_limit`).
- Two mutants survive (a pairing read port overwritten before use, and single windows per pair);
  neither is visible at the ports, and both are within the bars.
- RTL freeze has not been declared.

## Building and testing

The sign-off command `signoff` is a tool the project needs: its checks are the project's
sign-off, and only SIGNOFF PASS counts. The team's synthesis, layout, simulation and
equivalence tools are named, with their versions and the step each one runs, in
[tools/README.rst](tools/README.rst). Verilator, OpenROAD (pictures) and KLayout (GDS merge)
are used as installed on the ASAP7 design machine.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, then a `passed, failed` line |
| `make ci` | bench, mutants and design checks through sign-off, the one-row bench, synthesis of every level, the slice through global placement, equivalence of that netlist with the RTL, early sign-off of every level, the floorplan, supply, scan-shift and reset checks |
| `make bench`, `make bench-mac1`, `make bench-fourstate` | the twelve testbench runs with two MAC rows, with one, and four-state |
| `make synth-LEVEL`, `make place-LEVEL` | synthesis, then floorplan, global and detailed placement of `avu_slice`, `avu_sched` or `avu` |
| `make final-LEVEL`, `make views-LEVEL` | clock tree, routing, GDS and hand-off views of a partition |
| `make scan-shift`, `make xcheck` | scan shift through every chain, and the four-state reset check |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers of a placed level |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of a level (after `make final-LEVEL`) |

`build/` holds every result and is never committed. Each stage saves a database and a DEF, and
make redoes a stage when one of its inputs changes.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with the tests that
cover them are in [doc/design_review.rst](doc/design_review.rst).

Scheduler routing, run 2
========================

The scheduler now routes. Global routing ends without overflow after repair, detailed routing
ends without a violation, and the extracted layout meets setup and hold at SS and FF at 48.08%
utilization.

Cause
-----

Every probability bit is written to all eight macros and every read word goes to one select, so
with both rows at the north the north row's wires had to pass the south row, and the wires
between the two channels of a row could only cross the abutting middle pair in the gaps above
it (``avu_sched_congestion_1.png``). No wire of the buffer needs to go from one row to the other,
however. The ingress writes one bank, the issue stage reads one bank, and the bank select and the
write and read buses all meet in the logic.

Fix
---

The two rows stand at the north and south edges with the logic between them, so each of the four
channels opens onto the logic and no bus crosses a macro row. The macro order within a row and
the east pins are kept.

* Bank 0 stands at y = 195.48 um and is mirrored about the x axis (``R180`` and ``MX``). Bank 1
  stands at y = 4.32 um (``MY`` and ``R0``). In both rows the write, address and clock pins then
  face the logic, and only the read pins, with one load each, run the length of a channel. A
  mirrored row must stand 1.08 um off the 2.16 um step to keep its M4 pins on the track grid.
* With the read pins at the logic instead (the first try), the 128 write bits of each row
  crossed between the channels round the outer end of the middle pair and overflowed there
  (``avu_sched_congestion_2.png``).
* During global placement the channels and the strips along the outline are closed to cells,
  and a 10 um strip along the inner edge of each row is held to 20% density. Without the closed
  channels the read select was placed in them, and its inputs crossed round the outer ends. The
  cells are padded by one site on each side in global placement.
* The channels are 20.736 um wide. The outline is 279 x 0.432 = 120.528 um wide (was 116.64),
  because the netlist grew to 25,027 cells and 7,877 registers. The height is unchanged.
* The west pins moved from 2 to 36% of the edge height to 31 to 47% (87.7 to 133.0 um), beside
  the logic.
* The shift-mode pass ahead of routing now repairs slew as well. Under the functional
  constraints ``scan_en`` is a constant, so its wire to the bitmap's clock gates (0.366 ns
  against 0.32 ns) was repaired in no mode.

Results
-------

Run 1 is the earlier record (21,496 cells). Run A is the first try of the new floorplan
(22,479 cells, 116.64 um, read pins at the logic). Run B is the record run, from synthesis of
commit 135750b (25,027 cells). Figures at global route are after repair.

=========================================  ===========  ===========  ===========
Figure                                     Run 1        Run A        Run B
=========================================  ===========  ===========  ===========
tracks over the adjusted capacity          1,259        1,581        0
gcell edges over the adjusted capacity     1,038        633          0
worst setup slack, SS, global route (ps)   +79.6        +181.3       +96.2
router violations                          not run      not run      0
worst setup slack, SS, extracted (ps)      not run      not run      +121.4
worst hold slack, SS, extracted (ps)       not run      not run      +16.1
worst hold slack, FF, extracted (ps)       not run      not run      +7.0
utilization (%)                            47.50        47.98        48.08
=========================================  ===========  ===========  ===========

.. code-block:: text

   utilization 48.08 %
   slow setup worst slack 121.4 tns 0.000
   slow hold worst slack 16.1 tns 0.000
   fast setup worst slack 283.6 tns 0.000
   fast hold worst slack 7.0 tns 0.000

Global routing of run B ends its first pass one track over the adjusted capacity, at the top of
the north row, and repair's rerouting ends with none. The routed figure lies within one point of
the 48% target.

A partial sign-off run (placement, routing, slack, clocks, electrical) was made on an earlier
layout of this floorplan family (23,059 cells, 116.64 um outline, rows with the read pins at the
logic, slew repair in shift mode). Every item passed (0 of 28,382 nets open, 0 violations,
setup +172.8 ps at SS, hold +6.2 ps at FF) but the pending rows of these five checks, which sign-off
asks to remove. It was not run again on run B. The top was not placed against the new outline
and pins.

The congestion maps were drawn by ``flow/lib/congestion_map.py`` from the congestion report of
global routing and the DEF of the same stage. They show the gcell edges over capacity (yellow to
red) at the end of the first global route, before repair:

.. code-block:: text

   python3 flow/lib/congestion_map.py build/avu_sched/reports/5_1_congestion.rpt \
     build/avu_sched/5_1_grt.def runs/avu_sched_congestion_2.png $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef

Global routing writes no report when it ends clean, and an older report was found left in place,
so the route stage now deletes it first.

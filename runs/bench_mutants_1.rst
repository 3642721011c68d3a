Surviving mutants, run 1
========================

The whole sign-off runs of release_1 left eleven mutants alive, all within the bars: three in
the slice's draw, seven in the scheduler's and one in the top's. Each was read against the RTL
to decide whether any legal input sequence shows it at a port that the bench observes. The draw
did not move when the bench changed, so the re-runs (``signoff run signoff/LEVEL.toml --only
lock,design,bench,mutants``, each in a folder of its own) repeat the same mutants.

Caught by new checks
--------------------

=========  =======================================================  ================
Mutant     Change                                                   Caught by
=========  =======================================================  ================
sched 0    walker choice ignores row pair 3's ready flag            ``+test=mirror``
sched 12   bit 3 of a drain-side table scale stuck at 0             ``+test=edges``
sched 92   zero flag of the walk-side table stuck at 0              ``+test=empty``
=========  =======================================================  ================

``+test=mirror`` adds a group change at which pair 3 alone has both rows drained; taking any
other pair first holds its fresh flush (1,295 cycles for 81 pair-tiles, 1,462 with the mutant).
``+test=empty`` adds an empty first pair ahead of a long walk, whose 64 result beats must leave
within 200 cycles of the group's last probability beat (98 cycles, 1,898 with the mutant).
``+test=edges`` adds 24 groups of rounding ties (every accumulator at +-257) whose row scales
carry one fraction bit each, so each result hangs on that bit, through both the walk-side and
the drain-side table.

Scheduler draw: 26 to 28 of 30 caught, control 17 to 18 of 20. The slice and the top stayed at
29 and 18, and 30 and 19.

Not visible at the ports
------------------------

* slice 6: the shadow chain's clock gate with its test enable stuck at 1. The gate's enable is a
  registered copy of the flops' own load and shift conditions, so the extra edges only cost power.
* slice 106 and 107: the slice's pin registers for the drain request and the value write lose
  their reset. The top drives those pins from flops it resets earlier, low until a job starts,
  so the registers copy a 0 throughout the reset.
* sched 27: row 8's mask enable stuck at 1. The register turns over while rows 0 to 7 arrive,
  and row 8's own 64 beats overwrite it before pairing reads that bank.
* sched 99: the pairing bank register loses its reset. The job-start pulse clears it, and
  nothing is paired before a job starts.
* sched 105: operand row b loaded every cycle. It is read only in beat and flush cycles, each
  of which follows a cycle that loaded it.
* sched 30: the walker may load a pair during a held fresh flush. Values, order and
  handshakes are unchanged. It breaks the 9-cycle mask-to-read rule, which only the
  scheduler's own assertion checks, and the mutant flow runs without assertions.
* top 96: one accumulation window per pair. A whole pair fits the 26-bit sums (Specification,
  section Accumulation windows), so results stay exact and only leave sooner.

Assertions are not part of the mutant runs, so rules that only an assertion checks (the 9-cycle
mask-to-read bound among them) have no mutant coverage.

The bench's twelve runs took 3.9 s one after another before and 4.2 s after, most of it in
``+test=edges``.

Run 2: the walker's fallback choice
-----------------------------------

After the pair-order change (sched_rate_1, run 3) the scheduler's draw in run release_3 left two
new survivors, 13 and 19, in the fallback choice (no pair clear: take the pair whose later row is
lowest). No bench run still went through that choice with pair 3. ``+test=mirror`` now adds a
two-group job whose second group forces two fallbacks before row 7 is commanded, first to pair 5
with pair 3 free, then to pair 3; a wrong pick walks a pair twice, which the tile counter and the
result checks fail on. With ``signoff run signoff/avu_sched.toml --only
lock,design,bench,mutants``: 13 caught (``job stalled: 576 of 1024 result beats``), 19 caught
(``TILES reads 158, expected 157``); the draw 28 of 30 and control 18 of 20. Mutant 30 still
survives: it only makes the walk faster (8-tile mirrored groups 1,041 cycles against 1,047), which
no bound rejects. The check's timing relies on the present walker and drain; if either changes,
the mutant run must be repeated to see that the fallbacks still happen. The twelve runs took 4.5 s
against 4.3 s.

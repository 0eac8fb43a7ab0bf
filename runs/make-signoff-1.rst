make-signoff-1: release 1.0
===========================

Run ``make-signoff-1`` is ``make signoff THREADS=4 SIGNOFF_JOBS=10`` from a clean clone of commit ``b17e244``, with
an empty build folder and an empty ``HOME``. It rebuilt both levels from synthesis to GDS through their ECO stages,
ran the sign-off on the partition (``signoff-part-4``) and on the top (``signoff-top-3``), both with ``--record``,
then our own checks. It took 41 minutes on 15 cores. The verdict lines, as they came out::

   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clu_top (not signed off): 28 passed; open: sdc, goals; not applicable: frozen, rebuilt, faults, record
   make signoff: every level and check passed or is listed

The two open items of the top are rows of ``signoff/pending``::

   fail die_area_um2: 1.2343e+07 (at most 7e+06)
   fail output_delay/func: up_data[0], up_data[10], up_data[11] and 62 more: [3.543, 7.605] ns against the mean
        clock arrival at slow_1p08V_125C (min at most 0, max at least 4.0625)
   fail output_delay/shift: ... [3.543, 23.54] ns ... (min at most 0, max at least 20)

The second is the uplink's early clock branch seen from the mean arrival, which the locked budget uses. The
requirements count the 65% from the pin, and ``make uplink-budget`` passes against the pin in the same run.

The release bars, ``signoff run --release`` at each level on the same build, with the verdict lines as they came
out::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL clu_top (not signed off): 29 passed; failed: sdc, goals; not applicable: frozen, rebuilt, faults

The top fails only the items that ``signoff/pending`` lists, since a release leaves nothing open. ``make handoff``
on the same build wrote the 23 views and their manifest. Its Liberty check first failed on the top's uplink outputs,
because it counted their delays from the mean arrival as well, and passed once it took pin-timed delays from the
ideal edge (worst difference -0.463 ns at the top's slow corner, tolerance 0.5 ns).

Our own checks::

   scan-shift-part  pass    scan: 768 bits checked, 0 wrong; PASS, 8 chains
   scan-shift-top   pass    scan: 3456 bits checked, 0 wrong; PASS, 36 chains
   xprop-top        pass    xprop: 1448 clk and 362 pclk checks, 4 uplink words, 0 unknown
   flat-timing      pass    flat: PASS (table below)
   check-tm2        pass    tm2: TM2.bR 0 violations
   check-tm2-part   pass    tm2: PASS, no TopMetal2 to check
   uplink-budget    pass    +0.757 ns slow, +1.487 ns fast (output); +4.132 and +2.926 ns (up_ready)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-part-3 / signoff-top-2
     - signoff-part-4 / signoff-top-3
   * - verdict
     - FAIL / FAIL
     - PASS / OPEN
   * - setup slack, func slow
     - +0.349 / +0.343 ns
     - +0.349 / +0.166 ns
   * - hold slack, fast
     - +0.027 / +0.050 ns
     - +0.045 / +0.051 ns
   * - setup slack, shift slow
     - +12.44 / +1.95 ns
     - +18.32 / +5.22 ns
   * - control mutants caught (partition, top)
     - 13 of 20 / 17 of 20
     - 17 of 20 / 17 of 20
   * - all mutants caught
     - 27 of 30 / 26 of 30
     - 29 of 30 / 26 of 30
   * - lines, branches
     - 99.2%, 97.7% / not recorded here
     - 99.2%, 97.7% / 99.4%, 98.3%
   * - static drop, power
     - 0.10%, 42.6 mW / 0.18%, 207 mW
     - 0.10%, 42.6 mW / 0.20%, 207.4 mW
   * - DRC markers, LVS
     - 0, pass / 0, pass
     - 0, pass / 0, pass

Flat timing across the hierarchy (``make flat-timing``), against each level's own sign-off:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - flat setup / hold
     - partition setup / hold
     - top setup / hold
   * - func slow
     - +0.140 / +0.194 ns
     - +0.349 / +0.194 ns
     - +0.166 / +0.218 ns
   * - func fast
     - +1.393 / +0.045 ns
     - +2.336 / +0.045 ns
     - +1.396 / +0.051 ns
   * - shift slow
     - +5.222 / +0.194 ns
     - +18.321 / +0.194 ns
     - +5.222 / +0.218 ns
   * - shift fast
     - +5.841 / +0.045 ns
     - +19.211 / +0.045 ns
     - +5.841 / +0.051 ns

The top's setup fell from +0.343 to +0.166 ns because the head and pop paths into the early uplink flops lose
about 3 ns of skew between the branches. The partition's hold rose from +0.027 to +0.045 ns with the 7 hold buffers
of its ECO stage.

Not run: the kit's extra DRC rules and its density rules at either level (``decks.extra_rules`` is false), and the
stricter antenna deck of the kit's notes. The top's sign-off times each partition by its Liberty view, and the flat
timing above is the figure across the boundary.

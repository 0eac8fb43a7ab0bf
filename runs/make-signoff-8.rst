make-signoff-8: release 1.4
===========================

Run ``make-signoff-8`` is ``make signoff THREADS=4 SIGNOFF_JOBS=10`` from a clean clone of commit ``198af2b`` beside
the project's checkout, with an empty build folder. It synthesized both levels, laid them out from the floorplan to
GDS, wrote the partition's views, ran the sign-off of ``clu_part`` and ``clu_top`` with ``--record``, then our own
checks. It took 2,761 s. The verdict lines, as they came out::

   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clu_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   make signoff: every level and check passed or is listed

The only open item is the die area, the row ``clu_top:goals:die_area_um2`` of ``signoff/pending``::

   fail die_area_um2: 8.7195e+06 (at most 7e+06)

Our own checks, 7 of 7::

   scan-shift-part  pass
   scan-shift-top   pass
   xprop-top        pass
   flat-timing      pass
   check-tm2        pass
   check-tm2-part   pass
   scan-enable-check pass

The layout, from the logs::

   floorplan: partition outline 1854140 um2 at 62%, top's own outline 1133656 um2 at 64% (cells 434030 um2, SRAMs 291510 um2)
   floorplan: height 596.87 um for a die of 4 partitions at 1.500:1, core of 156 rows
   floorplan: core 3628.80 x 2388.96 um, die 3638.40 x 2396.52 um (8.719 mm2, 1.518:1)
   spares: 8 groups, 144 cells, 1567.6 um2          (partition)
   spares: 2 groups, 36 cells, 391.9 um2            (top)
   eco: to fix func_slow setup -0.119, func_fast hold 0.027, shift_fast hold 0.027 ns      (partition)
   eco: 35 cells added (0 delay cells for missed hold), 15 resized, 0 moved, 103 nets to route again (33 still wired)
   eco: to fix func_fast hold 0.053, shift_fast hold 0.053, input port hold on 40 ends under 0.200 ns   (top)
   timing: final func_slow setup 0.201 (0.0) hold 0.191 (0.0), func_fast setup 1.337 (0.0) hold 0.057 (0.0) ...  (partition)
   timing: final func_slow setup 0.489 (0.0) hold 0.206 (0.0), func_fast setup 1.434 (0.0) hold 0.061 (0.0) ...  (top)

The partition's finish stage missed setup by 0.119 ns on the register block's select path, and its ECO stage
repaired it with 35 cells and 15 resized (+0.201 ns at sign-off). Global routing left 2 tracks of overflow at the
partition and 211 at the top, and detailed routing cleared both. The scan-enable tree's worst slew and load, with
``scan_en`` switching, are 1.030 ns and 161.8 fF in the partition and 1.226 ns and 191.5 fF at the top, at the slow
corner (``make scan-enable-check``), against 2.507 ns and 300 fF.

The mutant survivors are the partition's 21, 91, 95 and 101 and the top's 19, 25, 32, 96, 98 and 109. The testbench
notes give each a proof, a reading or a place among the misses (*Enns-CLU testbench*, section Survivors, Release
1.4).

Release runs, hand-off and reference
------------------------------------

``signoff run --release`` at both levels, each with its own ``--out``, runs in the same clone with the figures that
``--record`` wrote. A first pair stopped on its ``record`` check, because the clone's ``runs/signoff.csv`` had been
set back to the commit's before them, whose figures came from an earlier build; with the run's own figures back in
place the pair was started again on 2 threads each, beside CI, and ended as follows::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL clu_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The top fails on the die area alone (``fail die_area_um2: 8.7195e+06 (at most 7e+06)``). At the release the locked
bench alone catches the same mutants as above (partition 29 of 30 and 17 of 20, top 27 of 30 and 17 of 20), and the
``record`` check finds every figure as ``make signoff`` recorded it. The first pair stopped on that check only
(``fail wire_length_um: 3.0967e+06, recorded as 3.1985e+06``).

``make handoff`` in the same clone, before the release runs, wrote its 27 files in 34 s with a manifest of commit
``198af2b`` and no changes. Every model lies within 0.011 ns of the sign-off at every port::

   clu_part lib: func slow, 392 port checks, worst difference -0.010 ns, tolerance 0.050 ns lib: PASS
   clu_top lib: func slow, 904 port checks, worst difference -0.011 ns, tolerance 0.050 ns lib: PASS
   clu_part lib: func fast, 392 port checks, worst difference -0.007 ns, tolerance 0.050 ns lib: PASS
   clu_top lib: func fast, 904 port checks, worst difference -0.007 ns, tolerance 0.050 ns lib: PASS

The shift mode gave the same figures. A first release candidate, commit ``bb34267`` (run in ``/var/cache`` only),
failed this check at the partition by up to 0.618 ns on ``trig_expired``, whose port register was behind a gate
opened by a compare with the port. Commit ``198af2b`` put that register back on the free clock.

The sky130 reference synthesis and the trace comparison ran in the same clone (``make ref-sky130 trace-fold
trace-rtl trace-rtl-verilator trace-sky130 trace-ihp trace-compare``, 820 s, beside the release runs)::

   cells 140486
   registers 37420
   sram macros 28
   clock gates 1855
   compare: PASS, 12 runs in 5 builds equal build/trace/fold

The five builds are the RTL in the four-state simulator and in Verilator, the sky130 netlist, and the IHP
synthesized and routed netlists of both levels, each against the fold commit's RTL. ``make check-kit-names`` found
no kit name in the 25 files of ``rtl/`` outside the wrapper folders (port requirement 2).

The kit's extra DRC rules ran on both GDS of the same build with ``signoff-extra-drc``'s configurations, each with
its own ``--out``, beside the release runs::

   PASS  drc          3 of 3 items passed, 2972 s      (clu_part-extra, 862 rules, 0 markers)
   PASS  drc          3 of 3 items passed, 872 s       (clu_top-extra, 862 rules, 0 markers)

Every deck reported ``Number of DRC errors for maximum rule set: 0`` at both levels. The density rules were not
run, because they belong to the chip's fill.

CI
--

CI (``.ci/run`` from a fresh clone with an empty ``HOME``) passed at commit ``0e47311``, whose RTL, constraints and
flow equal the release's, in 1,640 s with the top's function step on 4 threads (1,633 s), over the 25-minute aim. With that step on
8 threads (commit ``3beb946``) it passed in 1,166 s, beside the release runs (``ci.rst``).

make-signoff-4: release 1.2
===========================

Run ``make-signoff-4`` is ``make signoff THREADS=4 SIGNOFF_JOBS=8`` from a clean clone of commit ``d6828d7``, with an
empty build folder. It rebuilt both levels from synthesis to GDS on the new outline, ran the sign-off on the
partition (``signoff-part-7``) and on the top (``signoff-top-6``), both with ``--record``, then our own checks. It
took 1,822 s. The verdict lines, as they came out::

   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clu_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   make signoff: every level and check passed or is listed

The only open item is the die area, a row of ``signoff/pending``::

   fail die_area_um2: 8.6679e+06 (at most 7e+06)

At ``d6828d7`` that row's reason still gave release 1.1's figures. Commit ``1437451``, made while the run went on,
gives 8.67 mm2 and the storage that limits it (run ``storage-audit-2``). The sign-off's ``--record`` wrote the new
figures into the clone's ``runs/signoff.csv``, which was copied into the project afterwards.

The RTL is release 1.1's with the reviewed changes of rows D1R, D4R and D5 (runs ``length-path-1``,
``header-search-1`` and ``close-fifo-1``). The partition synthesizes to 39,125 cells and 7,952 registers, 0.797 mm2
of cells with scan flops, so 155 rows keep the die at 3:2 (``flow/README.rst``, run ``area-6``).

::

   floorplan: cells 796609 um2 (flops as scan flops), macros 345123 um2, core 3143.04 x 585.90 um, utilization 62.00%
   floorplan: core 3630.24 x 2373.84 um, die 3639.84 x 2381.40 um (8.668 mm2, 1.528:1)
   eco: to fix func_slow setup -0.031, func_fast hold 0.040, shift_fast hold 0.040 ns
   eco: to fix func_fast hold 0.045, shift_fast hold 0.045, input port hold on 42 ends under 0.200 ns
   flat: func slow setup 0.328 ns (TNS 0.000), hold 0.182 ns (TNS 0.000)
   flat: func fast setup 1.470 ns (TNS 0.000), hold 0.054 ns (TNS 0.000)

The first line of ``eco`` is the partition's: its finish stage missed setup by 0.031 ns, which the ECO stage repaired
(+0.328 ns at sign-off). The second is the top's. Both levels routed with no violation. Global routing left 3 tracks
of overflow at the partition and 244 at the top, which detailed routing cleared.

The top's mutants check passes with the stall and reset bench as an extra bench (26 of 30, 20 of 20). The sign-off
notes that the locked bench alone catches 73.3% of the draw over all modules, which is what binds at a release. Its
four survivors (21, 25, 26 and 30) are argued in the testbench notes. The partition's check passes with the locked
bench alone (26 of 30, 16 of 20).

Release bars, hand-off and reference
------------------------------------

``signoff run --release`` at each level on the same build, each with its own ``--out``, with the verdict lines as
they came out::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL clu_top (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults

The top fails on the die area and on its mutants. At a release only the locked bench counts, and it catches 22 of
the 30 drawn over all modules (73.333%, at least 85), and 20 of 20 in control logic. The stall and reset bench
catches four of the eight others (3 with ``long_fragments``, 7 with ``flag_wrap``, 9 with ``chip_order_far`` and 29
with ``stale_entry``), and the testbench notes argue the other four (21, 25, 26 and 30). The survivors lie in the
length path, the header search and the register block, whose new or rarely reached states the locked runs don't
drive, and the locked bench can't change.

``make handoff`` on the same build wrote its 27 files and manifest in 28 s. The manifest is marked
``d6828d7+changes``, because the clone's ``runs/signoff.csv`` held the figures that ``--record`` had written. Every
model lies within 0.020 ns of the sign-off at every port::

   clu_part lib: func slow, 392 port checks, worst difference -0.012 ns, tolerance 0.050 ns lib: PASS
   clu_top lib: func slow, 904 port checks, worst difference -0.020 ns, tolerance 0.050 ns lib: PASS
   clu_part lib: func fast, 392 port checks, worst difference -0.007 ns, tolerance 0.050 ns lib: PASS
   clu_top lib: func fast, 904 port checks, worst difference -0.013 ns, tolerance 0.050 ns lib: PASS

The shift mode gave the same figures. The top's ``apb_presetn`` and ``rst_n`` setup are not compared, because the
sign-off gives them no port delay.

The sky130 reference synthesis and the trace comparison (port requirement 1) ran on the same checkout after the
hand-off (``make ref-sky130 trace-rtl trace-rtl-verilator trace-sky130 trace-ihp trace-compare``, 288 s)::

   cells 141015
   registers 37276
   sram macros 28
   compare: PASS, 12 runs in 4 builds equal build/trace/rtl

The kit's extra DRC rules ran on the same GDS with ``make signoff-extra-drc``, started once the GDS and the
partition's sign-off report existed:

::

   PASS  drc          3 of 3 items passed, 2323 s      (clu_part-extra, 862 rules, 0 markers)
   PASS  drc          3 of 3 items passed, 651 s       (clu_top-extra, 862 rules, 0 markers)

Every deck of the extra rules reported ``Number of DRC errors for maximum rule set: 0`` at both levels, and LVS
passed in the same runs. The two runs took 2,979 s together, beside the release bars, against 3,864 s and 628 s on
release 1.1's GDS (run ``extra-drc-1``), which matches the smaller partition. No marker needed a fix in the flow.
The density rules were not run, because they belong to the chip's fill.

CI (``.ci/run`` from a fresh clone of commit ``d88629c`` with an empty ``HOME``, whose code equals the release's)
ended with ``CI PASS`` in 1,073 s, beside the release bars.

Our own checks
--------------

::

   scan-shift-part  pass    scan: 768 bits checked, 0 wrong; 8 chains of 994 flops
   scan-shift-top   pass    scan: 3456 bits checked, 0 wrong; 36 chains
   xprop-top        pass
   flat-timing      pass    func slow setup +0.328 ns, fast hold +0.054 ns
   check-tm2        pass
   check-tm2-part   pass

Release 1.1 against release 1.2
-------------------------------

The table is the README's (section Release 1.2). The die is 25% smaller than release 1.1's and 24% over the 7 mm2
allocation. The partition's mean clock latency fell from 2.05 to 1.79 ns with the shorter strip, and the top's from
2.98 to 2.92 ns. No clock entry nearer the middle of the strip was built: the spine tried in runs ``part-place-12``
and ``part-place-13`` made the latency later.

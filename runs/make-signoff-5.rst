make-signoff-5: release 1.2.1
=============================

Run ``make-signoff-5`` is ``make signoff THREADS=4 SIGNOFF_JOBS=8`` from a clean clone of commit ``8b866e1``, with an
empty build folder. It rebuilt both levels from synthesis to GDS, ran the sign-off on the partition and on the top,
both with ``--record``, then our own checks. It took 2,639 s. The verdict lines, as they came out::

   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clu_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   make signoff: every level and check passed or is listed

The only open item is the die area, the one row of ``signoff/pending``::

   fail die_area_um2: 8.6679e+06 (at most 7e+06)

``--record`` wrote the same 15 figures a level that ``runs/signoff.csv`` already held, so the clone stayed clean and
the hand-off below names the commit without changes. Our own checks (``build/signoff_runs/checks.txt``)::

   scan-shift-part  pass
   scan-shift-top   pass
   xprop-top        pass
   flat-timing      pass
   check-tm2        pass
   check-tm2-part   pass

   flat: func slow setup 0.328 ns (TNS 0.000), hold 0.182 ns (TNS 0.000)
   flat: func fast setup 1.470 ns (TNS 0.000), hold 0.054 ns (TNS 0.000)

The layout is release 1.2's. The GDS of each level differs from release 1.2's only in the dates of its library and
structure headers, and ``scripts/gds_digest.py``, which clears them, gives the same digest::

   6158143e278482ae8b18a5a7cd0d23a19bfde0b2aa3fa362a1db7b4d78c631d8  clu_part.gds, release 1.2 and 1.2.1 (248 dates)
   addcf91c9189ecdbac7eea849634ac14f876b8cda9e2f690016046211b49d387  clu_top.gds, release 1.2 and 1.2.1 (576 dates)

   sha256 of the streams as written:
   f28ada6fb48b477f1a932fe7ccc1cacc07e44d90a35f2fde67d30f3d44873138  clu_part.gds, release 1.2
   34a53c531bc423175dfcc174d82e5125df9f6e8197c25608a201aab0720f6721  clu_part.gds, release 1.2.1
   3bee926ed1c706f900b4674398d996bf0297c72c9598ffff3f0873baf43edd6e  clu_top.gds, release 1.2
   40366ec2739a900e00c6f24443bb985885e389d1267c230980c5a2ca9d5d1734  clu_top.gds, release 1.2.1

So the streams are not equal byte for byte, and the kit's extra DRC rules were run again (below). The figures of
layout and timing equal release 1.2's: partition setup +0.328 ns and hold +0.039 ns, top +0.431 ns and +0.060 ns,
power 38.2 and 190.1 mW, static IR drop 0.07% and 0.18%, die 8.67 mm2.

What changed is the testbench. Its runs play 35 replay cases, and the sign-off's bench check took 928 s at the
partition and 331 s at the top, against 429 s at release 1.2; the sign-off measured 14.0 s and 15.4 s of RTL
simulation. Coverage and mutants of the sign-off's own draw:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all and control
   * - ``clu_part``
     - 99.61% (1011 of 1015)
     - 98.50% (394 of 400)
     - 28 of 30, 16 of 20
   * - ``clu_top``
     - 99.22% (1518 of 1530)
     - 98.47% (581 of 590)
     - 26 of 30, 20 of 20

Before this run, the same build from commit ``17ffd76`` failed the top's gate-level check on the routed netlist: the
replay case ``scan_reset`` stopped in run ``core_reset`` with ``evt_go for event 12, expected 15`` from the reader's
simulation check, because the chains shift the builder's registers in the scan burst. With the checks stopping at
``scan_en``, the same run then got no ``pready`` on its first APB read after the core reset, because chain 35 holds
the APB bridge's ``pclk`` side. Commits ``ddb3c7e`` (RTL checks), ``7a7622f`` (both resets after a scan burst in the
benches) and ``8b866e1`` (interface) answer both. The top's gate-level check then passed on the old build (24 of 24,
``--only gatesim``), before this run started.

Release bars, hand-off and reference
------------------------------------

``signoff run --release`` at each level on the same build, each with its own ``--out``
(``build/signoff_release/clu_part`` and ``build/signoff_release/clu_top``), with the verdict lines as they came out::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL clu_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The top fails on the die area alone (``fail die_area_um2: 8.6679e+06 (at most 7e+06)``); at a release a pending row
does not hold a failure open. Its mutants check passes with the main bench alone, 26 of 30 and 20 of 20, the same
draw and survivors (21, 25, 26 and 30) as in the sign-off run. The two runs took 1,606 s and 1,269 s, side by side
with the hand-off and the reference below.

``make handoff`` on the same clean checkout wrote its 27 files and manifest in 29 s (``handoff: 27 files in
build/handoff, commit 8b866e1``). Every model lies within 0.020 ns of the sign-off at every port::

   clu_part lib: func slow, 392 port checks, worst difference -0.012 ns, tolerance 0.050 ns lib: PASS
   clu_top lib: func slow, 904 port checks, worst difference -0.020 ns, tolerance 0.050 ns lib: PASS
   clu_part lib: func fast, 392 port checks, worst difference -0.007 ns, tolerance 0.050 ns lib: PASS
   clu_top lib: func fast, 904 port checks, worst difference -0.013 ns, tolerance 0.050 ns lib: PASS

The shift mode gave the same figures. The top's ``apb_presetn`` and ``rst_n`` setup are not compared, because the
sign-off gives them no port delay.

The sky130 reference synthesis and the trace comparison on the same checkout (``make ref-sky130 trace-rtl
trace-rtl-verilator trace-sky130 trace-ihp trace-compare``, 469 s; the layout build is the routed
netlists of both levels)::

   cells 141015
   registers 37276
   sram macros 28
   compare: PASS, 12 runs in 4 builds equal build/trace/rtl

The trace of run ``core_reset`` leaves out the cycles from the scan burst of ``scan_reset`` to the second edge of the
reset after it, where the uplink is undefined and the netlists' chains shift (``scripts/trace_uplink.sv``), and
names that window in each trace.

The kit's extra DRC rules on the same GDS, each level with its own configuration and ``--out`` (the commands of
``make signoff-extra-drc``, run side by side)::

   clu_part-extra: PASS  drc          3 of 3 items passed, 3022 s
   clu_top-extra:  PASS  drc          3 of 3 items passed, 840 s

No marker at either level. The density rules were not run, because they belong to the chip's fill.

CI (``.ci/run`` from a fresh clone of commit ``df4dbd0`` with an empty ``HOME``) passed in 1,117 s (``CI PASS``, steps
1,113 s). That commit's code equals the release's; it adds documents, records and ``tests/proofs``.

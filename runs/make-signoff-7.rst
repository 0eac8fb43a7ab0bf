make-signoff-7: release 1.3.1
=============================

Run ``make-signoff-7`` is ``make signoff`` (``THREADS=4``, ``SIGNOFF_JOBS`` at its default of 4) from a clean clone of
commit ``c0aac15`` beside the project's checkout, with an empty build folder. It rebuilt release 1.2.1's two levels
from synthesis to GDS, held their GDS to release 1.2.1's digests, ran release 1.3's link-mask ECO on their final
databases and held its GDS to release 1.3's digests, ran the metal-only fix on those, then the sign-off of all six
configurations with ``--record``, then our own checks. It took 11,100 s, beside two CI runs and the release runs
below for part of the time. The verdict lines, as they came out::

   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clu_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   digest: clu_part/clu_part.gds equal to release 1.2.1
   digest: clu_top/clu_top.gds equal to release 1.2.1
   SIGNOFF PASS clu_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN clu_top_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
   digest: eco/clu_part/clu_part.gds equal to release 1.3
   digest: eco/clu_top/clu_top.gds equal to release 1.3
   SIGNOFF PASS clu_part_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN clu_top_metal (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
   make signoff: every level and check passed or is listed

The clone lay beside the checkout, so ``lock`` passed in every configuration. The base and release 1.3
configurations keep their verdicts. The only open item at each top is the die area, one row each in
``signoff/pending``. The metal GDS of both levels have the same digests (header dates cleared) as those of the
working build's run ``metal-fix-1``, so the metal stage repeats exactly from the committed files, and
``eco/metal_gds.sha256`` now holds them for the next fix (``make metal-gds-digest``). ``--record`` wrote the same
metal figures as the working build's runs, which are committed in ``runs/signoff.csv``.

Our own checks, on all three builds, 20 of 20::

   scan-shift-part  pass          scan-shift-part-eco pass       scan-shift-part-metal pass
   scan-shift-top   pass          scan-shift-top-eco pass        scan-shift-top-metal pass
   xprop-top        pass          xprop-top-eco    pass          xprop-top-metal  pass
   flat-timing      pass          flat-timing-eco  pass          flat-timing-metal pass
   check-tm2        pass          check-tm2-eco    pass          check-tm2-metal  pass
   check-tm2-part   pass          check-tm2-part-eco pass        check-tm2-part-metal pass
   base-gds-digest  pass                                         eco-gds-digest-metal pass

.. list-table:: Function checks of the metal configurations
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all and control
     - RTL simulation
   * - ``clu_part_metal``
     - 99.62% (1046 of 1050)
     - 98.58% (415 of 421)
     - 30 of 30, 17 of 20
     - 20.6 s
   * - ``clu_top_metal``
     - 99.24% (1561 of 1573)
     - 98.54% (607 of 616)
     - 26 of 30, 20 of 20
     - 25.7 s

The RTL simulation is the sum of the bench runs' own wall times in each sign-off's ``bench`` check (release 1.3:
20.4 s and 20.8 s), on a loaded machine. The survivors are release 1.3's: the partition's 92, 94 and 99 and the top's
19, 25, 26 and 29, each with its reason in *Enns-CLU testbench*, section Survivors.

Release runs
------------

``signoff run --release`` on each metal configuration, in the same clone after its ``make signoff``, each with its
own ``--out`` (``build/signoff_release_metal/LEVEL``)::

   SIGNOFF PASS clu_part_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL clu_top_metal (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults
   FAIL  goals        8 of 9 items passed
         fail die_area_um2: 8.6679e+06 (at most 7e+06)

The top fails on the die area alone, as releases 1.2.1 and 1.3 do. They took 1,649 s and 2,225 s.

Hand-off and extra rules
------------------------

``make metal-handoff`` in the same clone, with ``runs/signoff.csv`` put back to the commit's (the ``--record`` of
the run had added the same metal rows that the project commits later)::

   handoff: 27 files in build/metal/handoff, commit c0aac15

Every Liberty model of both levels is within 0.022 ns of the sign-off at its ports (tolerance 0.05 ns).

The kit's extra DRC rules ran on the working build's metal GDS, whose digests equal this run's:
``clu_part_metal-extra`` DRC 3 of 3 and LVS 10 of 10 (2,042 s), ``clu_top_metal-extra`` DRC 3 of 3 and LVS 12 of 12
(751 s). The top's first attempt failed before the partition's sign-off report existed, which its macro entry reads,
and passed when run again after it.

CI
--

CI from fresh clones with an empty ``HOME`` (``ci.rst``): the first run with the metal steps (``a2bd977``) passed in
2,023 s and the second (``1c28e1b``) in 1,925 s, both over 30 minutes, beside this run at a load of 7 to 18. Make had
started the longest step, ``metal-top-function`` (1,393 to 1,539 s), only after others, and later the partition's
function steps ahead of the layout chain. A third run was stopped for the same reason. CI now starts the metal
function steps at once, with the sources applied under a lock, and orders the partition's function steps after the
layout chain. The run of ``a37ea6a``, with nothing else running, passed in 1,796 s, 4 s within the 30 minutes (``ci.rst``).

Not run
-------

- The extra DRC rules did not run on this clone's GDS, only on the working build's, which have the same digests.
- The density rules, which belong to the chip's fill, as at the other releases.

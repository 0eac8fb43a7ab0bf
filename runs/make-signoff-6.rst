make-signoff-6: release 1.3
===========================

Run ``make-signoff-6`` is ``make signoff`` (``THREADS=4``, ``SIGNOFF_JOBS`` at its default of 4) from a clean clone of
commit ``af5baa0`` with an empty build folder. It rebuilt release 1.2.1's two levels from synthesis to GDS, held their
GDS to the release's digests, ran the link-mask ECO on their final databases, then the sign-off of all four
configurations with ``--record``, then our own checks. It took 6,899 s, beside a CI run and other jobs. The verdict
lines, as they came out::

   SIGNOFF PASS clu_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clu_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS clu_part_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN clu_top_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, faults, record

The clone lay outside the folder that holds the locked limits, so the sign-off's ``lock`` check had nothing to compare
and was not applicable. ``signoff lock`` in the project's own checkout passes, and the release runs below were made
from a clone beside it, where ``lock`` passed. The only open item at either top is the die area, one row each in
``signoff/pending``. The base levels keep release 1.2.1's verdicts, and their GDS equal the release's::

   digest: clu_part/clu_part.gds equal to release 1.2.1
   digest: clu_top/clu_top.gds equal to release 1.2.1

The ECO's GDS of this run have the same digests (header dates cleared) as those of the ECO builds made before it in
the working checkout, so the ECO stage repeats exactly from the committed files.

Our own checks passed on the base levels. On the ECO they all failed at first, with paths such as ``/clu_part.v``:
``signoff.mk`` expanded its list of ECO folders when it was read, before ``eco/eco.mk`` had set them. Commit
``7f3e25b`` defers the expansion and adds ``make signoff-own-checks``, which runs the checks alone. On the same build
from a clean clone of ``0577136`` it gave, in 129 s::

   scan-shift-part  pass        scan-shift-part-eco pass
   scan-shift-top   pass        scan-shift-top-eco  pass
   xprop-top        pass        xprop-top-eco       pass
   flat-timing      pass        flat-timing-eco     pass
   check-tm2        pass        check-tm2-eco       pass
   check-tm2-part   pass        check-tm2-part-eco  pass
   base-gds-digest  pass
   make signoff: every level and check passed or is listed

``--record`` wrote 20 figures of ``clu_part_eco`` and 21 of ``clu_top_eco`` into ``runs/signoff.csv``, committed in
``0577136``. The base levels' figures were the same as before.

.. list-table:: Function checks of the four configurations
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all and control
     - RTL simulation
   * - ``clu_part``
     - 99.61% (1011 of 1015)
     - 98.50% (394 of 400)
     - 28 of 30, 16 of 20
     - 14.6 s
   * - ``clu_top``
     - 99.22% (1518 of 1530)
     - 98.48% (581 of 590)
     - 26 of 30, 20 of 20
     - 16.9 s
   * - ``clu_part_eco``
     - 99.62% (1044 of 1048)
     - 98.57% (413 of 419)
     - 30 of 30, 17 of 20
     - 20.4 s
   * - ``clu_top_eco``
     - 99.23% (1555 of 1567)
     - 98.52% (601 of 610)
     - 26 of 30, 20 of 20
     - 20.8 s

The ECO's survivors are the partition's 92, 94 and 99 and the top's 19, 25, 26 and 29, each with its reason in
*Enns-CLU testbench*, section Survivors.

.. list-table:: The ECO's own figures (sign-off ``frozen`` and ``goals``)
   :header-rows: 1

   * - Figure
     - ``clu_part_eco``
     - ``clu_top_eco``
   * - cells added (goal)
     - 1,423 (at most 1,600)
     - 161 (at most 250)
   * - cells removed, resized, moved (goal: none moved)
     - 302, 0, 0
     - 97, 0, 0
   * - nets routed again
     - 3,264
     - 386
   * - masked workload, clusters a cycle (goal at least 1.87), drops on live links (goal 0)
     - 1.8947, 0
     - 1.8947, 0
   * - setup, hold
     - +0.242, +0.043 ns
     - +0.431, +0.060 ns
   * - power, static IR drop
     - 38.05 mW, 0.071%
     - 186.27 mW, 0.178%

Release bars, hand-off and reference
------------------------------------

``signoff run --release`` of each ECO configuration on the same build, from a clean clone of commit ``4cc09fc`` beside
the project's checkout, each with its own ``--out`` (``build/signoff_release_eco/clu_part`` and ``clu_top``), with
the verdict lines as they came out::

   SIGNOFF PASS clu_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL clu_top_eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

The top fails on the die area alone (``fail die_area_um2: 8.6679e+06 (at most 7e+06)``); at a release a pending row
does not hold a failure open. ``lock`` and ``record`` pass in both, the record against the rows of ``0577136``, and the
top's ``levels`` check passes on the ECO partition's run. The mutants checks drew the same mutants as the runs of
``make signoff``, with the same survivors. The two runs took about 1,430 s and 2,010 s side by side.

Commit ``4cc09fc`` differs from ``af5baa0`` in the sign-off record of ``0577136``, the fix of ``signoff.mk`` above, the
hand-off rule of ``eco/eco.mk``, the picture target, new proof files under ``tests/proofs`` and documents. None of these
reaches the layout or the sign-off's inputs. A first start of these release runs was stopped after three minutes,
because a reference build in the same build folder had applied the patches again under ``build/eco/src`` while they
read it (the new proof files changed the copy's stamp), and they were started again on the settled copy.

``make eco-handoff`` on the same clean checkout wrote its 27 files and manifest in 15 s (``handoff: 27 files in
build/eco/handoff, commit 4cc09fc``). Every model lies within 0.022 ns of the sign-off at every port::

   clu_part lib: func slow, 392 port checks, worst difference -0.012 ns, tolerance 0.050 ns lib: PASS
   clu_part lib: func fast, 392 port checks, worst difference -0.007 ns, tolerance 0.050 ns lib: PASS
   clu_top lib: func slow, 904 port checks, worst difference -0.022 ns, tolerance 0.050 ns lib: PASS
   clu_top lib: func fast, 904 port checks, worst difference -0.013 ns, tolerance 0.050 ns lib: PASS

The shift mode gave the same figures (390 port checks at the partition). The first try failed with ``handoff: FAIL,
build/eco/clu_top/stamps/views.sum is missing``: the ECO top had not written the stamp of the partition views that it
was built on, which the manifest names. Commit ``4cc09fc`` makes ``eco-handoff`` write it.

The sky130 reference from the patched RTL and both trace comparisons on the same checkout (``make eco-ref-sky130
trace-eco-frozen trace-eco-patched``, 327 s)::

   cells 142558
   registers 37372
   compare: PASS, 12 runs in 3 builds equal build/eco/trace/frozen/rtl
   compare: PASS, 12 runs in 2 builds equal build/eco/trace/patched/rtl_patched

The first comparison runs release 1.2.1's bench on release 1.2.1's RTL and compares the patched RTL, the patched
sky130 netlist and the ECO netlists of both levels with it, so with every mask bit clear the uplink is the release's in
all twelve runs. The second runs the patched bench, with every mask case, and compares the sky130 and ECO netlists
with the patched RTL.

The kit's extra DRC rules on the ECO's GDS, whose digests equal this run's (``make signoff-eco-extra-drc``, run
in the working checkout while the build above went on)::

   clu_part_eco-extra: PASS  drc          3 of 3 items passed, 5480 s
   clu_top_eco-extra:  PASS  drc          3 of 3 items passed, 1841 s

No marker at either level. The density rules were not run, because they belong to the chip's fill.

CI (``.ci/run`` from a fresh clone of commit ``3054ad1`` with an empty ``HOME``, ``CI_JOBS=2``) passed in 2,424 s
beside this run (``CI PASS``). That commit's code equals ``af5baa0``'s but for the picture target. A later run from a
fresh clone of ``27d9069``, whose code is the release's but for the names that the ECO's proof targets call, passed in
1,734 s with the default three jobs and the machine otherwise idle.

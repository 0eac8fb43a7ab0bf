extra-drc-1: the kit's extra DRC rules on the GDS of release 1.1
================================================================

The sign-off runs the kit's main DRC deck at every level, and leaves the extra rules out of a release run above
10,000 cells. We ran them once on the GDS of release 1.1 (commit ``fe995c3``, the build of run ``make-signoff-3``),
each level in a configuration of its own, ``signoff/clu_part_extra.toml`` and ``signoff/clu_top_extra.toml``. These
repeat the release configurations with only the name and ``[decks] extra_rules = true`` changed, so the release
configurations stay as they are. The command was::

   signoff run signoff/clu_part_extra.toml --only decks --out DIR/part
   signoff run signoff/clu_top_extra.toml --only decks --out DIR/top

``make signoff-extra-drc`` runs the same two commands on the last build. Both runs were started at the same time on
the same machine, with other work beside them.

.. list-table::
   :header-rows: 1

   * - Level
     - drc
     - Rules run
     - Markers
     - drc time
     - lvs
     - Peak memory
   * - ``clu_part``
     - PASS, 3 of 3 items
     - 862
     - 0
     - 3864 s
     - PASS, 10 of 10, 441 s
     - 4.5 GB
   * - ``clu_top``
     - PASS, 3 of 3 items
     - 862
     - 0
     - 628 s
     - PASS, 12 of 12, 347 s
     - 2.6 GB

The verdict lines were::

   PASS  drc          3 of 3 items passed, 3864 s
   SIGNOFF PARTIAL clu_part-extra (not signed off): 2 passed; not run: lock, design, bench, ...
   PASS  drc          3 of 3 items passed, 628 s
   SIGNOFF PARTIAL clu_top-extra (not signed off): 2 passed; not run: lock, design, bench, ...

The extra rules come as six decks. At the partition the largest, with 194 rules, took 3688 s of the hour, and the
other five 300 to 1375 s each, side by side. Every deck reported ``Number of DRC errors for maximum rule set: 0``.
The top holds the four partitions and its SRAMs as black boxes, so its run covers the top's own cells and wires,
and the partition's run covers the inside of each partition. No marker needed a fix in the flow.

Not checked
-----------

- The density rules were not run. They belong to the chip's fill, which the chip adds around and over the block,
  and the sign-off notes "density was not checked" at both levels.
- The kit's SRAMs are black boxes in both runs.

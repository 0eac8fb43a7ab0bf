metal-fix-1: the metal-only fix of release 1.3.1 on both levels
================================================================

Run ``metal-fix-1`` builds release 1.3.1 from release 1.3's spare cells on its final ECO databases: a close that the
link mask makes carries no error flag unless it cuts an arriving packet, and ``REVISION`` at 0x014 reads 1. The gates
and the spares they take are listed in *Enns-CLU specification*, section Metal-only fix. Both stages ran in the
working build with 4 threads, after ``make eco-gds-digest`` had found the rebuilt ECO GDS of both levels equal to
release 1.3's.

Routing
-------

The first partition run held the detailed router to Metal1 to Metal3 as well as the global route. The router then
reported ``9510 nets have wire above the top routing layer and are routed anew`` and started on some 49,000
violations, so we stopped it. The stage now keeps the global route's guides of the changed nets on Metal1 to Metal3
(Metal2 to Metal3 at the top) and gives the detailed router the level's whole range. It closed with no violation at
either level::

   metal: 42 nets to route again (24 were wired)
   route: 0 violations after the metal fix's detailed routing
   antenna: 0 violations after the metal fix
   metal: against the start, 0 cells added, 0 removed, 0 resized, 0 moved

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clu_part``
     - ``clu_top``
   * - spares taken (of the level's)
     - 18 of 112: ``inv_1``, ``or2_1`` and ``and2_1`` beside each ID check
     - 10 of 28, all beside the APB block
   * - pins moved to new gates
     - 6 (``item[8]`` D of each link)
     - 3 (D of ``answer_error``, ``answer_rdata[0]``, ``answer_rdata[1]``)
   * - nets routed by the stage (new, or with a pin added or taken off)
     - 42
     - 24
   * - nets whose wires differ from release 1.3 (the sign-off's ``nets_rerouted``)
     - 51
     - 28
   * - of those, nets on Metal4 before and after
     - 9, 31
     - 7, 14
   * - of those, nets on Metal5 before and after
     - 5, 5
     - 1, 7
   * - layers unchanged (``[frozen] layers``)
     - TopVia1, TopMetal1, TopVia2, TopMetal2
     - TopVia1, TopMetal1, TopVia2, TopMetal2

Metal1 to Metal5 and Via1 to Via4 changed at both levels. Metal2 and Metal3 carry the new nets as the guides give
them, and Metal1 their pin access. Metal4 and Metal5 changed for two reasons. The router routes a touched net whole,
so the old wires of the nets that gained a load go as well, and ``expired_by_mask`` of links 0, 1, 3 and 4 ran on
Metal5. And the router took some new nets over congested stretches on Metal4 and Metal5 despite the guides, and moved
9 neighbouring nets at the partition and 4 at the top. Holding the neighbours as special wires in a scratch session
would keep those 13 nets, but not the upper layers, which the touched nets' own old wires already change, so it was
not done. The top's tie-high for bit 0 of ``REVISION`` comes from the nearest tie cell with room under the fanout of
8, 216.6 um away (``u_apb.hold_addr[2]``'s reset tie).

Timing
------

The flow's final timing of both levels is unchanged at its worst paths (partition: setup +0.241 ns, hold +0.059 ns;
top: +0.431 ns, +0.061 ns). ``make metal-paths`` gives the moved pins, our own timer on each level's final
extraction, all scenes:

.. list-table::
   :header-rows: 1

   * - Pin (D of)
     - Setup, release 1.3
     - Setup, 1.3.1
     - Hold, release 1.3
     - Hold, 1.3.1
   * - ``item[8]`` of links 0 to 5
     - +0.856 to +1.479 ns
     - +0.480 to +1.153 ns
     - +0.263 to +0.291 ns
     - +0.325 to +0.363 ns
   * - ``answer_error``
     - +3.570 ns
     - +2.859 ns
     - +0.284 ns
     - +0.369 ns
   * - ``answer_rdata[0]``
     - +2.115 ns
     - +1.763 ns
     - +0.331 ns
     - +0.351 ns
   * - ``answer_rdata[1]``
     - +0.832 ns
     - +0.636 ns
     - +0.322 ns
     - +0.414 ns

No repair was needed, so no spare ``buf_2`` was taken.

Checks on the stage's result
----------------------------

- The sign-off's logic, layout and timing groups on both metal configurations (``--only logic,layout,timing``)
  passed every check that does not run the bench: ``equiv``, ``rtl`` and ``frozen`` (9 of 9 items, 0 cells added,
  removed, resized or moved) among them. ``power`` and ``ir`` failed there because the bench patch did not yet
  expect the new flag rule.
- Our own equivalence proofs: ``EQUIVALENT`` at both levels against the twice-patched RTL (``make metal-equiv-part metal-equiv-top``).
- Scan shift: ``PASS, 8 chains`` (768 bits) and ``PASS, 36 chains`` (3,456 bits).
- ``make trace-eco-frozen``: ``compare: PASS, 12 runs in 4 builds equal`` release 1.2.1's RTL. Release 1.2.1's
  ``registers`` run reads 0x014 and expects ``apb_pslverr``, so on the metal netlists it fails on that word alone,
  which the comparison takes as expected (4 failure lines, all on 0x014). The same run with a pattern of 0x015 fails.
- The twice-patched bench (``make metal-bench``) passes its twelve runs, and ``make metal-bench-bad`` plays each of
  its six new cases on release 1.3's RTL, where all six fail (``mask_cut_flag``: ``event 8 trailer c0008000,
  expected c0000000``; ``revision_resets``: ``APB read of 014 ended with pslverr``).
- ``make trace-metal-patched``: ``compare: PASS, 12 runs in 2 builds equal`` the twice-patched RTL (its sky130
  netlist and both metal netlists).
- Port requirement 2 on the twice-patched RTL: ``kit names: PASS, none in 25 files``. The sky130 reference from it has
  142,153 cells, 37,372 registers and 28 SRAMs (release 1.3: 142,558).

Full sign-off runs in the working build, after the bench patch::

   SIGNOFF PASS clu_part_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN clu_top_metal (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
         fail die_area_um2: 8.6679e+06 (at most 7e+06) [open: the die of the metal top is release 1.3's ...]

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants (all, control)
     - Lines, branches
     - Survivors
     - Bench simulation
   * - ``clu_part_metal``
     - 30 of 30, 17 of 20
     - 99.62%, 98.58%
     - 92, 94, 99
     - 19.2 s
   * - ``clu_top_metal``
     - 26 of 30, 20 of 20
     - 99.24%, 98.54%
     - 19, 25, 26, 29
     - not summed

The survivors are release 1.3's, with their reasons in *Enns-CLU testbench*, section Survivors. ``make
metal-handoff`` wrote 27 files, and every Liberty model is within 0.022 ns of the sign-off (tolerance 0.05 ns). The
release runs, the extra DRC rules and CI are in run ``make-signoff-7``.

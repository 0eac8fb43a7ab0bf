eco-link-mask-1: the link mask as a functional ECO on release 1.2.1
====================================================================

Run ``eco-link-mask-1`` is ``make eco-part`` and ``make eco-top`` on release 1.2.1's final databases, with the patch
of commit ``be8d07f`` (mask register, masked receiver, ID check and search base) synthesized by ``make eco-synth``.
The proofs are ``make eco-equiv-part eco-scan-part eco-equiv-top eco-scan-top``.

The endpoint lists name 460 partition ends (receiver state, the ID check's expiry pointer, timeout count, hold and
word pointers, the search ports' bases and the register block's read value) and 71 top ends in the APB block's clk
side, the answer clock gate's enable included. The partition has 24 new registers: the six mask bits, each link's
retimed ``masked`` and ``expired_by_mask``, and three ``masked`` flops in each search port. The top has none.

A first version copied whole cones from the patched netlist. That gave 2,781 partition cells and a setup miss of
-3.5 ns, because the synthesized cones come without the buffers and sizes that the flow gave the release, so
the copy now takes every net that the routed database already computes. Two faults were found on the way, both by
the equivalence proof. A net taken by its random-pattern values alone differed in a rare case that read a new
register (``count_timeout`` of link 5), so a taken net must also read the same inputs. A later slip in the simulation
returned the wrong net's values, and the top's proof failed at ``answer_rdata[8]``, so every taken net is now checked
once more on all patterns of its inputs (up to 16) or on biased random ones. Another first attempt left the start
cells only dont_touch, and the flow's timing ECO then moved four of them by 0.48 um, so they stay locked.

::

   cones: 460 endpoints, 1037 cells to copy, 24 new registers
   cones: 281 nets taken from the routed database, 0 refused on a second look
   eco summary: 1406 cells added (13 branch buffers, 1025 cone cells, 24 registers, 199 repair cells,
                1 repair cells (timing stage), 144 spares)
   eco summary: 302 start cells removed, 0 resized, 0 moved
   spares: 8 groups, 144 cells, 1567.6 um2
   scan: traced 8 of 8 chains in 1 s, lengths 996, 997, 996, 997, 997, 997, 998, 998
   Verdict: EQUIVALENT (exit 0)

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - cells added (cones, new registers, clock leaves, repair, spares)
     - 1,406 (1,025, 24, 13, 200, 144)
     - 161 (108, 0, 0, 17, 36)
   * - spare groups, area
     - 8 (register block, six ID checks, reader), 1,567.6 um2
     - 2 (event builder, APB block), 391.9 um2
   * - start cells removed, resized, moved
     - 302, 0, 0
     - 97, 0, 0
   * - nets routed anew or changed
     - 2,950 of 47,905
     - 289 of 21,230
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - final setup func slow / shift slow (release)
     - +0.163 / +18.364 ns (+0.328 / +18.361)
     - +0.431 / +5.205 ns (+0.431 / +5.206)
   * - final hold func fast / shift fast (release)
     - +0.059 / +0.059 ns (+0.054 / +0.054)
     - +0.061 / +0.061 ns (+0.061 / +0.061)
   * - equivalence with the patched RTL
     - equivalent
     - equivalent
   * - scan shift
     - PASS, 8 chains
     - PASS, 36 chains

Every clock leaf of the partition drives 8 registers, the kit's fanout limit, so the new registers hang on 13 new
``sg13g2_buf_4`` leaves beside full ones. Their reset and scan-enable nets had room. The partition's abstract
equals the release's. The top's timing ECO stage put delay cells in front of 10 input-port registers whose hold is
under its 0.2 ns port margin, as the release's did for 42.

The sign-off (``signoff/clu_part_eco.toml`` and ``clu_top_eco.toml``, ``--only frozen,equiv,placement,routing``,
in ``build/so_eco_part`` and ``build/so_eco_top``) passed placement, equiv and routing at both levels. Its
``frozen`` group failed on placement alone, with exactly the removed start cells as changes (302 in the partition,
97 at the top) and no cell moved. Their names are in ``build/eco/clu_part/reports/removed_cells.txt`` and
``build/eco/clu_top/reports/removed_cells.txt``. The exception lists that the sign-off includes for them
(``eco/LEVEL_removed.toml``) are not written by this run. The bench with the mask cases, the uplink traces and the
sign-off's timing, electrical, antenna and DRC groups were not run.

part-place-11: link regions as the start of global placement
============================================================

Run ``part-place-11`` keeps the link regions of ``part-place-10`` for a first global placement only, with the
placer's repair off. The regions are then removed, and a timing-driven global placement goes on incrementally from
there with the placer's repair, as in release 1.1. The rest of the flow is unchanged (``link_regions`` in
``flow/part/config.tcl``).

::

   [INFO GPL-1018] Final HPWL (um): 7475854.95     (with the regions)
   [INFO GPL-1018] Final HPWL (um): 4299779.46     (incremental, without them)
   timing: WNS 0.384 ns, TNS 0.0 ns, hold -0.410 ns
   timing: 9_cts func_slow setup 0.478 (0.0) hold 0.184 (0.0), func_fast setup 1.134 (0.0) hold 0.052 (0.0), ...
   route: overflow 92 tracks on 73 gcell edges
   [INFO GRT-9011] Tightest area (2548.8, 72.0) (2577.6, 100.8) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (no regions)
     - part-place-11
   * - cells, placed / after the tree
     - 66,113 / 69,329
     - 67,811 / 70,966
   * - cell area over the core less the SRAMs, placed / after the tree
     - 58.6 / 60.8%
     - 59.2 / 61.4%
   * - WNS / TNS, slow, placed
     - +0.359 / 0 ns
     - +0.384 / 0 ns
   * - setup slow / hold fast, after the tree
     - +0.318 / +0.002 ns
     - +0.478 / +0.052 ns
   * - clock at the registers, slow, mean (min to max)
     - 2.729 (2.578 to 2.917) ns
     - 2.640 (2.537 to 2.801) ns
   * - the same on the global routes
     - 2.002 (1.842 to 2.156) ns
     - 2.122 (1.916 to 2.295) ns
   * - clock at the SRAM pins, mean (min to max)
     - 2.055 (1.523 to 2.237) ns
     - 2.096 (2.044 to 2.134) ns
   * - tree's own skew (CTS-0901)
     - 157 ps
     - 206 ps
   * - link 0 registers, x (5 to 95%), over its buffer at 44 to 464 um
     - 258 to 2011 um, 8%
     - 59 to 539 um, 86%
   * - link 1, buffer at 542 to 962 um
     - 319 to 1926 um, 35%
     - 462 to 974 um, 73%
   * - link 2, buffer at 1040 to 1460 um
     - 58 to 2558 um, 8%
     - 848 to 1416 um, 62%
   * - link 3, buffer at 1538 to 1958 um
     - 1055 to 1966 um, 32%
     - 1323 to 1916 um, 53%
   * - link 4, buffer at 2037 to 2457 um
     - 2150 to 3670 um, 15%
     - 1747 to 2370 um, 45%
   * - link 5, buffer at 2535 to 2955 um
     - 2447 to 3423 um, 26%
     - 2243 to 2846 um, 47%
   * - trigger table / register block / reader, x (5 to 95%)
     - 1923 to 2535 / 2678 to 3157 / 899 to 3214 um
     - 2865 to 3208 / 3227 to 3690 / 3179 to 3648 um
   * - nets across x = 3000 um
     - 666
     - 1,613
   * - global route: wire, Metal3 use, overflow before / after repair
     - 5.93 m, 45%, 43 / 35 tracks
     - 6.63 m, 55%, 92 / 75 tracks
   * - routed: violations, final setup slow / hold fast
     - 0, +0.236 / +0.058 ns
     - 0, +0.163 / +0.065 ns

Link boxes and clock figures are those of ``make units-part`` after the tree, the global-route clock figures come
from the tree stage's database routed globally and estimated on the routes. Every link now lies over its own
buffer or within half a share west of it. Links 0 to 2 are mostly over their own buffers. Links 3 to 5 sit about
200 um west of their buffers' middles, about half over their own buffer and half over the western neighbour's. The register block, the done reports and
the reader stay in the east fifth (from x = 2994 um). The trigger table lies from 2865 um, so its west edge reaches
over the east end of buffer 5. Cell density stays near release 1.1: the global routes use 40% of the capacity
(34% before), and no area is above 100% of what detailed routing can fill. The tightest spot, 96%, is at the west edge
of buffer 5. Detailed routing finished with no violation. The finished layout missed setup at the slow
corner by 0.152 ns, which the ECO stage mended with 14 cells.

The lookup of a link's chip order crosses the strip twice in one cycle. The tables and their multiplexers sit with
the register block at the east end (link 0's table flops at x = 3,227 um on average, their loads at 3,122 to
3,335 um), so the chip index runs east and the five-bit entry back west. Its slack at ``u_expander.entry1`` fell from
2.3 to 3.3 ns in release 1.1 to 0.85 to 1.15 ns here. Moving each link's table and counters into the link, with the
register map kept, would take this round trip and the 24 counter increments off the strip and send only the
register writes along it. The wire to the east end would fall by about 13 nets a link, a small share of the 1,613
nets across x = 3000 um, which are mostly the trigger table's broadcast, so the move is worth it for the lookup's
timing rather than for routing.

An incremental placement with a higher starting density weight (``-init_density_penalty 0.01``) let the links
drift back towards the trigger table (link 5 16% over its buffer, the table at 2363 to 2960 um) and was not kept.

Kept. The units picture of the finished layout is ``build/clu_part/pictures/clu_part_units.png``, drawn by
``flow/part/picture_units.tcl`` with ``PICTURE_FILE`` set; ``doc/figures/clu_part_units.png`` still shows release
1.1. ``make check-floorplan-part`` passes. Not run here: sign-off, the views, and the top against this partition.
The global-route clock latency is 0.12 ns above release 1.1's, which the views would carry to the top.

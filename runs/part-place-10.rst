part-place-10: link regions held through global placement
=========================================================

Run ``part-place-10`` places the release 1.1 netlist with each link's cells held over its own fragment buffer.
Every link gets a region that spans its share of the strip, halfway to the next buffer on either side, and reaches
a tenth of the buffer pitch (50 um) into each neighbour's share. The shared units are left the rest of the strip
east of the last share. The regions are worked out from the buffers' places, so they follow the core when the
strip changes.

The placer closes a region that holds cells to every other cell, whatever the region's type, so a region of the
link's registers alone (``g_link[k].*``) left no room for the unnamed logic. The regions therefore take every cell
of a link, found from the registers by their neighbours on small nets (6,681 to 6,745 cells a link, 145,000 um2).
The placer's own timing repair had to be turned off as well. Its buffers belong to no region and were placed at the
east end, so link 0's reset tree ran to the east end and back and placement missed by 4.09 ns. With the repair left
to the stage after placement::

   regions: link 0, 6703 cells in x 4.8 to 552.6
   regions: link 5, 6691 cells in x 2445.9 to 2994.0
   [INFO GPL-0019] Utilization: 47.263 %   (link_0; links 1 to 4 42.8 to 42.9 %, link_5 47.2 %)
   [INFO GPL-0019] Utilization: 68.542 %   (the east end, target density raised to 0.69)
   timing: WNS 0.136 ns, TNS 0.0 ns, hold -0.421 ns
   [WARNING GRT-9012] 38% of the die asks for more than detailed routing can fill, up to 481% near (2908.8, 100.8) um.
   route: overflow 196685 tracks on 20000 gcell edges

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (no regions)
     - part-place-10
   * - cells, placed / after the tree
     - 66,113 / 69,329
     - 72,552 / 76,671
   * - cell area over the core less the SRAMs, placed / after the tree
     - 58.6 / 60.8%
     - 61.7 / 64.7%
   * - WNS / TNS, slow, placed
     - +0.359 / 0 ns
     - +0.136 / 0 ns
   * - setup slow / hold fast, after the tree
     - +0.318 / +0.002 ns
     - +0.311 / +0.052 ns
   * - clock at the registers, slow, mean (min to max)
     - 2.729 (2.578 to 2.917) ns
     - 2.561 (2.482 to 2.671) ns
   * - clock at the SRAM pins, mean (min to max)
     - 2.055 (1.523 to 2.237) ns
     - 2.004 (1.936 to 2.043) ns
   * - tree's own skew (CTS-0901)
     - 157 ps
     - 143 ps
   * - link 0 registers, x (5 to 95%), over its buffer at 44 to 464 um
     - 258 to 2011 um, 8%
     - 61 to 525 um, 86%
   * - link 1, buffer at 542 to 962 um
     - 319 to 1926 um, 35%
     - 484 to 1018 um, 75%
   * - link 2, buffer at 1040 to 1460 um
     - 58 to 2558 um, 8%
     - 980 to 1516 um, 74%
   * - link 3, buffer at 1538 to 1958 um
     - 1055 to 1966 um, 32%
     - 1485 to 2015 um, 75%
   * - link 4, buffer at 2037 to 2457 um
     - 2150 to 3670 um, 15%
     - 2042 to 2501 um, 85%
   * - link 5, buffer at 2535 to 2955 um
     - 2447 to 3423 um, 26%
     - 2490 to 2962 um, 82%
   * - trigger table, x (5 to 95%)
     - 1923 to 2535 um
     - 3104 to 3273 um
   * - placed wire length (GPL-1018)
     - 3.45 m
     - 7.48 m
   * - nets across x = 3000 um
     - 666
     - 3,931
   * - global route: wire, Metal3 use, overflow
     - 5.93 m, 45%, 43 tracks
     - 12.88 m, 115%, 196,685 tracks

The figures come from ``make units-part`` on the placed and the clock tree stages, and from the global routing
stage. The regions hold the links as asked, and timing after the tree is as before, but the layout does not route.
The trigger table drives its 720 bits (``table_l0id``, ``table_bcid``, ``table_count``, ``table_expired``) into
every link's ID check. With the links spread along the strip, the repair after placement gives each link's copy of
these bits a repeater chain of its own from the table, and the nets across a cut grow by about 600 at each link
going east (1,140 at x = 1000 um, 2,242 at 2000, 3,782 at 2750 um). Across the strip's
688 um, Metal3 and Metal5 offer about 2,200 horizontal tracks after the reserve for detailed routing, so the east
end overflows.

Not kept. The next run keeps the regions as the start of global placement only. Not run here: detailed routing,
sign-off. The units picture of this placement is ``build/clu_part/pictures/units_part-place-10.png`` (drawn by
``flow/part/picture_units.tcl`` from the placed DEF, with ``PICTURE_DEF`` and ``PICTURE_FILE`` set).

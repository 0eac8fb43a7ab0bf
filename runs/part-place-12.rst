part-place-12: clock spine to the middle of the strip
=====================================================

Run ``part-place-12`` builds the partition's clock tree below a spine on the placement of ``part-place-11``. The
``clk`` pin is at the east end of the 3.7 mm strip. Four ``sg13g2_buf_16`` along the middle of the strip, one at
the pin and three 624 um apart, take the clock to a tap at the middle of the core (``clock_spine_taps`` of 0.5,
``clock_spine_step`` of 900 um). Every sink of ``clk`` moves to the tap net, and the tree is built below it with the
clock defined at the tap for the build. Afterwards the constraints are read again from the pin, the SRAM clock taps
are placed as before, and setup and hold are repaired in the four scenes.

::

   clock spine: taps at x 1873.0 um, from the clk pin at x 3745.6, 3526 sinks moved
   spine clock_spine_0 x 3688.8 arrival 0.24      (slow corner, ns)
   spine clock_spine_3 x 1872.96 arrival 1.00
   [INFO CTS-0901]  Latency 1572.1 - 1761.2 ps, skew 189.1 ps, largest slew at a register 151.2 ps, wire 331318 um
   timing: 9_cts func_slow setup 0.281 (0.0) hold 0.157 (0.0), func_fast setup 1.159 (0.0) hold 0.050 (0.0), ...

.. list-table::
   :header-rows: 1

   * - Figure, after the tree, same placement
     - stock tree (part-place-11)
     - spine to the middle
   * - cells / cell area over the core less the SRAMs
     - 70,966 / 61.4%
     - 71,277 / 61.6%
   * - setup slow / hold fast
     - +0.478 / +0.052 ns
     - +0.281 / +0.050 ns
   * - clock at the registers, slow, mean (min to max)
     - 2.640 (2.537 to 2.801) ns
     - 2.754 (2.612 to 2.944) ns
   * - the same on the global routes
     - 2.122 (1.916 to 2.295) ns
     - 2.208 (2.000 to 2.381) ns
   * - clock at the SRAM pins, mean (min to max)
     - 2.096 (2.044 to 2.134) ns
     - 2.181 (1.923 to 2.329) ns
   * - the same on the global routes
     - 1.553 (1.469 to 1.658) ns
     - 1.605 (1.324 to 1.784) ns
   * - tree's own skew (CTS-0901), from the pin / from the tap
     - 206 ps
     - 189 ps
   * - SRAMs ahead of their read flops, after repair
     - 0.47 to 0.60 ns
     - 0.49 to 0.81 ns

The mean latency at the registers rose by 0.11 ns, and by 0.09 ns on the global routes. A balanced tree clocks
every register as late as the one furthest from the pin, and the registers at the west end are 3.7 mm from it
whichever way the clock goes. Moving the entry to the middle pays only where the spine carries the clock faster
than the tree's own upper levels do, and it does not. The spine takes 1.00 ns over 1.87 mm, and the tree below the
tap 1.57 to 1.76 ns out to both ends, against 2.41 to 2.62 ns for the stock tree over the whole strip.

Earlier tries on the release 1.1 placement (stock tree 2.729 ns, 2.578 to 2.917):

* A spine of eight buffers 234 um apart, with the tree built on the tap net and on the 576 nets behind the clock
  gates (``-clk_nets``), since the builder leaves gated nets alone unless they are listed. Each gated net got a tree
  of its own that was not balanced against the rest: 3.176 ns (2.611 to 3.763), and 1,970 more cells.
* The same spine with the clock defined at the tap, so that the tree runs through the clock gates: 2.982 ns
  (2.845 to 3.113). The spine alone took 1.29 ns to the middle.
* Three buffers 624 um apart: 2.734 ns (2.605 to 2.829). With the first buffer at the pin, as kept in the script,
  2.756 ns (2.571 to 3.075), and 2.032 ns on the global routes against 2.002 ns for the stock tree. Asking the
  router to keep the spine's nets on Metal5 moved the tap from 0.99 to 0.96 ns in the estimate, and the latency on
  the global routes not at all.

Not kept: ``clock_spine_taps`` stays empty, which builds the stock tree, byte for byte as before. Not run here:
routing and sign-off with the spine.

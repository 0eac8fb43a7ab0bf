part-place-13: clock spine to taps at a quarter and three quarters
==================================================================

Run ``part-place-13`` is ``part-place-12`` with two taps (``clock_spine_taps`` of 0.25 and 0.75). The spine runs
from the pin to the middle as before and branches there, two buffers west to x = 939 um and two east to 2807 um, so
both taps are reached over the same length. Each register or clock gate moves to the nearer tap, and the tree is
built below both.

::

   clock spine: taps at x 938.9, 2807.0 um, from the clk pin at x 3745.6, 3526 sinks moved
   spine clock_tap_0_2 x 938.88 arrival 1.44
   spine clock_tap_1_2 x 2807.04 arrival 1.45
   [INFO CTS-0901]  Latency 1396.0 - 1558.0 ps, skew 162.0 ps, largest slew at a register 148.8 ps, wire 174063 um
   [INFO CTS-0901]  Latency 1140.3 - 1290.7 ps, skew 150.4 ps, largest slew at a register 158.4 ps, wire 158587 um
   timing: 9_cts func_slow setup 0.475 (0.0) hold 0.099 (0.0), func_fast setup 1.177 (0.0) hold 0.051 (0.0), ...

.. list-table::
   :header-rows: 1

   * - Figure, after the tree, same placement
     - stock tree (part-place-11)
     - spine to two taps
   * - cells / cell area over the core less the SRAMs
     - 70,966 / 61.4%
     - 71,347 / 61.7%
   * - setup slow / hold fast
     - +0.478 / +0.052 ns
     - +0.475 / +0.051 ns
   * - clock at the registers, slow, mean (min to max)
     - 2.640 (2.537 to 2.801) ns
     - 2.839 (2.609 to 3.088) ns
   * - the same on the global routes
     - 2.122 (1.916 to 2.295) ns
     - 2.351 (2.116 to 2.598) ns
   * - clock at the SRAM pins, mean (min to max)
     - 2.096 (2.044 to 2.134) ns
     - 2.320 (2.048 to 2.490) ns
   * - tree's own skew (CTS-0901)
     - 206 ps
     - 162 and 150 ps, the two trees 0.26 ns apart
   * - SRAMs ahead of their read flops, after repair
     - 0.47 to 0.60 ns
     - 0.48 to 0.60 ns

The taps are reached at the same time, but the builder balances each tap's tree on its own. The west tap's tree
(6,766 sinks) came out 0.26 ns later than the east tap's (5,848), so the spread at the registers nearly doubled.
The spine's 2.8 mm to each tap took 1.45 ns, longer than the 1.00 ns to the single tap of ``part-place-12``, and the
trees below the taps saved less than that.
On the release 1.1 placement the same taps gave 2.825 ns (2.654 to 2.979) against 2.729 ns.

Not kept. Not run here: routing and sign-off with the spine.

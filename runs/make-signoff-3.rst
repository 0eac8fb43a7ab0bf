make-signoff-3: release 1.1
===========================

Run ``make-signoff-3`` is ``make signoff THREADS=4 SIGNOFF_JOBS=8`` from a clean clone of commit ``fe995c3``, with an
empty build folder. It rebuilt both levels from synthesis to GDS on the new outline, ran the sign-off on the
partition (``signoff-part-6``) and on the top (``signoff-top-5``), both with ``--record``, then our own checks. It
took 45 minutes, beside the run of release 1.0.1. The verdict lines, as they came out::

   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clu_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   make signoff: every level and check passed or is listed

The only open item is the die area, a row of ``signoff/pending``::

   fail die_area_um2: 1.14994e+07 (at most 7e+06)

The RTL is release 1.0's with the reviewed changes of runs ``area-4`` and ``area-5`` (REV-5, review rows D2, D3 and
D6). The partition synthesizes to 57,652 cells and 12,614 registers, 1.231 mm2 of cells with scan flops, so 180 rows
keep the die at 3:2 (``flow/README.rst``). The partition's tree is built from large buffers with a 0.2 ns slew aim,
and the top's north-east corner is 380 um, which leaves the scan pins 113 um of the east edge below the SRAMs.

::

   floorplan: cells 1230981 um2 (flops as scan flops), macros 345123 um2, core 3736.32 x 680.40 um, utilization 62.00%
   floorplan: core 4157.76 x 2751.84 um, die 4167.36 x 2759.40 um (11.499 mm2, 1.510:1)
   eco: to fix func_fast hold 0.054, shift_fast hold 0.054 ns
   eco: to fix input port hold on 41 ends under 0.200 ns
   flat: func slow setup 0.236 ns (TNS 0.000), hold 0.256 ns (TNS 0.000)
   flat: func fast setup 1.414 ns (TNS 0.000), hold 0.058 ns (TNS 0.000)

Release bars and hand-off
-------------------------

``signoff run --release`` at each level on the same build, with the verdict lines as they came out::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL clu_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The top fails only on the die area. ``make handoff`` on the same build failed at first on the same fault of the
Liberty check as release 1.0.1's (the fast kit Liberty at every corner). With the fixed check and the rows below,
and nothing else changed, it wrote its 27 files and manifest (marked ``fe995c3+changes``)::

   clu_part lib: func slow, 392 port checks, worst difference +0.042 ns; PASS (shift the same)
   clu_part lib: func fast, 392 port checks, worst difference +0.014 ns; PASS
   clu_top lib: func slow, 904 port checks, worst difference +0.066 ns; OPEN, up_data[11] setup +0.057,
       up_data[32] setup +0.059, up_data[35] setup +0.064, up_data[35] hold -0.052, up_data[46] setup +0.066,
       up_data[46] hold -0.053
   clu_top lib: func fast, 904 port checks, worst difference +0.019 ns; PASS

The six open items are rows ``check-lib/clu_top/...`` of ``signoff/pending``. All four ports come from uplink flops
on the early clock branch, which starts at the ``clk`` pin. The model times its ``clk`` pin as ideal, with the
driving cell's delay at the pin's lumped load added by the check, while the sign-off drives the long ``clk`` net
itself. That is the likely cause, and we did not verify it.

The sky130 reference synthesis and the trace comparison (port requirement 1) ran on the same checkout after the
sign-off (``make ref-sky130 trace-rtl trace-rtl-verilator trace-sky130 trace-ihp trace-compare``)::

   cells 205647
   registers 55924
   sram macros 28
   compare: PASS, 12 runs in 4 builds equal build/trace/rtl

Our own checks
--------------

::

   scan-shift-part  pass    scan: 768 bits checked, 0 wrong; 8 chains of 1576 or 1577 flops
   scan-shift-top   pass    scan: 3456 bits checked, 0 wrong; 36 chains
   xprop-top        pass
   flat-timing      pass    func slow setup +0.236 ns, fast hold +0.058 ns
   check-tm2        pass
   check-tm2-part   pass

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``signoff-part-4``, ``signoff-top-3``)
     - Release 1.1 (``signoff-part-6``, ``signoff-top-5``)
   * - partition cells (sign-off's synthesis count), registers
     - 61,687, 14,470
     - 57,652, 12,614
   * - partition cell area after layout, cells with scan flops at the floorplan
     - 1.503 mm2, 1.370 mm2
     - 1.350 mm2, 1.231 mm2
   * - top's own cells, cell area after layout
     - 12,112, 0.472 mm2
     - 13,686, 0.506 mm2
   * - partition outline
     - 3923.52 x 714.42 um (2.80 mm2)
     - 3745.92 x 687.96 um (2.58 mm2)
   * - die
     - 4308.00 x 2865.24 um (12.34 mm2)
     - 4167.36 x 2759.40 um (11.50 mm2)
   * - setup slack, func slow, partition / top
     - +0.349 / +0.166 ns
     - +0.238 / +0.404 ns
   * - hold slack, fast, partition / top
     - +0.045 / +0.051 ns
     - +0.058 / +0.088 ns
   * - flat timing, func slow setup / fast hold
     - +0.140 / +0.045 ns
     - +0.236 / +0.058 ns
   * - mean clock latency at the registers, slow, partition / top
     - 2.65 / 3.54 ns
     - 2.05 / 2.98 ns
   * - power, partition / die
     - 42.6 / 207.4 mW
     - 36.6 / 183.9 mW
   * - static IR drop, partition / top
     - 0.10% / 0.20%
     - 0.10% / 0.21%
   * - uplink outputs from the ``clk`` pin, slow / fast
     - +0.757 / +1.487 ns (``make uplink-budget``)
     - +0.787 / +1.525 ns (sign-off)
   * - coverage, lines and branches, partition / top
     - 99.2%, 97.7% / 99.4%, 98.3%
     - 99.3%, 97.4% / 99.6%, 98.2%
   * - mutants caught, all and control, partition / top
     - 96.7%, 85% / 86.7%, 85%
     - 96.7%, 85% / 93.3%, 85%

The die is 6.8% smaller and still 64% over the 7 mm2 allocation. The event stores and the header search, whose
removal the review did not accept as proposed (rows D1 and D4), hold 0.60 mm2 of each partition's 1.23 mm2.

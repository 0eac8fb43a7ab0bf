make-signoff-9: release 1.5
===========================

Run ``make-signoff-9`` is ``make signoff THREADS=4 SIGNOFF_JOBS=10`` from a clean clone of commit ``47e1141`` beside
the project's checkout, with an empty build folder. It synthesized both levels, laid them out from the floorplan to
GDS, wrote the partition's views, ran the sign-off of ``clu_part`` and ``clu_top`` with ``--record``, then our own
checks. It took 1,922 s. The verdict lines, as they came out::

   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clu_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   make signoff: every level and check passed or is listed

The only open item is the die area, the row ``clu_top:goals:die_area_um2`` of ``signoff/pending``::

   fail die_area_um2: 8.7206e+06 (at most 7e+06)

Our own checks passed, 7 of 7 (``scan-shift-part``, ``scan-shift-top``, ``xprop-top``, ``flat-timing``,
``check-tm2``, ``check-tm2-part``, ``scan-enable-check``).

The two faults
--------------

**The core reset's assertion on the APB side.** The ``pclk`` half of ``u_apb`` read ``!core_rst_n_pclk`` as data in
the flops of ``req``, ``busy``, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``. That net is the second stage of a
reset synchronizer that ``rst_n`` clears at once, so when ``rst_n`` fell just before a ``pclk`` edge each of those 35
flops could take the reset branch or the other one by its own path delay, and an access could end with ``apb_pready``
from one branch and ``apb_pslverr`` or data from the other. No other register of the design takes a reset's
assertion as data in another clock: the partitions have ``clk`` alone, and ``apb_presetn`` reaches only ``pclk``
flops. The first repair (commit ``dacbb05``) put one more flop, ``core_in_reset``, between the net and the 35 flops.
A first ``make signoff`` of it (commit ``9b7113a``) was stopped when the partition's sign-off failed the locked bench
in ``core_reset``::

   BENCH FAIL cycle 504: APB access in flight at the core reset did not end
   BENCH FAIL cycle 910: APB access to 000 gets no pready

The bench wants an access in flight to end within about two ``pclk`` cycles of the reset, and the flop made the end
one edge later. The repair that stands (commit ``bdce715``) keeps that timing: a single flop, ``refuse``, takes the
reset's state as it falls, together with whether an access is waiting or starting, and drives ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` through output gates, so the whole answer follows one flop. ``core_in_reset`` holds
off new requests, and the other flops see the reset one edge later through either flop. The twelve runs of the locked
bench passed on it before the run.

The stall and reset bench checks in every case that ``u_apb.core_in_reset`` changes only at a rising ``apb_pclk``
edge, and two new cases reset the core 0.2 to 9.7 ns before each edge of an access and read ``ID`` from the first to
the eighth edge after the release. On release 1.4's APB block (``make bench-core-in-reset-bad``) the check fails::

   apb_reset_edges  FAIL  BENCH FAIL cycle 226: u_apb.core_in_reset changes to 1 24.800 ns after a rising apb_pclk edge
   apb_release_sweep FAIL BENCH FAIL cycle 203: u_apb.core_in_reset changes to 1 2.725 ns after a rising apb_pclk edge

On ``bdce715`` all 68 cases pass. Reads first sampled at the first 2 edges after ``rst_n`` rises end with
``apb_pslverr``, as on release 1.4, and later ones are answered.

**up_ready from the clk pin.** The locked limits now time ``up_ready`` from the ``clk`` pin in function mode, as
``up_valid`` and ``up_data``. Release 1.4's layout, timed with them and this release's function-mode constraints
(``signoff run --only slack,sdc``, its own ``--out``), misses hold on that one path::

   fail hold/func/slow_1p08V_125C: -2.2649 ns (at least 0), up_ready to u_out_fifo.ready$_DFF_PP0_/D
   fail hold/func/typ_1p20V_25C: -1.4584 ns (at least 0), up_ready to u_out_fifo.ready$_DFF_PP0_/D
   fail hold/func/fast_1p32V_m40C: -0.99968 ns (at least 0), up_ready to u_out_fifo.ready$_DFF_PP0_/D

The flop stays on the main tree, and the constraints now count ``up_ready`` from the pin, so the layout's hold
repair builds a line of seven delay cells and a buffer between the pin and the flop (4.33 ns at the slow corner).
The Liberty check's new port table (``make check-lib-table-bad``) fails on release 1.4's unchanged top model with
``up_ready hold -2.269 against the port table`` and passes on this release's models, worst slack +0.239 ns (slow) and
+0.283 ns (fast).

.. list-table:: ``up_ready`` to ``u_out_fifo.ready``, from the ``clk`` pin, at the sign-off
   :header-rows: 1

   * - Corner
     - Release 1.4 (new limits)
     - Release 1.5
   * - slow, setup and hold
     - +3.737, -2.265 ns
     - +0.232, +0.695 ns
   * - typical
     - +3.108, -1.458 ns
     - +0.916, +0.409 ns
   * - fast
     - +2.761, -1.000 ns
     - +1.286, +0.288 ns

The delay cells slow down more from the fast corner to the slow one than the tree's buffers, so the fast corner's
hold (with the ECO stage's 0.2 ns margin at input ports) sets the line's length and the slow corner's setup keeps the
rest. The path is the top's worst setup path in this release.

A DRC miss on the way
---------------------

The top's synthesized area grew by 548 um2 (434,015 to 434,563 um2 with flops as scan flops), and the outline that
follows from it by one site, to a die of 3638.88 x 2396.52 um. A second run, ``make-signoff-9a``
(commit ``7dd8520``), then failed the top's DRC::

   fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (3627.32, 2011.18) in clu_top

With the core one site wider, the row just above the output FIFO's lower SRAM kept a segment of 13 sites between the
SRAM's back edge and the core's edge, and its fillers' NWell came 0.8 um from the SRAM's. The floorplan already kept
rows clear of the SRAMs' pin edges and in the channel between them; commit ``47e1141`` applies the same 2.88 um to
rows east of an SRAM's back edge, and drops them where less than 5 um would be left. The DRC of the top then passed
on the working build (1,705 s) and in this run. ``make-signoff-9a`` passed every other check.

The layout
----------

The partition's DEF and netlist are those of release 1.4 byte for byte (a rebuild of commit ``198af2b`` in
``/var/cache``); its GDS differs only in the stream's time stamp. From the logs::

   floorplan: partition 3154.08 x 597.24 um, top cells 434563 um2 (flops as scan flops), SRAMs 291510 um2
   floorplan: core 3629.28 x 2388.96 um, die 3638.88 x 2396.52 um (8.721 mm2, 1.518:1)
   macros: 376 rows east of an SRAM start 2.88 um clear of its back edge
   eco: to fix func_fast hold 0.044, shift_fast hold 0.044, input port hold on 42 ends under 0.200 ns   (top)
   eco: 44 cells added (42 delay cells for missed hold), 0 resized, 0 moved, 88 nets to route again (0 still wired)
   timing: final func_slow setup 0.232 (0.0) hold 0.238 (0.0), func_fast setup 1.286 (0.0) hold 0.060 (0.0) ...  (top)

Global routing of the top left 187 tracks of overflow, and detailed routing cleared it. Flat timing across both levels
(``make flat-timing``): setup +0.201 ns and hold +0.057 ns, both in the partition.

.. list-table:: Release 1.4 (``make-signoff-8``) and release 1.5, from the sign-off's figures
   :header-rows: 1

   * - Figure
     - ``clu_part``
     - ``clu_top``
   * - setup slack (slow)
     - +0.201, +0.201 ns
     - +0.490, +0.232 ns (``up_ready``)
   * - hold slack (fast)
     - +0.057, +0.057 ns
     - +0.061, +0.060 ns
   * - synthesized cells
     - 39,100, 39,100
     - 13,609, 13,669
   * - cell area
     - 878,961, 878,961 um2
     - 510,826, 509,211 um2
   * - die
     - 3154.08 x 597.24 um both
     - 3638.40 x 2396.52 um (8.7195 mm2), 3638.88 x 2396.52 um (8.7206 mm2)
   * - power on the workload (typical)
     - 16.61, 16.61 mW
     - 97.23, 97.20 mW

Function
--------

The locked bench passes every run on the RTL and on both netlists at both levels. The twelve runs took 35.8 s at the
top and 36.6 s at the partition, summed from the simulator's wall times in this run, against 45 to 47 s in
``make-signoff-8``; the machine's load differed and the RTL did not change enough to explain it. Mutants: the
partition 29 of 30 and 17 of 20, the top 27 of 30 and 17 of 20, with the same survivors as release 1.4 (partition 21,
91, 95 and 101, top 19, 25, 32, 96, 98 and 109), whose answers stand (*Enns-CLU testbench*, section Survivors).
Coverage: lines 99.7% and branches 98.7% at the partition, 99.3% and 98.7% at the top.

Release runs, hand-off and reference
------------------------------------

``make handoff`` ran first in the same clone, with the clone's ``runs/signoff.csv`` set back for it, and wrote its 27
files in 23 s with a manifest of commit ``47e1141`` and no changes (a first call beside the recorded figures named
the commit ``47e1141+changes``). Every model lies within 0.015 ns of the sign-off at every port, and the top's
function models meet the integration page's pin-timed rows::

   clu_top lib: func slow, 904 port checks, worst difference -0.015 ns ... port table, 132 pin-timed checks, worst slack +0.239 ns (up_ready setup) lib: PASS
   clu_top lib: func fast, 904 port checks, worst difference -0.007 ns ... port table, 132 pin-timed checks, worst slack +0.283 ns (up_ready hold) lib: PASS

``signoff run --release`` at both levels, each with its own ``--out`` on 4 threads, then ran with the figures that
``--record`` wrote::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL clu_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The top fails on the die area alone. Both ``record`` checks passed (22 and 23 figures), and the mutants checks gave the
figures above with the locked bench alone.

Beside them, ``make ref-sky130 trace-fold trace-rtl trace-rtl-verilator trace-sky130 trace-ihp trace-compare`` ran in
823 s::

   cells 141450
   registers 37422
   sram macros 28
   clock gates 1855
   compare: PASS, 12 runs in 5 builds equal build/trace/fold

The reference gained 964 cells and 2 registers over release 1.4's. ``make check-kit-names`` found no kit name in the
25 files of ``rtl/`` outside the wrapper folders. The kit's extra DRC rules ran on both GDS with
``signoff/clu_part_extra.toml`` and ``signoff/clu_top_extra.toml``, each with its own ``--out``, and found nothing at
either level (``Number of DRC errors for maximum rule set: 0``, 862 rules, 5,202 s at the partition pinned to one
core, 1,517 s at the top)::

   PASS  drc          3 of 3 items passed, 5202 s      (clu_part-extra)
   PASS  drc          3 of 3 items passed, 1517 s      (clu_top-extra)

The density rules were not run, because they belong to the chip's fill.

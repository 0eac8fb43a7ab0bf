area-1: the event store in a two-port SRAM
==========================================

Each link's fragment writer kept its event store (64 entries of length and trailer flags) in 768 flops with a clock
gate an entry and two 64-to-1 read multiplexers. The change moves the array into the kit's
``RM_IHPSG13_2P_64x22_c2`` (526.03 x 74.87 um) behind a new wrapper, ``clu_sram_2p_64x12``, which uses the low 12
bits of the macro on IHP and is a flop array with the same read timing on sky130. The written bits stay in flops.

Port A writes a close's entry in the close's own cycle, so the entry is in the macro from the edge at which
``close_seq`` passes it, and the trailer fetch on port B, which reads only events before ``close_seq``, never meets
that write. The fetch counts reads in flight against a three-entry queue and gets a place back in the cycle of a
trailer write, so owed trailers still leave one a cycle, 3 cycles after their close at the earliest. Port A also
reads lengths for the reader in cycles without a record, up to three in flight into a three-entry length queue, each
from the cycle after the event's trailer write. The first run stopped on the writer's own assertion (``trailer queue
overflow`` in ``link_errors``): a close arriving while trailers were owed but not yet fetched popped the empty queue.
An owed trailer now waits for its entry whatever the head holds.

::

   synthesis: cells 50774, registers 10396, area 1465755.5 (6 RM_IHPSG13_2P_64x22_c2, 236303.2)
   floorplan: cells 1035658 um2 (flops as scan flops), macros 581427 um2, core 3791.52 x 687.96 um, utilization 61.99%
   macros: link 0 g_link\[0\].u_link.u_frag_writer.u_store.u_macro at 4.8 616.14 R0
   fences: 20 read flops at g_link\[0\].u_link.u_frag_writer.u_store.u_macro
   timing: WNS 0.315 ns, TNS 0.0 ns, hold -0.410 ns

The stores stand in a row along the north edge in R0, pins facing south into the logic, packed 9.6 um apart from the
west end, and their read flops are fenced in a 20 um band below them. With ideal clocks the worst path is a store's
read flop (+0.315 ns), the store inputs have 1.62 ns of setup slack, enough for the SRAMs' 0.45 ns early clock, and
miss hold by up to 0.31 ns, as the buffers' inputs do before that clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - area-1
   * - cells
     - 61,693
     - 50,774
   * - registers
     - 14,470
     - 10,396
   * - cell area with scan flops
     - 1,370,128 um2
     - 1,035,658 um2
   * - SRAMs
     - 345,123 um2 (6)
     - 581,427 um2 (12)
   * - cells and SRAMs
     - 1,715,251 um2
     - 1,617,085 um2 (-5.7%)
   * - partition at 62% (rows)
     - 3923.52 x 714.42 um, 2.803 mm2 (187)
     - 3801.12 x 695.52 um, 2.644 mm2 (182)
   * - die, four partitions and the 365.28 um column
     - 4308.00 x 2865.24 um, 12.34 mm2
     - 4185.60 x 2789.64 um, 11.68 mm2

The cells shrink by 0.33 mm2 a partition, but the six macros take back 0.24 mm2, because the store fills 12 of the
macro's 22 bits and the macro is hardly denser than the flops it replaces.

All twelve testbench runs pass, with the sustained workload at 1.9794 uplink clusters a cycle as before. With the
synthesized partition in place of ``u_part0``, the sign-off's gate-level run passes all twelve from three random
starts and from all ones. The final netlist could not be run, since the partition was not routed::

   gatesim      12 of 13 items passed, 150 s
           error final/build: files.def: there is no file build/clu_part/clu_part.def

The change touches nothing that area-3 changes, so we also ran the two together: 49,151 cells, 9,824 registers,
988,971 um2 of cells with scan flops and 581,427 um2 of SRAMs. The partition is then 3732.48 x 687.96 um (2.568
mm2, 180 rows) and places with WNS +0.361 ns and hold -0.421 ns, the die 4116.96 x 2759.40 um (11.36 mm2, about
11.44 mm2 with the top's new unit), and the twelve runs pass.

The floorplan check, given the new macro's LEF by hand, passes every rule but one, since it knows only SRAMs that
face north::

   PASS utilization: 61.99% of 2608414 um2 (cells 1035658 with flops as scan flops, SRAMs 581427), target 62 +/- 1.0
   FAIL SRAM orientation: g_link\[0\].u_link.u_frag_writer.u_store.u_macro in N, pins south; ...
   PASS SRAM keep-out: no cell within 2.0 um of 12 SRAMs
   PASS scan chains: flops by chain 0: 1299, 1: 1300, 2: 1299, 3: 1300, 4: 1299, 5: 1300, 6: 1299, 7: 1300

Not done or not checked: the floorplan check's LEF list and a rule for the north row; the model lists of the trace
and check makefiles; clock tree, routing, IR drop and DRC of the new macro row; a run with minimal packets after an
uplink stall, which would show the length rate; the specification's memory table (28 SRAMs, now 52) and floorplan;
equivalence, coverage, mutants and the sky130 trace comparison.

Decision. Not adopted. The die would still be 11.68 mm2, 1.7 times the allocation, for 24 more SRAMs than the 28 of
the plan's memory set, and the length path now gives one length a cycle only with three reads in flight, which no
run of minimal packets after an uplink stall has shown yet (review case C1-4).

The change is kept, not applied, as ``runs/area/area-1.patch`` against commit ``3b88f37`` (``patch -p1`` in a copy of
the project). The trial also added ``RM_IHPSG13_2P_64x22_c2`` to the synthesis script's macro list, which the patch
leaves out.

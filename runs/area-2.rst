area-2: latches for the 64-entry stores
=======================================

The partition's largest stores are the fragment writer's event store (64 x 12 bits a link, 4,608 bits) and the
trigger table (64 x 23 bits, 1,472 bits). In the baseline each bit is a ``sg13g2_dfrbpq_1`` that the layout turns
into a ``sg13g2_sdfrbpq_1`` of 63.5 um2. Both stores are written at most one entry a cycle through a clock gate an
entry, so a latch does the same job for 30.8 um2 (``sg13g2_dlhq_1``, which has no reset pin).

The fix keeps the units, the ports and the cycle of every read and write. The data of a write are registered once
more (``record_entry`` in the writer, ``record_*`` in the table) at the edge that ends the write cycle, and the
entry's clock gate, enabled in that cycle, opens the entry's latches for the high phase that follows. An entry
therefore shows the new value in the same cycle as the flop did, and the extra register holds the data until the
latch closes at the falling edge, whatever the next write brings. The latches sit behind a kit wrapper,
``clu_latch`` (``sg13g2_dlhq_1``, and ``sky130_fd_sc_hd__dlxtp_1`` for the reference). The entries lose their reset,
which no reader needs: the writer reads an entry only while its written bit is set, and the links and the expiry
pointer use table entries only inside the pending window. The IHP latch with reset (``sg13g2_dlhrq_1``, 27.2 um2)
was tried first, but the simulator leaves its model's output at 0, and every event header came out with L0ID 0.

Scan stays full for every flop: the layout swapped 8,485 flops and stitched them into 8 chains. The latches are not
on a chain, like the SRAMs. During shift the clock gates pass the clock (``test_enable`` is ``scan_en``), so every
latch follows its write register, which is on a chain, and a pattern can load the stores through that register.

::

   synthesis: cells 62645, registers 14565 (8485 flops, 6080 sg13g2_dlhq_1), area 1406652.1
   floorplan: cells 1185208 um2 (flops as scan flops), macros 345123 um2, core 3668.64 x 672.84 um, utilization 62.00%
   timing: WNS -0.000 ns, TNS 0.0 ns, hold -0.299 ns
   scan: 8 chains of 1060, 1061, 1060, 1061, 1061, 1060, 1061, 1061 flops
   PASS floorplan check of part: 0 failed

The WNS of 0 is the timer's figure for a latch input that borrows: the writes borrow at most 0.76 ns of the 3 ns
that the high phase allows. The worst path into a flop is a fragment buffer's read flop at +0.253 ns (baseline
+0.344 ns at the writer's trailer pointer).

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - area-2
   * - cells
     - 61,693
     - 62,645
   * - registers (flops + latches)
     - 14,470
     - 14,565 (8,485 + 6,080)
   * - cell area with scan flops
     - 1,370,128 um2
     - 1,185,208 um2 (-13.5%)
   * - partition at 62% (rows)
     - 3923.52 x 714.42 um, 2.803 mm2 (187)
     - 3678.24 x 680.40 um, 2.503 mm2 (178)
   * - die, four partitions and the 365.28 um column
     - 4308.00 x 2865.24 um, 12.34 mm2
     - 4062.72 x 2729.16 um, 11.09 mm2

The 178 rows follow from the height rule of the layout README with the new partition area and the top's 1.071 mm2.
With the shorter stack the column of that rule grows to about 384 um, which adds about 0.05 mm2 to the die. The die
stays 1.6 times the 7 mm2 allocation.

All twelve testbench runs pass on this RTL. With the synthesized partition in place of ``u_part0``, the sign-off's
gate-level run passes all twelve from three random starts and from all ones, so the entries without reset do no
harm. The same check on the final netlist could not run, since the partition was not routed::

   gatesim      12 of 13 items passed, 293 s
           error final/build: files.def: there is no file build/clu_part/clu_part.def

Not checked: clock tree, routing and sign-off timing of the latch paths; the sign-off structure check, which rejects
latches that the configuration does not list; equivalence and the RTL check of the netlist; coverage, mutants and
the sky130 trace comparison.

Decision. Not adopted. The 6,080 latches are on no scan chain and can be loaded only through their write registers,
so full scan does not stay, which an adopted change must keep. The latch paths were also not timed after a clock tree.

The change is kept, not applied, as ``runs/area/area-2.patch`` against commit ``3b88f37`` (``patch -p1`` in a copy of
the project).

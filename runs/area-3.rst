area-3: the expiry pointer once, at the top
==========================================

Every partition held 64 time stamps, a unit counter, a TIMEOUT copy and the expiry pointer, and all four computed the
same pointer from the same broadcast. The change moves them into one top unit, ``clu_expiry``, beside the trigger
input and on its reset, which leaves reset at the same edge as the partitions. The unit takes each trigger from the
init, 2 cycles before a partition writes it, and its 16-cycle counter starts at 2, so it runs exactly 2 cycles ahead
of a partition. Its pointer reaches the links through an output flop and a new partition input, ``trig_expired``,
with its port flop in the trigger table, in the same cycle as the table's own pointer did. The partition keeps L0ID,
BCID, tag and the trigger count. A new TIMEOUT applies one cycle after the APB register takes it, so the
partitions' copy at local address 0x78 has no reader. The TIMEOUT write no longer goes out on the ``cfg_`` buses and
the address is now unused in the partition.

The first version took the init through a register, one cycle too late, and the uplink of ``dr07`` differed in the
time of its last trailer (cycle 4421 instead of 4409). With the init taken directly, and the TIMEOUT broadcast still
in place, the simulator's uplink traces of all twelve runs equal the baseline's word for word. Dropping the broadcast
then shortens every TIMEOUT write, so the three runs that write it (``dr07``, ``link_errors``, ``registers``) send
the same uplink words in the same order, up to 24 cycles earlier, and the other nine stay equal cycle for cycle.

::

   synthesis: cells 60206, registers 13898, area 1466137.5
   floorplan: cells 1323271 um2 (flops as scan flops), macros 345123 um2, core 3848.16 x 699.30 um, utilization 62.00%
   timing: WNS 0.363 ns, TNS 0.0 ns, hold -0.379 ns
   scan: 8 chains of 1737, 1737, 1737, 1738, 1737, 1737, 1737, 1738 flops
   PASS floorplan check of part: 0 failed
   clu_expiry alone: cells 1921, registers 576, area 42714.9 (51,076 um2 with scan flops)

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - area-3
   * - cells
     - 61,693
     - 60,206
   * - registers
     - 14,470
     - 13,898
   * - cell area with scan flops
     - 1,370,128 um2
     - 1,323,271 um2 (-3.4%)
   * - partition at 62% (rows)
     - 3923.52 x 714.42 um, 2.803 mm2 (187)
     - 3857.76 x 706.86 um, 2.727 mm2 (185)
   * - die, four partitions and the 365.28 um column
     - 4308.00 x 2865.24 um, 12.34 mm2
     - 4242.24 x 2835.00 um, 12.03 mm2

The top gains the unit's 51,076 um2, about 80,000 um2 at 64%, which widens the column by about 28 um and brings the die
to about 12.11 mm2. Four partitions save 187,000 um2 of cells for the top's 51,000.

All twelve testbench runs pass on the final RTL. With the synthesized partition in place of ``u_part0``, the
sign-off's gate-level run passes all twelve from three random starts and from all ones. The same check on the final
netlist could not run, since the partition was not routed::

   gatesim      12 of 13 items passed, 176 s
           error final/build: files.def: there is no file build/clu_part/clu_part.def

Not checked: the top's synthesis and layout with the new unit and the 32 new nets along the partitions' east edges,
clock tree and routing of the partition, equivalence, coverage, mutants and the sky130 trace comparison. The
interface and specification still describe 0x78 and the TIMEOUT broadcast.

Decision. Not adopted. It meets the conditions for adoption, but it gives 0.23 mm2 of die (12.11 mm2, still 1.7
times the allocation), and as a post-freeze change it moves a partition port, the register map and the column, so
both levels' closure (sign-off, coverage, mutants and the sky130 trace comparison) would start again for under 2% of
the die. With area-1 it would reach about 11.44 mm2.

The change is kept, not applied, as ``runs/area/area-3.patch`` against commit ``3b88f37`` (``patch -p1`` in a copy of
the project). It holds the 185-row setting of the placement trial.

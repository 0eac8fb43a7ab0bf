area-5: the expiry unit at the top and a status word without tags
=================================================================

This repeats ``area-3`` on the present RTL, with the design review's fixes, and adds the status word without tags.
One unit at the top, ``clu_expiry``, beside the trigger input and on its reset, keeps ``TIMEOUT``, the time stamps and
the unit counter, and computes the expiry pointer once. The pointer reaches the links through three flops from the
init, as many as the trigger count passes, so both change in the same cycle (review case D2-2). The APB block writes
and reads ``TIMEOUT`` there (D2-3). Status SRAM 0 keeps L0ID and BCID in its upper bytes, written only by the init,
and each partition owns one byte of SRAM 0 or SRAM 1 with its six error flags and one done bit (D2-1), so no done
update needs a tag, and ``trig_tag``, ``done_tag`` and the partitions' 64 tags go.

The first version took the pointer's subtraction and sequence compare in one cycle and missed by 1.23 ns at
synthesis. The unit now counts the distance from the pointer to the count and reads the two entries' ages one cycle
ahead. All twelve bench runs pass. Nine send the same uplink trace as the release RTL cycle for cycle, and the three
that write ``TIMEOUT`` (``dr07``, ``link_errors``, ``registers``) send the same words in the same order up to 24
cycles earlier, because the write no longer goes out to the partitions.

.. list-table::
   :header-rows: 1

   * - Figure (synthesis)
     - Release 1.0 RTL
     - area-5
   * - partition cells
     - 61,693
     - 59,500
   * - partition registers
     - 14,470
     - 13,634
   * - partition area
     - 1,504,672 um2
     - 1,449,513 um2 (-3.7%)
   * - top's own cells and registers
     - 12,120 and 5,065
     - 13,738 and 5,483
   * - top's own area (without the partitions)
     - 611,647 um2
     - 645,467 um2

Four partitions save about 220,600 um2 and the top adds about 33,800 um2. The top's synthesis was run against a
stand-in of the partition's slow view with the new ports, since the new partition had no layout yet. Adopted for
release 1.1, together with ``area-4``. Not run on this change alone: layout, the sign-off, equivalence, scan and the
Murphi models.

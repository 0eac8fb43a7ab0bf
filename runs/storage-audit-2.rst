storage-audit-2: the register budget of release 1.2
===================================================

``scripts/storage_audit.py`` was run again, as in run ``storage-audit``, on the synthesized netlists of release 1.2's
RTL (the length word with the head cursor, the shared header search and the close FIFO at ``SORT_WINDOW`` + 2)::

   taskset -c 13,14 python3 scripts/storage_audit.py build/clu_part/synth/clu_part.v --liberty $LIB_SLOW
   taskset -c 13,14 python3 scripts/storage_audit.py build/clu_top/synth/clu_top.v --min-registers 40 --liberty $LIB_SLOW

where ``$LIB_SLOW`` is the kit's slow standard-cell Liberty. The netlists are those of commit ``4c6940a``, whose RTL
equals release 1.2's. A partition now holds 7,952 registers and 796,421 um2 of cells with every flop as its scan flop,
against 14,470 and 1,369,729 um2 at release 1.0 and a share of 620,000 um2 in a 7 mm2 die. The top holds 433,467
um2, as before.

.. list-table:: Partition units (script's summary, six links together where the unit is ``g_link[*]``)
   :header-rows: 1

   * - Unit
     - Registers
     - um2 with scan flops
     - Registers, um2 a link
   * - sorters (window and close FIFO)
     - 1,122
     - 121,426
     - 187, 20,238
   * - fragment writers with their head cursors
     - 1,152
     - 112,330
     - 192, 18,722
   * - register block (chip-order tables and error counters)
     - 978
     - 102,733
     -
   * - fragment reader
     - 1,156
     - 98,059
     -
   * - ID checks
     - 888
     - 79,644
     - 148, 13,274
   * - trigger table
     - 740
     - 75,074
     -
   * - done reports (error flags by sequence number)
     - 546
     - 69,633
     -
   * - two header search ports
     - 378
     - 47,475
     -
   * - merges, receivers, expanders
     - 858
     - 77,630
     -

The storage the function needs, as the first audit worked it out, is now mostly what is left: the chip-order tables
and counters (864 registers), the trigger table's IDs (704), the done flags (384), the sort windows and close FIFOs
(972), and the stages that cross the strip. The largest groups are the done flags (56,284 um2), the close FIFOs
(55,970), the sort windows (54,122), the trigger table's L0IDs (48,417), the chip-order tables (46,813) and the error
counters (43,700). The 0.796 mm2 is 1.28 times the share, so the die stays over 7 mm2 at the frozen utilizations
(8.67 mm2, run ``make-signoff-4``) until the function itself gives up storage, for example fewer pending events, a
smaller sort window than 4, or the chip-order tables and counters in an SRAM. None of those is within the present
specification.

Not done: the routed database was not read, and the gates are given to groups by the script's rule, as in the first
audit.

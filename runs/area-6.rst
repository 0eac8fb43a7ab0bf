area-6: the partition without the event store, on its new outline
=================================================================

This run takes the two changes of release 1.2 that passed their models, review and bench to layout: the close FIFO
at ``SORT_WINDOW`` + 2 (run ``close-fifo-1``) and the length words with the head cursor in place of the writer's
event store (runs ``length-path-design`` and ``length-path-1``). Each was first judged on the release 1.1 outline
and then on the outline that its area gives. The link regions of ``part-place-11`` were on in every layout here.

The outline follows from the partition's cells with scan flops at 62% and the top's own area at 64%, with the die at
3:2 (``flow/README.rst``). The top is unchanged, so :math:`A_t` stays at about 1.13 mm2. With the event store gone
:math:`h` comes to 0.613 mm, which is 160 rows. A trial layout of the first RTL of the change (commit ``04bf742``) on
160 rows routed clean and met timing after the ECO stage (+0.167 ns setup, +0.060 ns hold in the flow's own
timing), so the outline was adopted. The layout below is of the merged RTL of commit ``1cdb7a5``.

.. list-table:: Partition, synthesis and layout (flow's own timing, slow setup and fast hold)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - close FIFO at the window + 2
     - and no event store
   * - cells at synthesis
     - 57,652
     - 56,821
     - 46,532
   * - registers
     - 12,614
     - 12,434
     - 8,186
   * - synthesis area
     - 1,392,527 um2
     - 1,378,840 um2
     - 1,104,871 um2
   * - cells with scan flops
     - 1.231 mm2
     - 1,214,674 um2
     - 878,904 um2
   * - rows, partition outline
     - 180, 3745.92 x 687.96 um
     - 180, 3707.52 x 687.96 um
     - 160, 3274.08 x 612.36 um
   * - placed setup, slow, ideal clock
     - +0.337 ns
     - +0.379 ns
     - +0.384 ns
   * - global-route overflow
     - 43 tracks
     - 144 tracks
     - 76 tracks
   * - after the ECO stage, setup / hold
     - +0.238 / +0.058 ns (sign-off)
     - +0.102 / +0.057 ns
     - +0.114 / +0.057 ns
   * - die
     - 4167.36 x 2759.40 um, 11.50 mm2
     - 4129.0 x 2759.4 um, 11.39 mm2
     - 3746.40 x 2457.00 um, 9.21 mm2

The shorter die no longer holds the top's four SRAMs in one stack along the east edge (380 um corner, two
702.83 um and two 416.64 um SRAMs need 2,630 um of a 2,449 um core). The top floorplan now puts the second status
SRAM west of the first, with a 40 um channel for the first one's pins and read flops, and the scan pins keep 234 um
of the east edge. The top routed clean and met timing after its ECO stage (+0.309 ns setup, +0.076 ns hold).

The mean clock latency at the partition's registers, read on the ECO stage's database by ``make units-part``, is
2.229 ns (2.106 to 2.346) against 2.05 ns at release 1.1's sign-off. The two figures are not taken the same way. With the link regions as a start for placement, link 0
lies 85% over its own buffer, links 1 and 2 61% and 41%, and links 3 to 5 between 28% and 36%, since they drift west
towards the reader and the trigger table.

A sign-off run of this 160-row partition failed three checks. ``rtl`` stopped because the shared header search was
merged into the working tree while the run read it, which says nothing of the layout. The other two were real:

::

   FAIL  placement    check_placement: region placement (2): g_link[0].u_link.u_buffer.rd_data[0]$_DFF_P_, ...
   FAIL  electrical   slew/func/slow_1p08V_125C: 26 pins over; worst g_link[0].u_link.u_expander.entry1[3]$_DFF_PP0_/SCE
                      3.462 ns (at most 2.507)

On the shorter strip the middle of link 0's share put its buffer at x = 12.5 um, inside the 40 um fence of the west
port flops, so two of its read flops stood in both regions. The buffers' shares now start east of that fence. The
slew was on the scan enable of link 0's expander and did not recur in the next layout. Its cause was not found.

The shared header search (run ``header-search-1``) then took the partition to 0.797 mm2 of cells with scan flops and
155 rows. Its first placement stopped because the link regions left the shared units only the east end of the strip
(132% of the rows there), so the search ports now start over their middle link and the shared units keep the width
their cells need at 70%. That layout (commit ``4c6940a``) routed clean with +0.328 ns setup and +0.054 ns hold after
the ECO stage, and a whole sign-off run of both levels on it passed every check but the recorded figures (and the
top's ``levels``, which follows the partition's verdict), the die area and, without the extra bench, the top's
mutants. Release 1.2 repeats it (run ``make-signoff-4``).

Not run here: equivalence, scan and the Murphi models on the 160-row layout.

``SORT_WINDOW`` stays 4, the smallest value, because at 46,532 cells the partition is still over the 29,000 of
the plan, and a larger window only adds cells.

close-fifo-1: the sorter's close FIFO at SORT_WINDOW + 2
========================================================

The sorter's close FIFO had 8 entries, 720 registers a partition, more than the window of 4 that it serves
(``storage-audit``). The review of the proposed depth of ``SORT_WINDOW`` + 1 (design review rows D5-1 and D5-2)
found that a full window followed by timeouts one a cycle keeps ``SORT_WINDOW`` + 2 closes waiting, and that a fixed
depth of 8 falls short of the bound at larger windows. It asked for a model of the sorter and merge and a test of that
case before the change. This run adds both, adopts ``SORT_WINDOW`` + 2 (commit ``9df5958``), and derives the
depth in the specification (Link path).

Model
-----

``model/sorter_merge.m`` follows one link's sorter and merge register by register, one rule per clock, with inputs at
the rates that the ID check can send (Protocol models, section Sorter and merge model). Every run below used Rumur
with ``--threads 1`` and ``cc -O2 -mcx16`` on one core, and each took under 15 s. ``make model`` runs the committed
setting (window 4, FIFO at + 2). The other rows are the same file with its constants changed.

.. list-table::
   :header-rows: 1

   * - Window
     - Close FIFO
     - States
     - Result
   * - 2 to 8
     - window + 2 (8 at window 6)
     - 166, 332, 650, 1,257, 2,416, 4,627, 8,843
     - no error
   * - 2, 3, 4, 5, 8
     - window + 1
     - 140, 286, 563, 1,095, 7,733 explored
     - close FIFO overflow
   * - 7
     - 8
     - 4,044 explored
     - close FIFO overflow, so a fixed 8 entries hold windows up to 6 (D5-2)
   * - 4, with a cluster allowed right after a close
     - window + 2, window + 9
     - 2,108 and 11,880 explored
     - close FIFO overflow, and a dropped cluster at 13 entries

At window + 2 the FIFO does fill: the cover "close FIFO full" is hit at every window. The last row shows that the
bound rests on the ID check's rule that a cluster never follows a close in the next cycle. With single-cluster
fragments at two items every 2 cycles the merge needs 3 cycles a fragment, and no depth is enough.

The counterexample at + 1 (window 4, five entries) takes 15 cycles. Clusters arrive in cycles 1, 3, 5 and 7 and fill
the window. The fragment's close arrives in cycle 8 with 4 entries left, and a close arrives in every cycle after
it. The four entries leave the sorter in cycles 9 to 12 and the window's close in 13. In cycle 14 the merge takes
that close and flushes its held cluster, so in cycle 15 it sends the close and holds the sorter's output register,
which has the first timeout in it. Five closes wait in the FIFO and the close of cycle 15 finds no entry, so the
design would join it into the newest.

Each assertion was seen to fail once on a copy of the model with a fault put in by hand. Closed entries no longer
ranked first broke the window order, a merge that dropped its held cluster and an insert that did not shift broke
"no item lost or repeated", a sorter that never popped for a waiting close broke the drain check, and an open count
that also counted early pops, or a merge that sent a close ahead of its held cluster, ran out of range.

Test
----

The replay case ``close_fifo`` in ``tests/mutants`` (Enns-CLU testbench, section Coverage and mutants) sets
``TIMEOUT`` to its minimum and sends 24 triggers back to back. Link l sends empty packets for the first l mod 16
events, then ``SORT_WINDOW`` + (l mod 3) clusters of the next event, and stops inside that packet until every event
has timed out. Three clean events follow. A copy of the sorter in the build folder printed the FIFO's fill, at today's
8 entries:

::

   PROBE clu_tb.dut.u_part0.g_link[2].u_link.u_sorter fill 6 at 3853000
   PROBE clu_tb.dut.u_part3.g_link[0].u_link.u_sorter fill 6 at 3853000

Twenty links reached 6 closes in the FIFO, ``SORT_WINDOW`` + 2, and none more. Links 0, 1, 16 and 17 reached 1 or 2,
because their stalled events (0 and 1) fell in an earlier timeout unit than the rest, so the pointer paused after
them. The case passes on the RTL before the change.

A copy at + 1 with the same print joined 20 closes, and the case still passed. The joined
closes are timeouts of events without clusters, which already carry an error flag, and the trailer's flag bits stay
in the fragment buffer, so the uplink is the same. The sorter therefore reports a joined close as an error in
simulation (commit ``801250b``), off in synthesis. With that check, a build at + 1 fails ``close_fifo``::

   [3847000] %Error: clu_sorter.sv:228: Assertion failed in clu_tb.dut.u_part0.g_link[2].u_link.u_sorter: close joined in the full close FIFO

and the twelve bench runs and the other three replay cases pass there. At + 2 no run reports a join.

Bench
-----

``make bench`` and ``make bench-mutants bench-mutants-check`` on the tree of commit ``9df5958``, the bench built with
one thread:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``workload``
     - pass, 8.7 s, ``uplink_clusters_per_cycle`` 1.9794, ``link_clusters_per_cycle`` 0.5000
   * - ``dr01``, ``dr03``, ``dr06``, ``dr07``, ``dr08_burst``, ``link_errors``
     - pass
   * - ``apb_reset``, ``core_reset``, ``both_resets``, ``registers``, ``up_ready`` (seeds 2 to 6)
     - pass
   * - ``chip_order_far``, ``skip_25``, ``owed_trailers``, ``close_fifo``
     - pass, and the committed cases equal a fresh run of their generator

The uplink figure equals the one recorded in run ``area-1``.

Synthesis
---------

``make synth-part`` with one thread, before and after the change. Areas are of the synthesized cells, SRAMs
included, with plain flops. Counting every flop as its scan flop, as the floorplan does, the saving is about
16,300 um2 a partition, against the review's estimate of 18,000.

.. list-table::
   :header-rows: 1

   * - Figure (partition, synthesis)
     - FIFO of 8
     - FIFO of ``SORT_WINDOW`` + 2
   * - cells
     - 57,658
     - 56,821
   * - registers
     - 12,614
     - 12,434
   * - close FIFO registers (six links)
     - 720
     - 540
   * - area
     - 1,392,527 um2
     - 1,378,840 um2
   * - worst slack (synthesis estimate, ideal clocks)
     - -1.153 ns
     - -0.870 ns

Not run
-------

- Layout, the sign-off, equivalence and scan on the new RTL. The partition's outline was not derived again, so the
  die area of release 1.1 stands until the next layout.
- The bench in the simulator's four-state mode, and the message and status models, which do not include the sorter.
- The model's input rules are argued from the link receiver and the ID check. No model joins the ID check to the
  sorter, and the merge's choice of which clusters join is left free.
- Windows other than 4 in the bench. The model covers windows 2 to 8.

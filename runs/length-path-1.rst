length-path-1: the length word and head cursor in RTL
=====================================================

This run builds the second fragment length design (run ``length-path-design``) with the answers to its review
(design review rows D1R-1 to D1R-10) and measures it. The writer's 64-entry event store with its written bits and
read pointers is gone. Every fragment with clusters starts with a length word, a head cursor beside each buffer takes
the closes up in order and hands one length and one close pulse an event to the reader and the done unit, the done
unit places a close's error flag on all its events at once, and the reader steps by L + 2 with a length queue of 4.
The partition's ports are unchanged.

Two changes go beyond the record. The latest close's first word is kept in a register (D1R-1), so the cursor reads
the buffer only for a close two or more behind, in a cycle without a lane read, and no wait flag or hold rule was
built. The reserve for trailers counts the link's closed events still in the buffer (D1R-2). With the record's rule,
one word kept for every pending event whatever was closed, ``test=dr08_burst`` lost a cluster: its 24 events of 8
clusters on every link need 10 words each instead of 9, and the buffer reached the reserve on the last event::

   BENCH FAIL cycle 4823: link 4: event 351 cluster 88a35200, expected event 351 cluster 88ba4600

The reader now sends an 8-bit count of released events with the release pointer, and the writer keeps 64 words less
its closed events in the buffer free. The interface's buffer paragraph gives the rule.

Synthesis
---------

``make synth-part`` with two threads on the tree before the change (commit ``72422c3``) and after it. Areas are of
the synthesized cells with plain flops, SRAMs included.

.. list-table::
   :header-rows: 1

   * - Figure (partition, synthesis)
     - Event store (release 1.1 with the close FIFO change)
     - Length word and head cursor
     - Change
   * - cells
     - 56,821
     - 46,532
     - -10,289
   * - registers
     - 12,434
     - 8,186
     - -4,248
   * - area
     - 1,378,840 um2
     - 1,104,871 um2
     - -273,969 um2 (-19.9%)
   * - worst slack (estimate, ideal clocks)
     - -0.870 ns (writer's trailer address)
     - -1.041 ns (ID check, unchanged RTL)
     -
   * - total negative slack (estimate)
     - -30.8 ns
     - -67.5 ns
     -

The record estimated 4,650 registers and about 380,000 um2 fewer with scan flops. The first RTL had its worst
estimated path in the new logic, the free-word test in front of the write data (-0.89 ns), and intermediate versions
had the cursor's close counts (-1.08 ns) and the done unit's range adder (-0.77 ns). The room for clusters is now
kept in a register a cycle ahead, the closes waiting are one count, the link sends the range's first and end
entries, and trailers take only cycles without an item. After that the worst estimated path is in the ID check,
whose RTL did not change, so the estimate moves between runs by about 0.2 ns. The estimate's total negative slack
doubled, and no placement was made to see what repair leaves.

Bench
-----

``make bench`` (the locked bench, all twelve runs), ``make bench-mutants``, ``make bench-mutants-check``,
``make bench-stall-reset`` and ``make bench-stall-reset-check`` on the final RTL, all passing:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``workload``, ``uplink_clusters_per_cycle``
     - 1.9794
     - 1.9794
   * - ``workload``, ``link_clusters_per_cycle``
     - 0.5000
     - 0.5000
   * - ``dr03``, partition events 0 and 1 (192 clusters, bound 98 cycles)
     - 98 uplink cycles
     - 98 uplink cycles
   * - ``dr03``, event 2 (120 clusters, bound 62) and uneven event 3
     - 62, 57
     - 62, 57
   * - ``dr06``, clusters dropped at the reserve
     - 210
     - 216
   * - other runs, replay cases ``chip_order_far``, ``skip_25``, ``owed_trailers``, ``close_fifo``, stall cases
       ``pending_from_60``, ``reset_in_window``
     - pass
     - pass

The reader's new check, that the walker never waits for a length inside an event, stayed silent in every run. On a
copy whose mover takes one length in 32 cycles it stops ``dr03`` at once::

   [928000] %Error: clu_frag_reader.sv:322: Assertion failed in clu_tb.dut.u_part0.u_reader: walker waits for the length of link 0 inside an event

Two weaker faults did not fire it: one credit instead of four, and a close pulse that does not wait for the length.
``dr03`` keeps its rate with either, so the length path has margin at that load.

``pending_from_60`` was regenerated. Its link 3 of each partition holds 208 words of 64 pending fragments, which the
record's rule would have cut, and links 8 and 20 now lose the packets of sequence numbers 62 to 64 and 60 to 67, so
their skips cross entry 63. A copy of the done unit printed every range that wraps or covers all 64 entries:
``pending_from_60`` gave 2, ``link_errors`` 24 and ``dr08_burst`` 12, with closes of up to 63 events. No run gives a
close of 64, and the four mutant replay cases give no wrapped range.

Model
-----

``make model`` with ``MODEL_THREADS=2`` on cores 0 and 1. The length path model now keeps the latest close's word in
a register and uses the new room rule (Protocol models, Length path model). Its size never lets the cursor fall two
closes behind, so the model may also read the buffer for a close one behind.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 1,579,486
     - 14,604,455
     - 122 s
     - no error
   * - status_pipeline
     - 45,766
     - 235,916
     - 2 s
     - no error
   * - length_path
     - 839,486
     - 5,175,253
     - 18 s
     - no error, every cover reached
   * - sorter_merge
     - 650
     - 2,194
     - under 1 s
     - no error

The planted faults ``TRAILER_RESERVE: 1``, a first cluster counted as one word in the room test and
``CURSOR_READ_UNREGISTERED: true`` fail in 134, 366 and 11 states.

Sign-off
--------

``signoff run signoff/clu_part.toml --only lock,design,bench`` and the same for ``clu_top``, each into its own
output folder::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 70 s
   SIGNOFF PARTIAL clu_part (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, ...

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 62 s
   SIGNOFF PARTIAL clu_top (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, ...

Both gave ``bench_uplink_clusters_per_cycle=1.9794`` and ``bench_link_clusters_per_cycle=0.5``.

``signoff lock`` passes, and a lint of the design's sources in the simulator's Verilator mode (``-Wall``) gives the
same two warnings as before the change, both in the package.

Not run
-------

- The sign-off's other checks (mutants, coverage and all after synthesis), layout, timing after placement,
  equivalence, scan and gate-level simulation of the new RTL. The outline of release
  1.1 stands. The wider report lines across the strip (D1R-10), the released-event count going west and the buffer's
  address pins (D1R-3) need the placed timing.
- The review's case of two streamed links that keep taking one-cluster packets (D1R-1) is not in the bench, so the
  cost of the cursor's buffer reads to a lane is shown only by ``dr03`` and ``workload``.
- A close of 64 events in the done unit, a scan shift followed by a core reset (D1R-4), and a check of the trailer's
  contents (D1R-6).
- The length path model at 3 pending events, where liveness did not finish before.
- The bench in the simulator's four-state mode, and the sky130 reference build.

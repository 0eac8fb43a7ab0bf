header-search-1: two shared search ports in the RTL
===================================================

The header search design (run ``header-search-design``) is now the partition's RTL. ``clu_search_port`` serves
three links in fixed slots, port 0 for links 0 to 2 and port 1 for links 3 to 5, and each link's ID check holds its
events for 5 cycles and acts on the search result at the end of the hold. The six 64-entry compares and searches in
the links are gone. Before the RTL, the design record, the spec and the interface took up the review's conditions
(rows D4R-1 to D4R-11 of the design review): the bases follow the expiry pointer every cycle, only type-10101 first
words are searched, the port's count and pointer copies have the same age, the timeout bound is derived with the
added lag, every new register resets to 0, and ``TIMEOUT`` adds the count of a timeout run.

Synthesis
---------

``make synth-part``, before on the clone's RTL ahead of the change and after on the new RTL. Slacks are the
synthesis estimate with ideal clocks and wires by fan-out alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells
     - 56,821
     - 49,756
   * - registers
     - 12,434
     - 12,200
   * - area (um2)
     - 1,378,839.9
     - 1,303,515.5
   * - worst slack (ns)
     - -0.870 (a writer path)
     - -0.977 (the same writer path)
   * - total negative slack (ns)
     - -30.77
     - -43.58
   * - layout estimate (FLOW-040)
     - met, 0.04 ns to spare
     - met, 0.004 ns to spare

The same synthesis with the ports' paths reported (``report_checks`` from and to the ports, run by hand on the
same RTL) puts the ports' worst path from the port's start register through the first-hit trees to a link's
result register, at -0.354 ns for port 1 and link 3, and the base stage's entry number at -0.143 ns. The first
version of the port rotated the hits to the start and took the pending count from the selected start in the compare
cycle. Its worst path ran from the pointer copy through that subtraction, at -0.725 ns, so the port now takes the
pending window from the start and the registered count in the first-hit stage, with two priority trees instead of a
rotation and an adder. The partition's worst slack lies on a writer path that this change does not touch, and it
moved from -0.870 to -0.977 ns between the runs.

The saving is 0.075 mm2 a partition (7,065 cells), against 0.10 mm2 that the design estimated from the storage audit.
The registers fall by 234 where the design expected about 390. The hold keeps 5 full event codes (8 bits each) beside
its 3 words, the links still take their pointer through a flop of their own, and the register block keeps both the
increment pulse and the 7-bit run count of each ``TIMEOUT`` counter.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench``, all twelve runs
     - pass
   * - ``make bench-mutants``, the four earlier cases and the five new ones
     - pass
   * - ``make bench-stall-reset``, with the new case ``reset_in_search``
     - pass
   * - ``make bench-mutants-check``, ``make bench-stall-reset-check``
     - pass
   * - ``make bench-regs``, the new bench of the register block's counters
     - pass
   * - ``make bench-model``
     - pass
   * - ``make model`` (2 threads), six models with ``header_search_links2``
     - no error in each. ``header_search_links2``: 1,567,224 states in 107 s
   * - ``signoff lock``
     - LOCK PASS
   * - sign-off of ``clu_part``, ``--only lock,design,bench``
     - ``SIGNOFF PARTIAL``: lock, design and bench (15 of 15 items) pass, the other groups not run
   * - sign-off of ``clu_top``, ``--only lock,design,bench``
     - ``SIGNOFF PARTIAL``: lock, design and bench (16 of 16 items) pass, the other groups not run

The new replay cases follow the review's cases where the replay format and the bench's timing rules can express
them. ``silent_300`` keeps four links silent for 302 triggers and then sends a header for a pending event while the
count has wrapped past the event after their last match. ``bad_type`` sends a first word with type code 10100 and
the ID of a pending event ahead of the good header. ``skip_63`` has skips of 63 and 64 timeouts on links of both
ports, and ``unit_16`` times out 16 events of one unit while links of both ports send unmatched 2-byte packets at
line rate. All four pass on the RTL before the change as well, because each link there searched from its own head.
Each was also run on a copy of the new RTL with one feature removed. ``silent_300`` fails when the bases do not
follow the pointer (link 1, event 252 ends without its clusters), and ``bad_type`` fails when a wrong-type first
word asks for a search (link 0, event 0 ends without its clusters). The other cases pass on both copies.

Mutants
-------

``signoff run signoff/clu_part.toml --only coverage,mutants`` passes both checks on the new RTL (coverage 3 of 3
items, mutants 2 of 2). Three of its survivors lie in the new logic:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Outcome
   * - 15
     - bit 5 of the links' delayed expiry pointer stuck at 0
     - Caught by the new replay case ``timeout_bit_5``: events 32 to 35 time out on four links, which then answer
       event 36. With the mutation the header skips them instead, and ``SKIPPED`` of link 1 reads 1 where the
       model gives 0. The bench's own runs close such events later but with the same uplink, and a run close adds
       the late events to ``TIMEOUT`` all the same.
   * - 14
     - bit 5 of a link's timeout run count left out of its increment pulse
     - Differs only for a run of 32 events with the lower bits clear, which can't arise (runs have at most 3 events).
       Not caught.
   * - 8
     - the increment flop of link 2's ``TIMEOUT`` counter without reset
     - Differs only if an increment is in flight when the reset is asserted and no clock edge follows before the
       release. Not caught, like the reader's unreset read enable (survivor 105).

The other survivors (30, 91, 92, 96, 105) lie in units that this change does not touch.

Not run or not covered
----------------------

- Placement and routing of the partition with the ports, and the rest of the sign-off. The place of each port among
  its links, and the timing of the result wires at up to one link's width, are unchecked.
- A timeout run of more than one event at the pins. No stimulus within the bench's timing rules reaches one, because
  a link must be quiet around every timeout window, so every run closes one event. A run of 64 can't arise at all
  (review row D4R-6). The counter's side of longer runs, a clear in the cycle of a run and saturation are checked
  by ``make bench-regs`` on the register block alone (``tests/regs``), which fails with the former clear rule (the
  counter reads 1 after a clear with a run of 3) and without saturation (it wraps to 0).
- A packet that arrives across the upper edge of the timeout window (review row D4R-3). The bench's timing rules
  forbid it.
- The trigger-to-header distance from which a match is certain (review row D4R-8).
- The liveness pass of the 2-link model setting.

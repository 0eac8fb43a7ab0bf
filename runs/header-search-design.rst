header-search-design: two search ports for a partition's six links
===================================================================

Today every link compares its header with all 64 trigger table entries and searches the hits itself, which costs a
partition six compares and six searches (115,158 um2 of gates and 828 registers by the storage audit) for headers that
come at most once every 3 cycles a link. This record is the second design of a shared search, after the first was not
accepted (review rows D4-1 to D4-4). It began as a paper design with a Murphi model. The sections on the search base,
the timeout window, reset and the ``TIMEOUT`` counter answer the review of this version (rows D4R-1 to D4R-11), and the
RTL and its synthesis are in run ``header-search-1``.

Design
------

A partition gets two search ports. Port 0 serves links 0, 1 and 2 and is placed among them, port 1 serves links 3, 4
and 5. A link sends at most one header every 3 cycles, so six links average at most two headers a cycle, and two
ports of one search a cycle are the fewest that keep up. All six links can still send a header in the same cycle. The
fixed slots below spread such a burst over each port's three cycles.

Each port gives its links fixed slots: link 3p+k owns the port's cycles with ``slot`` = k, where ``slot`` counts 0, 1,
2 and wraps. A link's header is seen by the port in exactly one of the three cycles after it arrives, because the
link's next header comes 3 cycles later at the earliest. There is no request, grant or arbiter, and no link ever
waits for another. The port's three stages are the three stages of today's ID check, moved out of the links:

1. In the link's slot the port's header register takes the header's 11 ID bits (a 3-to-1 multiplexer on the three
   links' holds). A link requests a search only for the first word of a packet whose type code is 10101. Any other
   first word is discarded at the action stage without a search, so it never moves the link's base (a first word with
   a wrong type code and the ID bits of pending event m would otherwise move the base past m, and the later good
   header for m would be discarded).
2. The header is compared with the 64 entries. The table still drives its entries from the east end, so this cycle
   holds the compare alone. The hits are registered with the search start and the pending count.
3. The first hit at or after the start, within the pending count, is found and its 6-bit entry number and a found
   bit go straight into the link's result register.

The **search start** is the port's own record of where the link's next search must begin, a register ``base`` for each
of its links (8 bits). When a search finds entry m, the port sets that link's base to m + 1 in the following cycle,
because the fragment that the header opens is closed (by its packet end, a framing error or a timeout) before the link's
next header is acted on. When a search finds nothing, the base stays at the start. The start of a search is the link's
base, or the port's copy of the expiry pointer if the pointer has passed the base. The port never needs the link's head.
This is how the link's own previous header is counted (D4-2): its match moves the base before the next search of the
same link, and the next search of that link comes at least 3 cycles later, when the base is already written.

Every base also follows the expiry pointer in every cycle, whether its link searches or not. A base that no longer lies
between the port's pointer and the port's trigger count is set to the pointer. Without this, the base of a link that
stays silent for 190 triggers or more (a hybrid that stops and recovers) wraps back into that range with 8-bit sequence
numbers, and its next search starts at the stale base and misses the pending events in front of it. The review's run of
the model without the follow fails in exactly this way ("header discarded although a live event matches"). The follow
costs a port three 8-bit subtractions and compares against the port's own pending distance and three 8-bit multiplexers,
about 1,500 um2 a partition by estimate.

**Timeouts** need no hold-off (D4-1). The links' copy of the expiry pointer follows the port's copy by 3 cycles. A
search started at cycle c is acted on at most 4 cycles later, so every timeout close that a link makes while the
search is in flight is of an event before the pointer that the search saw, and the search started at or after that
pointer. A timeout therefore never closes an event that a search in flight might match, and the result needs no
correction. A timeout close also takes every event between the head and the link's pointer in one item, with the
timeout flag and a count, as a skip does. The link closes by timeout in any cycle that its own events leave free, and
its own events take at most 2 cycles in a row (a last cluster and its packet end). So:

   **An event is closed within 2 cycles after the link's copy of the expiry pointer passes it, whether searches are
   outstanding or not.** The link's copy is 4 cycles behind the trigger table's pointer register (1 today).

The port's trigger count and its expiry pointer are copies of the same age, both one register behind the trigger
table, so the port's pending distance is never above 64 and the 64-entry compare never wraps. The links' copy of the
pointer is three registers further on. The links need no count for their timeout test, which is the model's
``owed``: the pointer minus the head, modulo 256, between 1 and 64. The head never lies more than 64 events behind
any copy of the pointer, because the top takes a trigger only while fewer than 64 events are pending, so the distance
is 0 to 64 when the pointer has passed the head. When the head is ahead of the link's pointer, it is ahead by at most
64 + 3 events (the pointer lags the count by at most 64 at the table and 3 more in the links' delay), and the distance
is 189 or more. The two ranges never meet, so the test never wraps.

The **hold** delays every receiver event by exactly 5 cycles, the worst round trip, so the action stage sees the
events in receiver order at the receiver's own spacing. A header is acted on 5 cycles after its word, when its result
has arrived whatever its slot was (D4-3). Clusters leave the ID check at most one every 2 cycles, as they arrive,
which is the entry rate the sorter's window argument rests on (D4-4). In 5 cycles a link delivers at most 4 events
(header, end, header, end) and at most 3 words (header, cluster, cluster), so the hold is a 5-stage line of event codes
beside a 3-word FIFO, which replaces today's three stages. A header's request is read from the hold's first three
stages, and the hold keeps the packet number that the discard request names.

The action stage acts on a header as today, from its result: the skip is the found entry number less the head's low
6 bits (modulo 64), the matched event is the head plus the skip. The head can only lie between the link's previous
match and the search start, so the skip is exact and at most 63.

**Rule 2 stays intact.** The compare still covers all 64 entries in one cycle, from the start up to the trigger count,
so a header can skip any run of up to 63 pending events. The one difference from today is that an event the expiry
pointer has passed before the compare is not matched. It is closed by timeout, or as missing by a later header's
skip. Either is within the interface's timeout window, which opens 16(``TIMEOUT``-1) cycles after the trigger, and the
bench treats both as valid. In the race of ``dr07`` the earlier event still ends flagged and the later one whole.

Cycle timing
------------

Cycle 0 is the cycle in which the header word is in the receiver's word register (its last byte was at the line stage
in cycle -1). The slot wait w is 0, 1 or 2.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Link
     - Port
   * - 0 to 2
     - header in the hold's first three stages
     - header register loads in the link's slot (end of cycle w)
   * - w + 1
     -
     - compare with 64 entries, start and pending count registered
   * - w + 2
     - result register loads (found, entry number)
     - first hit from the start
   * - w + 3
     -
     - base of the link written
   * - 5
     - action on the header: skip, open or discard
     -
   * - 6
     - item register (close of the skipped run) out
     -

The round trip from the header word to its result at the link is w + 3 cycles, 5 at most, or 6 from the header's
last byte. Today the header is acted on in cycle 3, so every item leaves 2 cycles later than now. A link's next header
has its result in cycle w + 6 or later, after the first has been used, so one result register a link suffices.

Timeout window
--------------

The interface closes a timed-out event between 16(``TIMEOUT``-1) and 16 ``TIMEOUT`` + 40 cycles after its trigger
at the pins. We count the upper edge stage by stage for a trigger in cycle t, with the added pointer lag and hold:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle, at the latest
   * - trigger port register, status-table init (the stamp takes the unit of this cycle)
     - t + 2
   * - the pointer's entry is old enough (the unit counter reaches the stamp + ``TIMEOUT``)
     - t + 2 + 16 ``TIMEOUT``
   * - pointer, output flop, partition port register
     - t + 5 + 16 ``TIMEOUT``
   * - port copy, then the links' 3-cycle delay
     - t + 9 + 16 ``TIMEOUT``
   * - timeout close at the action stage (within 2 cycles)
     - t + 11 + 16 ``TIMEOUT``

The pointer passes the events of one unit one a cycle, so the last of 16 triggers of a unit is passed 15 cycles after
the first. It also arrived 15 cycles later, so the walk adds nothing to its own delay, and the walk of the previous
unit's 16 events has ended by the time the next unit's starts. The action stage in cycle a acts on the receiver event
of cycle a - 5, whose last byte was at the pins in cycle a - 8 (pin register, line register, word register). The close
therefore takes effect at the pins by t + 3 + 16 ``TIMEOUT``, 37 cycles inside the bound. Against today's RTL the
links' pointer is 3 cycles later and the hold 2 cycles longer, so the close moves 1 cycle later against the pins.
The lower edge is met in the same way: the pointer can pass an event no earlier than t + 3 + 16(``TIMEOUT``-1),
which is t + 2 + 16(``TIMEOUT``-1) or later at the pins.

Reset
-----

The port and the pointer delay are reset with the partition's shared logic and the links one cycle later, as today's
ID check is. The port is idle in that cycle because a link in reset sends no request, and a link's receiver hunts for
an idle after reset, so no header can reach the port in the first cycles after the links' release.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
   * - slot counter
     - 0
   * - valid bits of the header, hit and base stages
     - 0
   * - header, hits, start, pending count, result index
     - 0
   * - bases
     - 0
   * - port's count and pointer copies, links' pointer delay (3 x 8)
     - 0
   * - link's result register (found, entry number)
     - 0
   * - hold (event codes and words) and its pointers
     - 0

A trigger table reset to count 0 and pointer 0 then has no pending event, every base and every delayed pointer is 0,
and every link's head is 0, so no link sees an owed event after a core reset. A delay line left unreset would let a
stale pointer make the pointer minus the head up to 64 and time out events that were never triggered.

``TIMEOUT`` counter and timeout runs
------------------------------------

A run close of n timed-out events adds n to the link's ``TIMEOUT`` counter, which counts every timed-out event. The
counter takes the addend in one step and saturates at 0xFFFF. A write that clears it in the cycle of an increment of
n leaves n. The later events of a run have no clusters. Their trailers repeat the first event's flags, as for a skip,
so when the first event is an open fragment that lost a cluster, the run's other trailers carry the overflow flag as
well. That is not visible at the ports, which show one error flag a link and count clusters in ``DROPPED``.

Registers and area
------------------

Figures are per partition and estimated from the storage audit (release 1.0 netlist) at 63.5 um2 a scan flop. None
comes from a synthesis run.

.. list-table::
   :header-rows: 1

   * - Item
     - Today
     - This design
   * - header copies and compare
     - 6 x 44 registers, 6 compares
     - 2 x 11 header registers (+ link and valid), 2 compares
   * - hits, head, pending count, distance
     - 6 x 94 registers, 6 searches
     - 2 x (64 hits + 8 start + 7 pending + 3), 2 searches
   * - bases and base stage
     -
     - 2 x (3 x 8 + 18), and the bases' follow of the pointer (about 1,500 um2)
   * - result at the link
     - (in the 94 above)
     - 6 x 8
   * - hold
     - 6 x 69 (three stages)
     - 6 x 77 (5 codes of 5 bits, 3 words, pointers)
   * - pointer delay for the links
     -
     - 24 (3 x 8, shared)
   * - ``TIMEOUT`` counter increment by a count
     -
     - 36 (6 links x 6 more bits in the register block)
   * - **registers**
     - **1,242**
     - **about 850**
   * - compare and search gates
     - 115,158 um2
     - about 38,400 um2 (two of six), plus about 3,000 um2 of slot multiplexers and base logic

The estimate saves about 390 registers (25,000 um2 of scan flops) and about 73,700 um2 of gates, **about 0.10 mm2 a
partition** of the 0.16 mm2 that the audit gives the header search. Clock gates and the placer's buffers are not
counted.

Alternatives considered
-----------------------

.. list-table::
   :header-rows: 1

   * - Alternative
     - Why not taken
   * - Search from a head snapshot that the link sends, corrected at the link (the first design)
     - A correction must cover the link's own previous skip, up to 63 events, or hold off timeouts while a search is
       in flight, which starves them (D4-1, D4-2).
   * - Release the hold as soon as the result arrives
     - After every header the held clusters reach the sorter one a cycle, faster than its window argument allows
       (D4-4). A fixed delay also fixes the timeout timing.
   * - Requests and a round-robin grant
     - The worst wait is the same 2 cycles, so the hold is the same. It adds a grant path and a latency that varies.
   * - Both ports at the east end beside the table
     - Takes the 704 table wires off the strip, but the result must cross the strip in a stage of its own. The round
       trip grows to 6 and the hold to 4 words. It is the next step if the table wires limit routing.
   * - Three ports of two links
     - Waits of 1 cycle and a hold of 4, but saves half of the compares instead of two thirds.

Model
-----

``model/header_search.m`` follows one port cycle by cycle: its slots, its three stages and the bases, a link with its
receiver, hold, result register and action stage, and the trigger table with the count, the expiry pointer and the
copies of both. Each cycle the link's receiver delivers nothing, a header of either L0ID, a cluster or a packet end
(within the receiver's spacing), and the top takes a trigger, moves the pointer past a pending event or does neither.
The model asserts the following:

- D4-1: an event that the link's pointer has passed is closed within 2 cycles
- D4-2: each header's outcome is rule 2's from the head at the action, with the timeout slack above: a match is
  pending and has the header's L0ID, only events past their timeout are passed over, and a search never covers an
  event the link has closed
- D4-3: the header's result is at the link when the header is due, the word FIFO never overflows or runs empty, and
  no result overwrites one not yet used
- D4-4: cluster items leave at least 2 cycles apart
- ownership: a trigger table entry is rewritten only after every link has closed its event, every entry a search
  reads holds its own event, and every close is of a pending event, in sequence order
- deadlock and liveness: from every state a state with no pending event can be reached

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sequence numbers, pending events, table entries
     - 8, 2, 2
     - 256, 64, 64
   * - L0ID values (BCID folded in)
     - 2
     - 2048
   * - slots of the port, links
     - 3, one link in slot 0
     - 3, three links
   * - clusters a packet
     - 2
     - any
   * - hold, word FIFO, pointer lag, timeout wait
     - 5, 3, 3, 2
     - the same

The model keeps a state and its copies turned by whole tables as one, since the design works on distances and entry
numbers only.

.. list-table:: ``make model``, ``header_search`` with 2 threads (cores 6 and 7)
   :header-rows: 1

   * - States
     - Rules fired
     - Time
     - Result
   * - 485,574
     - 5,826,888
     - 63 s
     - no error

The state search takes about 20 s of it and the liveness pass the rest.

Each design choice of the first review, set to its rejected value, gives a counterexample (the steps are clock
cycles):

.. list-table:: Counterexamples
   :header-rows: 1

   * - Setting
     - What the model found
   * - ``BASE_COUNTS_OWN_HEADER: false``
     - The base stays at the start after a match. The link's next header is searched from the event that its previous
       header matched and its packet end closed, finds it again, and the link takes an event that is no longer
       pending (10 steps).
   * - ``TIMEOUT_WAITS_FOR_SEARCH: true``
     - Timeouts are held off while a search of the link is in flight. An event expires while the link's first
       header is searched, the second header follows 5 cycles after the first, and the event waits past 2 cycles
       (9 steps).
   * - ``HOLD_CYCLES: 4``
     - A header that waits 2 cycles for its slot is due before its result arrives (6 steps).
   * - ``WORD_ENTRIES: 2``
     - A header and two clusters at line rate overflow a two-word hold (5 steps).
   * - ``POINTER_LAG: 2``
     - The link closes by timeout the event that a search in flight has matched, and the header then takes an event
       that is no longer pending (9 steps).
   * - ``TIMEOUT_CLOSES_RUN: false``
     - With one event closed in each free cycle, two events expire one cycle apart while the link acts on a header,
       its packet end and the next header, and the second waits 3 cycles (11 steps).

The cluster-rate assertion was seen to fail once on a bad input, a receiver that may deliver a word every cycle (with
the timeout wait raised so that the bound does not fail first, 10 steps). That input is not kept in the model.

With two links on the port and two clusters a packet the state search passed 12 million states without finishing in
300 s, so the model keeps one link. ``make model`` also runs a second setting, ``header_search_links2``, made from the
model by the make rule: two links in slots 0 and 1, one cluster a packet, and the safety properties only, because the
liveness pass does not end within 300 s at that size. It covers a result or a base written for the wrong link and one
link's base write in the cycle of the other link's compare. The skip of 63, the timeout run of 64 and three links with
headers in the same cycle stay out of both settings and are cases of the testbench.

.. list-table:: ``header_search_links2`` with 2 threads (cores 6 and 7), safety only
   :header-rows: 1

   * - States
     - Rules fired
     - Time
     - Result
   * - 1,567,224
     - 18,806,688
     - 107 s
     - no error

The slots are fixed, so a link's timing does not depend on the other links' headers. What the second link would add is
the sharing of the port's stages, which hold one link's header for one cycle each, and the result register of the right
link, which the assertion on overwritten results checks only for the one link.

Not covered
-----------

- Other links of the port and the partition. An event leaves as soon as the modelled link has closed it, which is the
  earliest reuse of its table entry.
- Framing errors, headers with another type code, packet numbers and the receiver's cut after a discard. Without the
  cut, the discarded packet's words stay in the hold and are ignored at the action, which keeps the hold as full as
  the design's or fuller.
- The 6-bit entry arithmetic and the 8-bit sequence numbers at 64 pending events (the model has 2 entries and 8
  sequence numbers). The links' timeout test is the pointer minus the head, 0 to 64 when owed and 189 or more when the
  head is ahead, as derived under Design.
- The sorter itself. The model shows the rate of its clusters, not its window.
- The ``TIMEOUT`` counter's increment by the close count.
- Timing of the port's cycles. The search cycle adds 3-to-1 multiplexers at its input and the link's result
  register at up to one link's width from the port, and needs a synthesis trial.

Reading today's RTL for this design showed that a link sending unmatched two-byte packets at line rate leaves its ID
check no free cycle for a timeout close (stage 2 holds the header and the packet end, and the next header in stage 1
blocks the third cycle). No bench run covers that case and none was written.

length-path-design: fragment lengths without the writer's event store
=====================================================================

This is the second design of the fragment length path, for the design review before any RTL is written. It takes
out the writer's 64-entry event store, which with its written bits and read pointers holds 5,208 registers and
443,876 um2 of each partition (storage audit). The first design, a scanner, was not adopted (design review, rows
D1-1 to D1-5).

Design
------

Every fragment with clusters starts with a *length word*, and every close writes the first word of its events in
its own cycle. That word is the length word for a fragment with clusters and the first trailer for an empty one, and
it also says how many more events the close has. A *head cursor* beside each buffer reads that one word of each
close, writes the trailers that the close still owes, and hands one length per event to the reader's existing
length mover. The link reports an event to the done unit only once the cursor has done both for it, so a report
always follows its length.

In normal operation a fragment of 8 clusters goes like this. The first cluster is written one word further on,
behind a place kept for the length word. At the packet's end the close writes the length word (8, no more events)
into that place and keeps one word for the trailer right behind the last cluster. Two cycles later the cursor reads
the length word, writes the trailer into its place in the next cycle that no cluster needs, and puts 8 into the
length register. The done report leaves the link one cycle after the trailer's write, and the length reaches the
reader's queue through the mover and its two line stages.

A header that skips 40 events gives one close of 40. Its cycle writes the first trailer, which says 39 more follow,
and keeps 40 trailer places. The cursor reads that trailer once, writes the 39 others in free write cycles and gives
the reader 40 lengths of 0, one for each event. The packet behind the header is written behind the 40 places as
today, and its close writes its own length word at once, so nothing waits for the 39 trailers but the cursor.

Buffer words
~~~~~~~~~~~~

A cluster word has bit 0 set and a trailer has bits 3:0 clear, so the length word uses bits 1:0 = ``2'b10``.

.. list-table:: Fragment buffer word (16 bits)
   :header-rows: 1

   * - Word
     - Bits
     - Written by
   * - cluster
     - 15 row, 14:4 strip, 3:0 mask (bit 0 set), unchanged
     - writer, as it arrives
   * - length word
     - 15:8 clusters of the fragment (1 to 191), 7:2 further events of the close (0 to 63), 1:0 ``2'b10``
     - writer, in the close's cycle, into the place kept at the first cluster
   * - first trailer of an empty close
     - 15:14 zero, 13:8 further events of the close (0 to 63), 7:0 zero
     - writer, in the close's cycle
   * - any other trailer
     - all zero
     - cursor, in a free write cycle

Trailers no longer carry the sequence number or the flags. Nothing reads either today, and the error flags reach the
done unit at the close (below). An event with clusters takes its length word, its clusters and its trailer, L + 2
words. An empty event takes its trailer only.

Writer
~~~~~~

The writer still takes one item a cycle and never holds the merge. A cluster is written while more than 64 words
are free, as today. A fragment's first written cluster also takes the word before it as the length word's place,
so the write pointer steps by 2. A close of n events writes its first word and moves the write pointer past n
trailer places, the first right behind the fragment's clusters. It also sends the done unit a report with n and the
close's error flag (flags other than zero, with *overflow* added for a dropped cluster). Every event of a close of
n > 1 has an error (a skip's events are missing and a join's are overflows), so one flag serves the close.

The write port's order is cluster, then the close's first word, then the cursor's trailer. A close's cycle never
holds a cluster, so the close's own write always has the port.

Head cursor
~~~~~~~~~~~

The cursor keeps its own event count and the address of the next close's first word. When its count differs from
the writer's close count, that word is written, and the cursor registers a read of it. It decodes the word two
cycles after the read, then for each event of the close in turn it writes the owed trailer (none for the first event
of an empty close), loads the event's length into the length register, and sends one done pulse. The next close
starts at the first word's address plus L + 1 + n for a length word, or plus n for a first trailer.

.. list-table:: Cursor registers, each link
   :header-rows: 1

   * - Register
     - Bits
   * - event count (replaces the trailer count)
     - 8
   * - address of the next close's first word
     - 8
   * - read request, two read-data valid stages
     - 3
   * - events left in the close
     - 7
   * - next trailer address
     - 8
   * - current event's length
     - 8
   * - trailer written, trailer applied, length loaded, waiting for the port
     - 4
   * - place of the open fragment's length word (in the writer)
     - 8
   * - **total**
     - **54**

The cursor reads through the buffer's read port in cycles without a lane read. The lane request comes from the
second stage of its path west, and a two-way multiplexer after that flop gives the cursor's request the port in
cycles where the stage is empty. The multiplexer sits between a flop and the macro's address pins, whose clock is
early, so this path must be checked at placement. While the cursor waits for the port, it raises a flag that
travels east with the length line, and a lane reading that link then leaves one issue cycle in four empty. Without
it, a link whose fragments are streamed back to back after a stall would give the cursor no cycle until the lanes
run out of reported events.

Reader and done unit
~~~~~~~~~~~~~~~~~~~~

The reader's walker and lanes are unchanged but for the pointer step. A fragment of L clusters starts its reads one
word past the read pointer, and the pointer and the release move by L + 2, or by 1 for an empty fragment. The length
queue a link grows from 2 to 4 entries and the mover's credits with it. The cursor can run ahead of the walker by
no more than the queue with its line and the length register hold, which is 5 events. Reports therefore stay ahead of the builder's
four-event lookahead, while in a stall they stop 5 events past the walker and go on as it takes lengths.

The done unit keeps two counts a link. The report count places the close's error flag on all n entries of the
64 x 6 flag store at once (a range write, two 6-bit thermometer decoders a link). The written count follows the
cursor's pulses, and an event is reported once every link's written count has passed it.

Reserve
-------

Each buffer keeps 64 words for trailers, one for each pending event, as today. A cluster is written only while more
than 64 words are free, and then at least 64 are free after it. A first cluster takes 2 words and may leave 63. That
is still enough, because at a fragment's first cluster the words in use belong to closed events only, each of which
is one pending event fewer still to be closed. So the room for clusters is 192 words less one length word for each
fragment with clusters in the buffer. The writer still sees the release two cycles late, which only makes it keep
more.

.. list-table:: Words in use at most, present RTL with the occupancy probe
   :header-rows: 1

   * - Run
     - Used today (all links)
     - With length words
     - Length words then
     - Clusters that would be dropped
   * - ``workload`` with its 128-cluster burst
     - 138 to 149
     - 140 to 153
     - 2 to 4
     - 0 (limit 192)
   * - ``dr06``, partition 0
     - 248
     - 255 to 256
     - 7 to 8
     - 7 to 8 a link more than today
   * - ``dr06``, partitions 1 to 3
     - 70 to 88
     - 71 to 91
     - 1 to 3
     - 0

The probe counts, on each link of the present RTL, the words between the writer's release and write pointers and
the fragments with clusters among them, and how many cluster writes the new rule would have refused. It was run
from the project's root as follows, with the bench's sources and the kit's models as in the bench's build::

   verilator --binary --timing -j 2 ... tb/clu_tb.sv runs/length-path/occupancy_probe.sv --Mdir /tmp/lp/probe/obj
   /tmp/lp/probe/obj/Vbench +test=workload +period_ns=6.25
   /tmp/lp/probe/obj/Vbench +test=dr06 +period_ns=6.25

The workload run passed with ``uplink_clusters_per_cycle`` 1.9794 and ``link_clusters_per_cycle`` 0.5000, and its
backlog with the burst needs 153 of the 192 words, 39 to spare. In ``dr06`` partition 0 fills its buffers into the
reserve on purpose, and the new design drops one cluster more for each of the 7 or 8 fragments there. The run allows
that, because it checks only that clusters end early in flagged fragments and that ``DROPPED`` counts them. The
probe follows the present RTL, so the figures are estimates of the new design's occupancy, not a run of it.

Timing
------

The case of row D1-1 is the last link to close an event with 32 clusters, with nothing owed and the read port free.
Cycle 0 is the close's cycle at the writer. Each entry is the cycle in which the value is seen.

.. list-table:: From the last close to the reader's first word
   :header-rows: 1

   * - Cycle
     - Link
     - Done unit and top
     - Reader
   * - 0
     - close item; length word and report into their registers
     -
     -
   * - 1
     - length word written at the end of the cycle; cursor registers its read
     - report in the done unit's input register
     -
   * - 2
     - read at the end of the cycle
     - range write of the error flag
     -
   * - 4
     - cursor decodes L = 32; trailer into the write register, 32 into the length register
     -
     -
   * - 5
     - trailer written; the mover takes the length
     -
     -
   * - 6
     - done pulse leaves the link
     -
     - length on the first line stage
   * - 8
     -
     - written count passes the event; report sent
     -
   * - 9
     -
     - ``done_valid`` at the port
     - length in the reader's queue
   * - 14
     -
     - ``evt_go`` leaves the builder (message, queue, update, count, issue)
     -
   * - 15 to 17
     -
     -
     - ``evt_go`` in the port register, command count, walker on link 0
   * - 17 to 22
     -
     -
     - walker takes links 0 to 5
   * - 26
     -
     -
     - first lane word at ``frag_valid`` if link 0 has clusters (issue in 19)

The length is in the reader's queue 8 cycles before the walker can first ask for it. When the cursor has to wait
for the read port, the length and the report wait together, so the margin stays. Against the present RTL, where the
close's own cycle writes the trailer, the report and ``evt_go`` come 5 cycles later.

Candidates
----------

We compared three candidates and our own on every requirement. Candidate (a) puts a length word at the head, fetches
it from the reader once the link has closed the event, and keeps the owed trailers of a close of n as count and
flags in a short queue, written in event order. Candidate (b) keeps a region of 64 words in each buffer, indexed by
sequence number and written at the close. Candidate (c) is the first design's scanner, reporting the close only once
the scanner has passed the trailer. The chosen design (d) keeps (a)'s length word but lets every close write its
first word at once, and derives the owed trailers from the buffer through the cursor.

The short queue of (a) fails on one case. Take 64 pending events, a header that skips 45 of them, and 19 packets of
one cluster each at line rate behind it. Each packet takes 5 link cycles, with a cluster and a close at the writer,
so 4 owed words are written per packet while each close adds a length word and a trailer behind the skip's 44. The
skip's trailers are written after 11 packets, and by then 11 closes wait behind them, each with its length and
flags. The queue must hold 12 entries of about 20 bits, and a bound for it at 64 events rests on line rate and the
trigger loop, which is a store again. Design (d) needs no queue, because each close's information is already in its
first word when the close ends.

.. list-table:: Candidates against the requirement (each link unless said)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Requirement
     - (a) length word, fetch, owed queue
     - (b) region by sequence number
     - (c) scanner, late report
     - (d) length word, head cursor
   * - no store by sequence number in the writer, each fragment ends in its trailer
     - yes, but the owed queue needs 12 or more entries of 20 bits
     - yes, with the same owed queue
     - yes, with the same owed queue
     - yes, 54 registers and no queue
   * - reader never waits inside an event (dr03, 0.5 a link, 1.95 at the uplink)
     - one fetch in flight a link, 6-cycle round trip through the strip
     - random reads, no chaining
     - yes, as the report waits
     - yes, cursor round trip 3 cycles at the link
   * - length before ``evt_go``, or the report waits (D1-1)
     - only if the report also waits for the fetch
     - only with a prefetch as in (a)
     - report waits L + 1 reads, 33 cycles for 32 clusters
     - report waits for the cursor, length 8 cycles early
   * - each word read once (D1-2)
     - yes
     - yes
     - no, every word twice
     - yes
   * - skip of 63 blocks nothing (D1-3)
     - later closes queue behind the 62 trailers
     - as (a)
     - scanner passes 63 trailers
     - one read, 63 lengths at the mover's pace (126 cycles), 62 trailers in free cycles
   * - trailer for every event of a close of n (D1-4)
     - yes
     - yes
     - yes
     - yes
   * - no read of a word at its write edge (D1-5)
     - fetch after the trailer pulse
     - region read by sequence can meet the close's write
     - scanner chases the write pointer
     - read registered, first possible edge one after the write, model-checked
   * - room for clusters (256 words, 64 pending)
     - 192 less one a fragment
     - 128, short of the 149 words the workload uses today
     - 192
     - 192 less one a fragment, 153 measured
   * - read port at line rate, fragment of L
     - L + 1 (empty: 1)
     - L + 1
     - 2L + 1
     - L + 1, one for a whole empty close
   * - read port after a stall with 64 pending
     - 64 fetches at one in 6 cycles, then lanes
     - 64 region reads
     - none for stored words, 2 for each new word
     - at most one a close, in idle cycles, one lane cycle in four while the cursor waits

Model
-----

The length path is modelled in ``model/length_path.m`` and run by ``make model`` (Protocol models, Length path
model). One link's writer, cursor and both buffer ports go cycle by cycle, and the reader, the mover and the top
are message steps between clock edges, so their delays are free. The merge may give any item in any cycle, which is
more than it can. The core reset can come in any state and leaves the buffer's words stale, and any read of a stale
word fails. Scan mode counts as the same case, because the chains replace every register and the buffer's write
enable comes from a flop, so shift may write the buffer anywhere. The path keeps no state through scan, and a core reset must
follow it as for every other unit (specification, Clocks, resets and modes). The interface does not yet say so.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - ``make model``
     - Second run
     - Design
   * - pending events, sequence numbers
     - 2, 8
     - 3, 8
     - 64, 256
   * - buffer words, trailer reserve
     - 6, 2
     - 7, 3
     - 256, 64
   * - clusters offered a fragment
     - 2
     - 1
     - 192
   * - error flag entries in the done unit
     - 2
     - 4
     - 64
   * - length register, reader's queue, ``evt_go`` queue
     - 1, 1, 2
     - 1, 1, 2
     - 1, 4, 8
   * - core reset
     - in any state
     - none
     - in any state

.. list-table:: Results, 2 threads on cores 4 and 5
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``make model``, ``length_path``
     - 1,266,821
     - 5,785,720
     - 20 s
     - no error, every cover reached, liveness holds
   * - second run (constants above)
     - 12,904,032
     - 54,419,414
     - search 108 s, stopped at 300 s in the liveness pass
     - search complete with no error and every cover reached; liveness not decided, so not passed
   * - 3 pending, 8 buffer words, 3 reserve, 2 clusters, resets
     - 23.5 million after 294 s
     - 62.4 million
     - stopped at 300 s
     - not finished (an earlier version, whose first cluster needed one word more)

The second run is ``model/length_path.m`` with the constants of its column and two covers exchanged (a dropped
cluster without a cluster written, and a full length path for the reset case), built and run as ``make model``
does. It is the only one in which the cursor stops because the reader's queue, the line and the register hold
lengths of three events.

The model asserts ownership (a cluster, a length word's place and a trailer place are taken only from free or stale
words, and a length word or trailer is written only into its own place), no read of a word at the edge that writes
it on either port, data (the cursor finds a close's first word where the last close said, the lane finds each
cluster of the event in order, the length word and the trailer are where the length says, each cluster and length
word is read once and every word is released read), order (length queue, done pulses and ``evt_go`` in event order,
and the done message's flag is the close's), the reserve invariant, and liveness (from every state all pending
events can leave). Each cover must be reached or the run fails.

.. list-table:: Cases
   :header-rows: 1
   :widths: 25 45 30

   * - Case
     - What the model shows
     - Not in the model, and its cover
   * - D1-1, and a 32-cluster fragment on the last link to close
     - A full fragment is reported while its length is still in the link's register, and ``evt_go`` never finds the
       length missing from the register or the queue.
     - The 8-cycle margin (timing table) and the walk over six links: ``dr03`` with a check that the walker never
       waits for a length.
   * - D1-2
     - Every cluster and length word is read once, and no trailer but a close's first.
     - Port use as a rate, which the ``workload`` figures show.
   * - D1-3, skip of 63
     - A close of every pending event is taken up with one read, its owed trailer waits while clusters of the next
       fragment take the write port, and liveness holds.
     - 63 at full size: ``dr08_burst`` (skips 0 to 63) and ``link_errors``.
   * - D1-4
     - Every event of a close of n, and of a join whose first event has clusters, leaves a written trailer at its
       place before it is released.
     - none
   * - D1-5
     - Both ports are compared at every edge. With the cursor's read taken in the cycle of its decision
       (``CURSOR_READ_UNREGISTERED: true``) the model fails in 3 steps (a trigger, a close, and the cursor's read
       at the edge that writes the close's first trailer).
     - The multiplexer's timing at the macro's pins, to be checked at placement.
   * - 64 pending from sequence number 60, ``up_ready`` low
     - Every pending event closed and reported with the reader stopped and the sequence numbers wrapped; in the
       second run the cursor stops on a full length path and resumes.
     - 64 events and the stop 5 events past the walker: ``dr06``, ``up_ready``.
   * - full buffer
     - Clusters are dropped with the trailer places still free. With one trailer place fewer than pending events
       (``TRAILER_RESERVE: 1``) the invariant fails in 7 steps.
     - ``dr06`` on partition 0.
   * - trigger burst
     - Every pending event triggered before any close.
     - ``dr08_burst``.
   * - core reset in traffic, scan entered and left
     - Reset in any state, with traffic over stale words after it, and no stale word read.
     - Scan's own writes into the buffer are not modelled; after the reset every word is stale, which covers them.

Savings
-------

.. list-table:: Registers a partition (estimate, no synthesis)
   :header-rows: 1

   * - Item
     - Registers
     - um2 with scan flops
   * - event store, written bits, trailer and length pointers, start, run flags (storage audit)
     - -5,160
     - -443,876 with the length register
   * - head cursor and length word place, 54 a link
     - +324
     -
   * - done unit report counts, 8 a link
     - +48
     -
   * - reader: 2 more queue entries, one more credit bit, wait flag line and hold counter a link
     - +138
     -
   * - added, at about 100 um2 a register with its logic, and the range write
     - +510
     - about +65,000
   * - **net**
     - **about -4,650**
     - **about -380,000**

The writer's length register (8 bits) stays, and it is inside the audit's 443,876 um2. The added area takes the
audit's writer group outside the store (60,013 um2 for 600 registers) as the rate, and about 15,000 um2 for the six
range writes. A partition would go from 1.231 mm2 to about 0.85 mm2 of cells with scan flops, still above its
0.62 mm2 share of the 7 mm2 die, as the storage audit expects while the header search stays.

Not done or not checked
-----------------------

- No RTL was written, and neither synthesis nor the bench ran the design. The occupancy figures come from the
  present RTL with a probe, and the register and area figures are estimates.
- The model covers one link. The walker over six links, two lanes, the ready queue, the hold rule's rate, the done
  unit's six links and the top's poll are left to the bench, as are all cycle counts outside the link.
- The model runs at 2 pending events. The second run, at 3, completed its search but not its liveness pass within
  300 s, so liveness is checked at 2 only. The reserve argument for the length word's place at 64 is by reasoning,
  and the model confirms it only at these sizes.
- The multiplexer in front of the read port's pins, and the wider reports across the strip (9 bits and a pulse a
  link instead of 2 bits), need timing and routing checks.
- The requirement that a core reset follow scan is not in the interface.

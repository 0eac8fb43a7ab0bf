Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. They worked
concrete cases through it and reported each fault with its failing case. A second reading of the plan added the cases
R2-1 to R2-5. The storage redesign of release 1.1 (REV-5) was reviewed the same way before its RTL was written, by
one reviewer with only the requirements, the specification and the proposed change (rows D1 to D6 and G1). The
second length design and the second design of the shared header search were reviewed the same way, each with its
model (rows D1R-1 to D1R-10 and D4R-1 to D4R-11). The writer's room rule, changed after that review, was reviewed
the same way afterwards, with the reviewer's own harness around the writer (rows D1R-11 to D1R-20). The link mask of
release 1.3 was reviewed the same way before its RTL patch was final, by one reviewer with the requirements, the
specification, the interface and the proposed change (rows E-1 to E-4), and so was the metal-only fix of release
1.3.1 (rows F-1 to F-7). The power plan of release 1.4 was reviewed before its RTL was final by one reviewer with the
requirements, the specification with its section Power, and the interface (rows P-1 to P-19). The rows
below keep each finding, the fix now in :doc:`spec` (or why there is none) and the test or run
that covers it. Runs named ``test=...`` are testbench runs (``tb/README.rst``). A row whose cover has not passed yet
says so in the README's open items.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-01
     - A one-bit packet epoch in the sorter mixed packets: packet A drains 16 entries while B (one cluster) passes
       and C's first cluster sorts into A's fragment. Empty and missing events had no place in the order.
     - high
     - Each window entry has an open bit. A close clears every open bit at once, so older fragments always rank
       first, and the close waits in the sorter's close FIFO until its fragment's entries have left. Closes of empty
       and missing events pass in order. This replaces the planned 5-bit packet number with the same effect.
     - ``test=dr01`` (packets of 16, 1 and 8 clusters at line rate, a missing and an empty event during a drain)
   * - DR-02
     - Restarting the builder from ``evt_go`` for every event cost about 7 cycles, giving 1.85 clusters a cycle, or
       1.66 with trailers in packer slots.
     - high
     - ``evt_go`` is issued up to four events ahead. The reader sends no trailer words.
     - ``test=workload``, ``uplink_clusters_per_cycle`` at least 1.95
   * - DR-03
     - One word a cycle per reader with a 2-cycle wait per trailer capped an event held in one partition at 0.91
       clusters a cycle.
     - medium
     - Fragment lengths are queued, so the reader switches links without a bubble, and it streams two links at a
       time on two lanes.
     - ``test=dr03``
   * - DR-04
     - The first workload offered 12 clusters a cycle and overflowed within 700 cycles.
     - medium
     - One trigger every 94 cycles (2.04 clusters a cycle offered), 10,000 measured cycles after 2,000 of fill, and a
       separate 128-cluster burst.
     - ``test=workload``, with no overflow or dropped cluster allowed
   * - DR-05
     - The link figure counted header and idle cycles and could never reach 0.5.
     - low
     - It divides by the cycles of cluster words only.
     - ``test=workload``, ``link_clusters_per_cycle`` equal to 0.5
   * - DR-06
     - With ``up_ready`` low, trailer space ran out long before 255 pending events.
     - high
     - At most 64 events pend, every buffer keeps 64 words for trailers, and a cluster is written only while more
       than 64 words are free. A 65th trigger is dropped and counted.
     - ``test=dr06``
   * - DR-07
     - A link that stopped mid-packet held its fragment open forever, and the builder with it.
     - high
     - The timeout runs from each event's trigger and closes the event whether its packet has started or not. It
       can't be set below 32 units of 16 cycles or turned off.
     - ``test=dr07``
   * - DR-08
     - Single-port status SRAMs with one write per link per event needed 14 cycles an event.
     - medium
     - Each partition reports an event once, so each SRAM sees one init, two updates and one poll per event.
     - status-table pipeline model, ``test=dr08``
   * - DR-09
     - The fate of a ``cfg_`` write in flight during an APB reset was undefined.
     - medium
     - An access commits in the ``clk`` cycle that captures its synchronized request. Committed accesses complete and
       uncommitted ones are dropped.
     - ``test=dr09``
   * - DR-10
     - The east column, 120 um wide inside a ring, had to carry about 350 nets north.
     - high
     - The column is about 0.2 mm, there is no ring, stream FIFOs sit beside each partition, and north-south top nets
       also use TopMetal1 over the partitions' east ends.
     - top-level global route without overflow (run record)
   * - DR-11
     - The north band was too thin for the APB and status-table nets.
     - medium
     - Each SRAM's controller sits at its SRAM and the ring is gone.
     - top-level global route without overflow, floorplan check
   * - DR-12
     - The scan swap after synthesis moved a partition from 62% to about 66% utilization.
     - medium
     - Utilization counts every flop as its scan flop.
     - floorplan check (``scripts/check_floorplan.py``)
   * - DR-13
     - Raising ``SORT_WINDOW`` to 20 only to reach a cell count would add logic for size.
     - low
     - No change. The window is set once at the first synthesis within its range and cells are never added.
     - first-synthesis cell counts in ``runs/``
   * - R2-1
     - Header 6 after five lost packets needed five skip markers ahead of clusters arriving every 2 cycles, with no
       store in front of the sorter.
     - high
     - A skip is one close item with a count. The fragment writer reserves its trailer words at once (P-1).
     - ``test=errors`` (skips of 1, 3 and 5 with line-rate clusters right after the header)
   * - R2-2
     - sky130's status SRAM has byte masks, but a partition's done update had 12 flags across byte boundaries.
     - high
     - Each partition owns two whole bytes (6 done, 6 error, a 4-bit tag of the event's ID) and writes both, so no
       update needs a read on either kit.
     - testbench on the sky130 netlist (reference synthesis)
   * - R2-3
     - 16-entry trigger queues closed intact events as missing in a burst of 24 triggers 4 cycles apart.
     - high
     - One 64-entry trigger table per partition, indexed by sequence number, with a head for each link. It can't
       overflow, since at most 64 events pend.
     - ``test=dr08`` (24 triggers 4 cycles apart, 8 clusters a link, nothing missing)
   * - R2-4
     - The uplink's 2.19 ns output budget has to hold the clock insertion from a ``clk`` pin at the far end of the
       east edge.
     - high
     - ``clk`` and ``rst_n`` are placed on the east edge beside the uplink pins, and the uplink port flops are
       checked against the budget with insertion counted. The tree, balanced to the partitions' latency, still
       clocks them too late.
     - ``make uplink-budget`` on the routed top: passes since the early clock branch of REV-1 (run ``top-route-5``);
       from release 1.0.1 the sign-off's port timing of the uplink outputs against the pin
   * - R2-5
     - An APB reset cleared the held address and data while the captured request could still commit.
     - medium
     - Address, data and direction are held in flops without reset that load only for a new access, and neither side
       starts an access after its reset until it has seen the other side idle.
     - ``test=dr09``
   * - P-1
     - A skip of n events writes n trailers, one a cycle, while the new packet's clusters keep arriving. Past about
       16 plus twice ``SORT_WINDOW`` skipped events the sorter's window fills while its output waits, and clusters
       of the new packet are dropped.
     - low
     - Fixed. A close of n events takes the writer one cycle and reserves its n trailer words. The trailers are
       written later, in event order, in cycles that clusters leave free, from a 64-entry event store. The writer no
       longer stops its input, so no skip within the 64 pending events loses a cluster.
     - ``test=link_errors`` (skips of 6 to 29 packets with 10 line-rate clusters behind the header)
   * - P-2
     - At the measured partition size (2.6 mm2 at 62%, against 0.88 mm2 planned) a 3:2 die at 64% top utilization
       leaves a north band of 0.2 mm for the top's SRAMs and an east column of 0.1 mm or less. In run
       ``top-place-2`` 440 to 730 nets crossed each cut of the column against about 280 tracks, and global routing
       overflowed by 95,000 tracks.
     - high
     - The band goes. The partitions fill the die's height (181 rows) and the top's SRAMs stand along the east edge
       in a column of about 0.39 mm, pins facing west into the column's logic. This changes the plan's floorplan,
       not its units.
     - top-level global route without overflow (run record)
   * - REV-1
     - After the first full pass, the top's tree, balanced to the partitions' latency, clocked the 65 uplink output
       flops 3.70 ns after the ``clk`` pin, and ``up_data`` missed its 65% output budget by 2.525 ns once the
       insertion counted. The sign-off's port check counts from the mean clock arrival and passed it.
     - high
     - The output flops take ``clk`` from the pin through an early branch of two buffer levels, with an insertion
       limit of 1.0 ns at the slow corner derived in :doc:`spec`. Their outputs are constrained against the pin's
       edge, and the head and pop paths into them are repaired for the skew between the branches. ``up_ready``
       capture and the 3-cycle stop rule are unchanged. Release 1.0 kept the sign-off's check of the uplink output
       delays open, because the limits then counted them from the mean arrival. From release 1.0.1 the limits count
       them from the pin (``against = "pin"``), and from release 1.5 ``up_ready`` too, behind a delay line that the
       hold repair builds.
     - ``make uplink-budget`` at the slow and fast corners (run ``top-route-5``: +0.757 and +1.487 ns) until release
       1.0.1, then the sign-off's sdc and timing items of the top; the bench's skid check in every run
   * - REV-2
     - The shift-mode constraints carried the functional 6.25 ns crossing bound on ``rst_n``, which the reset
       synchronizers' test bypass extends to every register, so flat timing in shift mode failed by 4.67 ns. The
       partition's views held ``scan_mode`` at 0, so the top's shift-mode timing never saw that path.
     - high
     - The scan protocol holds ``rst_n`` and ``apb_presetn`` high while the chains shift and through the capture,
       and moves them only with the clocks stopped, so the shift-mode constraints hold both at 1. The partition
       writes a timing view for each mode at the slow and fast corners, and the top's timing after the tree reads
       the view of each scene's mode. The sign-off reads one view a corner, which holds both modes' paths.
     - ``make flat-timing`` in both modes at every corner
   * - REV-3
     - Each flow ended at its finish stage, so the last violations had no scripted place to be fixed on the routed
       database.
     - medium
     - An ECO stage after the finish stage at each level repairs setup and hold on the routed database with
       incremental routing, extracts again and writes every layout file, and the equivalence proof runs on its
       netlist.
     - ``make part-route`` and ``make top-route``, which end with it
   * - REV-4
     - ``make help`` listed ``signoff``, but no such rule existed.
     - medium
     - ``make signoff`` rebuilds both levels to GDS, runs the sign-off at each level with ``--record``, then our own
       checks, and fails on any miss that ``signoff/pending`` does not list.
     - its record in ``runs/``
   * - REV-5
     - A partition synthesizes to 61,687 cells and 14,470 registers at ``SORT_WINDOW`` 4, so the die at the frozen
       62% and 64% utilization is 12.34 mm2 against the 7 mm2 allocation.
     - high
     - Three area-recovery attempts at the flop storage, each judged at synthesis and placement: the event store in
       a two-port SRAM (11.68 mm2), latches for the 64-entry stores (11.09 mm2, off the scan chains) and the expiry
       pointer once at the top (12.11 mm2). None meets the allocation and none is adopted, each for the reason in
       its run record. The two changes that move storage were reviewed first, cases C1 and C3 below. Release 1.1
       adopts the reviewed changes of rows D2, D3 and D6 after the storage audit, for a die of 11.50 mm2. Release
       1.2 adopts the second designs of rows D1 and D4 and the close FIFO of row D5, each modelled and reviewed
       before its RTL (rows D1R and D4R), for a die of 8.67 mm2. The storage audit run again on that design finds
       mostly storage that the function needs.
     - runs ``area-1`` to ``area-6``, ``storage-audit``, ``storage-audit-2``, ``make-signoff-3`` and
       ``make-signoff-4``; the allocation stays open
   * - C1-1
     - Event store in SRAM: with a flop in front of the macro, a close's record write and the trailer fetch's read of
       the same entry meet at one edge, whose result the IHP macro leaves undefined.
     - high
     - The record is presented to port A in the close's own cycle, and the fetch reads only events before
       ``close_seq``.
     - ``area-1`` bench runs; not adopted
   * - C1-2
     - The trailer fetch did not count reads in flight, so four or five entries could arrive for three places and a
       trailer would be lost.
     - medium
     - Credits count waiting and in-flight entries, at most three. The first bench run also stopped on the writer's
       queue assertion, which was fixed.
     - ``area-1`` bench runs; not adopted
   * - C1-3
     - A close with nothing owed could let the length path see its written bit one cycle early and send length 0.
     - medium
     - An event waits for its length only from the cycle after its trailer write.
     - ``area-1`` bench runs; not adopted
   * - C1-4
     - One length read in flight gives one length every 3 to 4 cycles a link, against 2 today, so short events drain
       slower after a stall.
     - medium
     - Up to three length reads in flight into a three-entry queue. The run with minimal packets after a stall was
       not written.
     - not adopted
   * - C1-5
     - ``RM_IHPSG13_2P_64x22_c2`` is outside the kit family that the memory table lists, and its read budget was not
       given.
     - medium
     - The macro is in the installed kit with LEF, Liberty at three corners and GDS. Its read flops sit at its pins.
     - not adopted
   * - C1-6 to C1-9
     - The wrapper's width, undefined read cycles, the SRAM count rising from 28 to 52, the north row's grid, halos
       and outline, and the estimate's multiplexer count.
     - low
     - The wrapper is 12 bits wide with the padding inside the IHP wrapper. The rest was left with the change.
     - not adopted
   * - C3-1
     - Expiry pointer at the top: the new unit's reset and reset values were not stated, and on the top's ordinary
       reset the pointer would run 4 cycles ahead instead of 2.
     - medium
     - The unit is on the trigger input's reset, which leaves reset at the same edge as the partitions.
     - ``area-3`` uplink traces equal the baseline's in all twelve runs; not adopted
   * - C3-2 to C3-5
     - The TIMEOUT timing rests on an unstated cycle relation, a dead register write stays, the new port adds 32
       wires along the column, and the saving is small.
     - low
     - Traces compared with the baseline, the broadcast removed, the column's growth counted in the die figure.
     - not adopted
   * - D1-1
     - Fragment writer without its event store, lengths read back from the buffer by a scanner: the scanner starts on
       a fragment only once its trailer is written, so the length of the last link to close reaches the reader
       after the event's ``evt_go``, and a lane idles about 25 cycles inside an event whose last fragment holds 32
       clusters (``test=dr03`` allows 34 uplink cycles for such an event, the change takes about 57).
     - high
     - Not adopted. The length path needs the lengths counted as words are written, or the close reported only
       once the scanner has passed its trailer, and the reader's length queue depth stated; then a second review.
       The event stores stay (0.44 mm2 a partition, ``storage-audit``) and are what keeps the die over 7 mm2.
     - not adopted
   * - D1-2 to D1-5
     - Two reads per word halve a link's drain after an uplink stall; a skip of 63 blocks the scanner behind 63
       queue entries; the events 2 to n of a close would lose their trailer words; pipelined scanner reads can meet
       the word being written.
     - medium, low
     - Left with D1-1.
     - not adopted
   * - D1R-1
     - Second length design (length word, head cursor): the cursor's read of each close's first word takes the
       link's one read port, so a lane streaming that link loses a cycle for every close the link makes meanwhile.
     - high
     - The latest close's first word is kept in a register, and the cursor reads the buffer only for a close two or
       more behind, in a cycle without a lane read. No wait flag or hold rule was built, because a lane read always
       has the port and lanes read only fragments already reported. In simulation the reader stops with an error if
       the walker waits for a length inside an event (seen to fire on a mover slowed to one length in 32 cycles).
     - ``test=dr03`` (192 clusters in 98 uplink cycles, bound 98, as before), ``test=workload`` (1.9794 clusters a
       cycle), the walker check silent in all twelve runs, the replay cases and the stall cases (run
       ``length-path-1``). Replay case ``d1r1_streamed`` gives the review's case: on every streamed link the
       cursor's buffer read waits 11 to 25 cycles behind a lane read with 4 to 11 closes waiting, and the walker
       check stays silent.
   * - D1R-2
     - With one trailer word for every pending event kept free, the length words cut the room for clusters: 128
       words when all 64 pending events hold clusters, and ``test=dr08_burst`` (24 events of 8 clusters on every
       link) lost a cluster.
     - medium
     - The writer keeps 64 words less its closed events still in the buffer, counted from a released-event count
       that the reader sends with the release pointer. A cluster is written only if that many words stay free after
       it (two words for a fragment's first cluster). The interface (Clusters) and the specification state the two
       words a fragment with clusters takes and the rule. The reference model gives the buffer words of a fragment
       and the rule, and the stall case generator keeps its links below it.
     - ``test=dr06`` (216 clusters dropped against 210, flags and ``DROPPED`` checked), ``test=dr08_burst``,
       ``pending_from_60`` (208 words on link 3 of each partition), the model's unit tests, the length path model
       (reserve invariant; the planted one-word first cluster fails)
   * - D1R-3
     - A multiplexer between the lane's second request stage and the buffer's early-clocked address pins.
     - medium
     - The second stage sits in the link beside the buffer, and the cursor's request is loaded into it when the
       first stage holds no lane read, so the pins are driven by flops.
     - all twelve bench runs; routed partition of run ``make-signoff-4``: every read address pin is driven by a
       second-stage flop through hold buffers only, setup +5.037 ns at worst (run ``path-figures-1``)
   * - D1R-4
     - The rule that a core reset must follow scan was not in the interface, and the design needs it because shift
       writes the buffers at random.
     - medium
     - The interface (Resets) and the specification (Clocks, resets and modes) require a core reset after scan
       before any trigger or link byte. The buffers' enables are not gated with ``scan_en``. Release 1.2.1's
       netlist runs of ``scan_reset`` showed that chain 35 also leaves the APB bridge's ``pclk`` side stuck, so the
       interface now asks for both resets after scan.
     - the length path model's reset in any state over stale words; replay case ``scan_reset`` (a scan burst of 300
       cycles over held traffic, then both resets and a fresh start with counter and register reads). In RTL
       simulation the burst opens every clock gate and drives random inputs, and on the routed netlists, which the
       sign-off's gate-level runs use, the chains shift as well.
   * - D1R-5
     - The done unit's range write must wrap from entry 63 to 0 and write all 64 entries for a close of 64.
     - medium
     - The link reports the first entry and the entry after the last, modulo 64. Equal entries mean a close of 64,
       which writes all 64, and a first entry above the end wraps. The specification states both.
     - ``pending_from_60`` (links 8 and 20 skip across sequence numbers 63 and 64), ``test=link_errors`` (24 wrapped
       ranges, replay of a model case), ``test=dr08_burst`` (12). No stimulus can give a close of 64: a skip closes
       at most 63 events (the ID check takes the skip in 6 bits), a timeout run holds at most 3 (row D4R-6), and the
       sorter's join of two closes needs a full close FIFO (row D5). A display over all replay cases saw no close
       above 63. In release 1.2.1 the branch for equal entries was therefore never used. The link mask of release
       1.3 gives a close of 64: a link masked with 64 events pending closes them in one run. ``mask_race_drop``
       (``test=dr08_burst`` of the patched bench) masks link 3 while it holds all 64 pending events.
   * - D1R-6
     - The trailer is only a placeholder, and the specification's trailer and event store text no longer holds.
     - low
     - Every trailer carries the link's sequence number in 15:8, and both first words carry the further events of
       the close in 7:2. The specification's word table and link path text follow.
     - all twelve bench runs; no check reads the trailer's contents
   * - D1R-7
     - The model's cursor is one cycle slower than the design's timing table.
     - low
     - The RTL follows the model, not the table: the trailer goes into the write register one cycle after the
       decode. The model now also takes a close one behind from the register, as the RTL does. No read at a write
       edge depends on that cycle.
     - the length path model
   * - D1R-8
     - The claim that reports stay ahead of the builder rests on register plus queue equal to the lookahead plus one.
     - medium
     - The specification states the sizing rule (length register 1 and queue 4 against ``evt_go`` lookahead 4),
       and the reader checks in simulation that the walker never waits for a length.
     - the walker check in ``test=dr03``, ``test=up_ready``, ``test=dr06`` and ``pending_from_60``
   * - D1R-9
     - Every rate and occupancy figure came from the RTL without the cursor, and liveness was proved at 2 pending
       events only.
     - medium
     - The figures were measured again on the new RTL (run ``length-path-1``). Liveness is still proved at 2 pending
       events only.
     - ``test=workload``, ``test=dr03``, ``test=dr06``; the length path model
   * - D1R-10
     - Reports and ``evt_go`` come later, and each link sends more bits east.
     - low
     - Each link now sends a report (valid, two 6-bit entries, flag) and a close pulse east, and the reader sends an
       8-bit released-event count west with the release pointer. In the routed partition of run
       ``make-signoff-4`` the released counts have +2.943 ns of setup slack and the reports into the done unit
       +1.002 ns (run ``path-figures-1``).
     - the routed partition of run ``make-signoff-4`` (run ``path-figures-1``); ``test=workload`` and ``test=dr03``
       keep their rate figures (1.9794 clusters a cycle, 192 clusters in 98 uplink cycles)
   * - D1R-11
     - Room rule review: 64 pending events of 0 or 1 cluster with the buffer filled to the rule. Worked case: event 0
       of 150 clusters, then one cluster in every odd event. A close of n adds n words and n held events, so it
       leaves the room as it is. Events 1 to 39 keep their cluster, 41 to 63 lose it, and the buffer ends at 255
       words with every trailer in place.
     - none
     - The rule keeps 192 words plus the held events less the used words at 0 or more, and the held events are at
       most 64, so the used words stay at most 256.
     - replay case ``room_mix64`` (``DROPPED`` 12, flags on events 41 to 63, then 64 more events with
       ``TRIG_DROPPED`` 0); the reviewer's harness around the writer
   * - D1R-12
     - A burst at line rate on all six links of a partition with nothing read out: events 0 to 26 whole, event 27
       keeps two clusters, 28 to 63 lose all, and each buffer ends at exactly 256 words. A freed word is written no
       earlier than 3 cycles after its last read reaches the buffer.
     - none
     - A release only raises the room, and the path from the release to the write has five registers.
     - replay case ``room_line6`` (``up_ready`` low, ``DROPPED`` 220 on each of links 0 to 5, four triggers at the
       64-event limit dropped)
   * - D1R-13
     - The interface freed a word "when its event has been read out for the uplink", which the ports don't show.
       With ``up_ready`` low events still drain into the output FIFO, so the clusters dropped during a read-out
       depend on FIFO depths that the interface doesn't give.
     - medium
     - The interface (Requests that meet on one resource) now states the window in which a packet's clusters may be
       kept or dropped, and that ``DROPPED`` and the overflow error stay exact.
     - interface text; every replay case that fills a buffer holds the last link back, so nothing is read out during
       the fill and the model gives the drops exactly
   * - D1R-14
     - The released count wraps at 8 bits while the writer's copy is 3 cycles old. The held count (close count less
       released count) is the true count plus at most 3, so it lies between 0 and 67, never wraps and never goes
       negative. A late copy only lowers the room.
     - none
     - Holds while the pointer and the count take the same register stages. Retiming one of them alone would break
       it.
     - replay case ``room_fill`` (fills at released counts 0, 32 and 255); the reviewer's model of the counts
   * - D1R-15
     - With bit 5 of the writer's copy of the released count stuck at 0 (partition mutant 2 of release 1.2), the
       writer is less cautious: once 32 events have been released a fragment keeps 223 clusters instead of 191, and
       later trailers overwrite it. No run filled a buffer to the rule with that bit set.
     - medium (a gap in the tests, the RTL is right)
     - Fills to the rule at released counts 0, 32 and 255, which change the room for every stuck bit of both counts.
     - replay case ``room_fill``, which fails on that mutant (``link 0: event 32 cluster 80820000, expected
       80000200``) and on bit 4 of the reader's ``released_line`` stuck at 0
   * - D1R-16
     - A core reset with closes in flight: room, released count, release pointer, close count and write pointer all
       reset to consistent values, asynchronously, and no count crosses the reset.
     - none
     - The writer leaves reset one edge after the reader, when the reader has nothing to release.
     - replay case ``room_reset`` (four resets while links 0 to 5 drop clusters, then a fill from a fresh start:
       191 clusters kept, ``DROPPED`` 49), which also fails with the writer's drop count without reset
   * - D1R-17
     - The interface said that a fragment's first cluster takes two words. The RTL charges them to the first cluster
       written, so after a dropped first cluster the next one needs two as well, and a model written from the text
       would keep it.
     - low
     - The interface (Clusters) and the specification now say "the first cluster written into a fragment". The
       reference model follows the RTL.
     - replay case ``room_first_drop`` (both clusters of event 21 dropped, ``DROPPED`` 2); a version of it written
       from the old wording fails on the RTL
   * - D1R-18
     - The ``!room[9]`` term of the writer's free test can never change the result, because the room never goes
       negative.
     - none
     - Kept as a guard. A mutant that removes it is equivalent.
     - none possible
   * - D1R-19
     - The reader adds one to the released count for any release of a link in a cycle. Two releases of one link in
       one cycle would leave it one short, and an empty release passing a fragment still being read would free its
       words early.
     - none
     - A reading of the reader: a lane loads the next event's fragments only when both lanes are free after that
       cycle, so the two lanes never hold one link together; an empty release waits while a lane or the ready
       queue holds its link; and a lane's final read is always one it issues.
     - reading of ``clu_frag_reader``; replay cases ``d1r1_streamed`` and ``room_fill`` stream and release every
       link of partition 0 and fill to the rule afterwards
   * - D1R-20
     - The reviewer, who read only the writer, found that a sorter drop is counted in ``DROPPED`` but never sets the
       overflow error, and that the writer's 2-bit carry of drops could lose counts when both sources drop close
       together.
     - none
     - A reading of the sorter: its overflow register marks its own fragment's close with the overflow error. The
       sorter drops only when a cluster meets a full window in the one cycle its output is held after a close that
       flushes a cluster, which the specification now states, so it drops at most once a close. The writer drops at
       most one cluster a cycle, and only while a window drains (up to ``SORT_WINDOW`` + 1 cycles) does it get one
       every cycle, so the carry's backlog stays at 2 or less against its limit of 3. This is a reading, not a
       proof. The sorter's drop itself never happens: task ``nodrop`` of ``tests/proofs/sorter_in_link.sby`` proves
       by PDR that the sorter behind a link's receiver, ID check and expander never drops, with every input free.
     - reading of ``clu_sorter`` and ``clu_frag_writer``; the proof ``nodrop``
   * - D2-1
     - Expiry unit at the top and a status word without tags: the done flags would leave the status table.
     - medium
     - Each partition's byte keeps one done bit (bit 6) beside its six error flags. One done message sets all six of
       a partition's flags, so the bit carries the same information.
     - all twelve bench runs (the builder's done count); the status-table pipeline model
   * - D2-2
     - The links must never see a new trigger count with the old expiry pointer, which is then 65 behind.
     - low
     - From the init, the pointer passes three flops (pointer, output flop, partition port register), as many as
       the trigger count, so both change in the same cycle. The messages model was not extended for this case.
     - all twelve bench runs; ``dr07`` and ``dr08_burst`` at the ports
   * - D2-3
     - With the partitions' and the register block's ``TIMEOUT`` copies gone, every read of ``TIMEOUT`` must be
       answered from the top with the same value and the rule for values under 32, and a ``cfg_`` access to the
       partition's former address must still give one ``cfg_rvalid`` 3 cycles later.
     - low
     - ``TIMEOUT`` lives in the expiry unit, which the APB block writes (raising values under 32 to 32) and reads.
       The partition answers its former address with 0 after 3 cycles, like any unused address.
     - ``test=registers``, ``test=dr07``, ``test=link_errors``
   * - D3-1
     - 17-bit items and the sorter's single compare-and-insert stage: the one-cycle stage is argued only at a window
       of 4, and the window may be set up to 20.
     - medium
     - A trial at ``SORT_WINDOW`` 20, synthesized and placed, gives the sorter's worst path +1.003 ns at the slow
       corner with ideal clocks (77,010 cells). The specification asks for the timing to be checked again at any
       window above 4.
     - the trial placement at window 20 (run ``area-4``)
   * - D3-2
     - Without the writer's input register, the free-word test would sit in the cycle of the buffer write, while the
       buffer's clock arrives early.
     - medium
     - The SRAM's write enable, address and data stay registered in the writer, so the test ends at those flops.
     - placed and routed timing of the partition (``area-4``, ``make-signoff-3``)
   * - D4-1 to D4-4
     - Two shared header search ports: holding off timeout closes while a search is outstanding starves them, the
       head correction must count the link's own previous header, the two-word hold is too small for a round trip
       of 4 cycles, and the window argument rests on one entry every 2 cycles.
     - high, medium, low
     - The first design was not adopted. The second design (run ``header-search-design``) answers all four with
       fixed slots, search bases, a 3-cycle pointer lag and a 5-cycle hold, and is in the RTL.
     - the ``header_search`` model and its counterexamples, all twelve bench runs (run ``header-search-1``)
   * - D4R-1
     - A search base is written only by its own link's search. With 8-bit sequence numbers the base of a link that
       stays silent for about 190 triggers wraps back into the pending range, and the next search starts there and
       misses the events in front of it.
     - high
     - Every base follows the port's expiry pointer in every cycle. The design record costs it, and the spec states
       it (three 8-bit range tests and multiplexers a port).
     - the ``header_search`` model, which fails without the follow; replay case ``silent_300`` (four links silent
       for 302 triggers), which fails on the RTL with the follow removed (run ``header-search-1``)
   * - D4R-2
     - The design lagged the links' pointer by 3 more cycles against a spec that required pointer and count to
       arrive together, and did not say which count copy the port uses.
     - medium
     - The port's count and pointer copies are one register each behind the table, the same age. The links' test
       is the pointer minus the head (1 to 64), with no count, and the spec's paragraph on ``clu_expiry`` derives
       why it can't wrap.
     - all twelve bench runs, replay cases ``skip_63`` (64 pending) and ``silent_300``
   * - D4R-3
     - The upper edge of the timeout window, 16 ``TIMEOUT`` + 40, was not derived with the added lag and hold.
     - medium
     - The spec derives the close at the pins by 16 ``TIMEOUT`` + 3 cycles after the trigger, 1 cycle later than
       today's RTL.
     - replay cases ``unit_16`` (16 triggers in one unit, a long packet at line rate up to the window, unmatched
       2-byte packets at line rate on links of both ports) and ``close_fifo``. The case of a packet arriving
       across the bound is outside the bench's timing rules and was not run.
   * - D4R-4
     - The interface's ``TIMEOUT`` wording could be read as counting cut packets, and the meeting rule of a clear
       in the cycle of an increment assumed increments of 1.
     - medium
     - The interface counts every timed-out event, adds a run of n in one step, saturates at 0xFFFF and leaves n
       after a clear in the cycle of the increment. The register block adds the run's count.
     - ``TIMEOUT`` reads in ``test=dr07``, ``test=link_errors`` and the replay cases ``skip_63`` and ``unit_16``.
       Runs of 2 or more, a clear meeting such a run and saturation are not reached by any stimulus within the
       bench's timing rules, so ``make bench-regs`` drives the register block alone: runs of 5 and 2, a clear with
       a run of 3 and with a pulse, and 1,024 runs of 64 into saturation. It fails with the former clear rule and
       without saturation.
   * - D4R-5
     - The new registers had no reset values, and a stale delayed pointer after a core reset would time out events
       that were never triggered.
     - medium
     - The design record lists the reset value of every new register. All reset to 0, and the port is idle in the
       cycle by which the links leave reset later.
     - stall and reset case ``reset_in_search`` (core resets 2 to 10 cycles after headers of all 24 links),
       ``test=core_reset``, ``test=both_resets``
   * - D4R-6
     - The model has one link on the port, 2 entries and 2 pending events.
     - medium
     - ``make model`` adds the setting ``header_search_links2``: two links, one cluster a packet, safety only,
       because its liveness pass does not end in 300 s. The skip of 63 and three links with headers in one cycle are
       bench cases. A timeout run can't exceed 3 events, because the pointer moves one entry a cycle and a link's
       own events take at most 2 cycles in a row, so a run of 64 can't be produced.
     - ``make model`` (no error, 1,567,224 states in 107 s), replay cases ``skip_63`` (skips of 63 and 64
       timeouts on links of both ports), ``timeout_bit_5`` and ``reset_in_search``
   * - D4R-7
     - A first word with a wrong type code and the ID of pending event m would move the base past m if it were
       searched, and the later good header for m would be discarded.
     - medium
     - Only the first word of a packet with type code 10101 asks for a search.
     - replay case ``bad_type``, which fails on the RTL with the request ungated
   * - D4R-8
     - Whether a header that follows its trigger closely matches depends on the slot phase.
     - low
     - The shortest distance at which a header still matches is 2 cycles from the trigger to the header's last
       byte in the slot phase in which the port takes the request at once (1 and 0 cycles in the other two). The
       interface (Link processing rules) now states 2 cycles, and the specification derives it from the flops of
       both paths. The model and the bench keep their own margin of 16 cycles elsewhere.
     - replay case ``header_distance`` (every link of every partition at every slot phase, 4 times each, at 2
       cycles). It fails with the port's copy of the trigger count one register later, which no other case
       notices.
   * - D4R-9
     - The writer paragraph did not list the later events of a timeout run among the events of a close of n.
     - low
     - The spec lists them, and says that they repeat the first event's flags, overflow included.
     - none needed (not visible at the ports)
   * - D4R-10
     - The search timing and the area saving were estimates.
     - medium
     - Synthesis of the partition before and after (run ``header-search-1``): 7,065 cells, 234 registers and
       0.075 mm2 fewer, the ports' worst estimated path at -0.354 ns against a partition worst of -0.977 ns on a
       writer path. After layout (run ``make-signoff-4``) the partition has 39,125 cells, and the ports' worst
       setup paths are +0.880 ns (port 0) and +1.012 ns (port 1) against a partition worst of +0.328 ns.
     - ``make synth-part``; the routed partition of run ``make-signoff-4`` (run ``path-figures-1``)
   * - D4R-11
     - The record said that six links send at most two headers a cycle.
     - low
     - Reworded: at most one header a link every 3 cycles, and all six can arrive in one cycle.
     - text only
   * - D5-1 to D5-2
     - Close FIFO of ``SORT_WINDOW`` + 1: a full window followed by timeouts one a cycle leaves ``SORT_WINDOW`` + 2
       closes waiting, and above a window of 7 the bound passes today's 8 entries.
     - medium, low
     - Adopted at ``SORT_WINDOW`` + 2 after release 1.1, so the depth follows the window and D5-2 cannot arise. The
       sorter reports a close joined in a full FIFO as an error in simulation. At synthesis a partition has 180
       registers and 837 cells fewer.
     - the sorter and merge model (no error at windows 2 to 8, the overflow at + 1), the replay case
       ``close_fifo`` (6 closes waiting on 20 links, fails at + 1), all twelve bench runs and the other replay
       cases (run ``close-fifo-1``)
   * - D6
     - Register block copies: the answer must still come 3 cycles after the request.
     - low
     - One read register holds the addressed value, and the answer register follows it.
     - ``test=registers``, ``test=core_reset``
   * - G1
     - The die figure of the proposal kept the east column's width while the die gets shorter.
     - medium
     - The floorplan derives the column from the top's area at 64%, and the die of release 1.1 follows from it
       (``flow/README.rst``).
     - the top's floorplan stage (``make-signoff-3``)
   * - E-1
     - A mask that applies while a header waits in the ID check's hold. With head 20 and trigger count 23, the run
       closes 20 to 22 and the head becomes 23. The header for event 20 is then acted on from its old search result,
       skips 61 and opens event 84, so the link closes events that were never triggered and its later packets land
       64 events late.
     - high
     - While the link is masked, its ID check empties the hold and the word pointers, in the same cycle in which its
       pointer takes the trigger count. Only events acted on before that count.
     - ``mask_hold`` in ``test=core_reset`` of the patched bench: eight rounds with a header's last byte from 5
       cycles after T to 2 before it. With the hold left full, the case fails on its first counter read.
   * - E-2
     - After an unmask, a packet for an event that the mask closed. The port's base for the link was still behind the
       head, so the search found the closed event, the skip came out as 63 and every later fragment landed 64 events
       late.
     - high
     - The search port keeps a copy of each link's mask bit and, while it is set, loads the link's base with the
       table's trigger count, which equals the head that the run leaves. Such a header then finds nothing and is
       discarded (``PROTOCOL``).
     - ``mask_stale`` in ``test=both_resets`` and ``mask_pending`` in ``test=dr01`` of the patched bench. With the
       base left behind, both fail with a fragment that ends without its clusters.
   * - E-3
     - The proposal's outcomes did not match the sketch: clusters in the hold are lost, a header acted on just before
       the mask still counts, ``DROPPED`` can rise after the write, and the closes come 0 to 2 cycles apart.
     - low
     - The interface defines the cut at one cycle T at the pins, with T's window against ``apb_pready``, and lists
       each outcome under "Requests that meet on one resource".
     - ``mask_pending`` (a packet paused across the write), and ``mask_race_trigger``, ``mask_race_header``,
       ``mask_race_skip``, ``mask_race_drop`` and ``mask_race_timeout``, each swept across T one cycle a round
   * - E-4
     - A decode "like the counters" would make 0xC04 to 0xC0C of each slot, and 0xD74 to 0xD7C, aliases of
       ``LINK_MASK`` without ``apb_pslverr``.
     - low
     - The top decodes ``LINK_MASK`` only at word offset 0 and for links 0 to 23. Every other address in the range
       ends with ``apb_pslverr``.
     - ``mask_registers`` in ``test=apb_reset`` of the patched bench: all 24 registers, their unused bits, and
       ``apb_pslverr`` beside each link, at 0xBFC, 0xD74 to 0xD80 and 0xDFC
   * - F-1
     - A mask set while a packet arrives. The proposal cleared the flag on every close that the mask makes, so the
       cut fragment came out with part of its clusters and no flag, the same as a complete one. Software can't find
       the cut events: T is known only to within 9 cycles and the uplink never sees it.
     - high
     - The timeout flag is cleared only while ``expired_by_mask`` is set and the link has no open fragment. The run
       that cuts a packet keeps the flag for every event that it closes, as release 1.3 did, since one close covers
       the cut fragment and the events behind it. One more ``or2`` a link from the group beside its ID check.
     - ``mask_cut_flag`` of the metal-fix bench: a packet cut after 4 clusters and a half, and after its header
       alone, with events pending behind it, and the same write with no packet arriving (no flag). With the
       proposal's RTL the cut rounds fail, as do those of ``mask_mixed`` and ``mask_race_cut``.
   * - F-2
     - A cut fragment that lost a cluster to overflow. The writer adds the overflow flag to the close, and the done
       unit writes it on every event of the mask's first run, which the proposal's interface denied.
     - medium
     - With F-1 the run that cuts a fragment carries the flag anyway, and a run without an open fragment has no
       clusters, so its overflow flag stays clear. The interface now says so.
     - ``mask_cut_overflow`` of the metal-fix bench: uplink stopped, a packet cut after ``DROPPED`` rose (both
       events flagged), then a link whose last fragment overflowed masked with nothing arriving (no flag)
   * - F-3
     - The specification justified one flag for a close of n > 1 by "a join's are overflows", which is undefined, and
       a mask run without a flag could meet a flagged skip or framing close one cycle earlier.
     - medium
     - The writer takes every close on its own and never joins two, so each close keeps its own flag. The
       sentence now says that.
     - ``mask_race_cut`` of the metal-fix bench: a packet streams across the write, with framing and skip closes
       one cycle before a mask close without a flag, each cut cycle's clusters and trailer bits checked
   * - F-4
     - A read of ``REVISION`` ORs the value into the read data, which must be 0 at that address. It is, because the
       address takes no partition branch, but the documents did not say it.
     - low
     - The specification states that the access ends in DECODE with data 0.
     - ``revision_registers`` of the metal-fix bench: ``ID`` then ``REVISION``, a write to it, a read at 0x017, and
       reads right after answers that leave bits 1:0 set (a counter read of 3 rather than 0xFFFF, which would take
       65,535 counts) or end with ``apb_pslverr``
   * - F-5
     - ``apb_pslverr`` at 0x014 also comes from a core reset, so it alone does not tell 1.3.1 from 1.3, and 1.2.1
       from 1.3 not at all. The register table gave a reset value of 1 for a wired register.
     - low
     - The interface has "Telling the releases apart" (``ID``, then ``REVISION``, then ``LINK_MASK``), the reset
       column says none (reads 1), and the masked-links rule says "every later fragment".
     - ``revision_resets`` of the metal-fix bench: reads under the core reset alone, reads started 0, 4 and 12
       cycles after ``rst_n`` rises, and reads cut by an APB reset alone, each followed by one that must give 1
   * - F-6
     - The RTL clears bit 8 of the item register in every cycle with ``expired_by_mask``, the gates only at its D
       pin. They differ if the register has a clock gate, and a cluster item written then would lose bit 8.
     - low
     - The item register has no clock gate (its enable is a multiplexer at D), so both are the same next state, and
       equivalence decides it. The hold is empty whenever ``expired_by_mask`` is set, so no cluster item can be
       written then.
     - the sign-off's equiv and rtl checks and our own equivalence proof at the partition; ``mask_hold`` and the mask race cases
   * - F-7
     - The proposal named no sign-off configuration, frozen table or targets of its own, and no timing figures for
       the new gates, and did not rule out the flow's repair, which adds cells.
     - medium
     - The specification names ``signoff/clu_part_metal.toml`` and ``signoff/clu_top_metal.toml`` with their
       ``[frozen]`` tables and goals (no cell added, removed, resized or moved), and the stage runs no repair. The
       README gives the slack of the changed paths from the metal runs.
     - the sign-off's frozen check at both metal levels; the timing figures in the README's Release 1.3.1 section

Power plan of release 1.4
-------------------------

The review read the section Power of the specification as first written. Its rows P-1 to P-19 are named in this
section alone; the plan review's rows P-1 and P-2 above keep their names, and other documents call these the power
review's rows. Rows P-3, P-8, P-11, P-16 to P-19 changed
that section or the interface before the RTL was final. The last column names the case or check that covers each row, and
what it does not cover.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P-1
     - Link ends a packet, then idles long, then resumes (front end, ID check delay line). P-B shifts the ID check's delay line "only while it or its input holds an event". A receiver event is a word,
       a packet end or a framing error (Link path). If "holds an event" is taken from the word valid bits, the
       packet end behind the last word freezes in the line when the link goes idle and is acted on only when the
       next packet arrives, so the fragment closes late or by the timeout. The hold must stay exactly 5 cycles for
       every event (Link path). The receiver's state (``hunting``, ``in_packet``, ``half``, packet number) must
       also load on the ID check's discard request and on ``masked`` (Link mask), which arrive in cycles without a
       byte.
     - medium
     - Rule for the RTL: the line's enable is the OR of every event kind's valid bit in every stage and at the
       input, plus ``masked`` (which empties the hold). The receiver's enable includes the discard request and
       ``masked``, not only the byte valid.
     - Stall and reset case ``idle_after_end``: packet ends before idles longer than the timeout, clean and on an
       odd byte, and packets paused for longer than the timeout.
   * - P-2
     - Writer after a long idle on its link while the reader frees its buffer. The writer's room register is computed one cycle ahead from the write pointer, the closed-event count and
       the reader's release pointer and released count, which cross the strip in 3 stages (Link path). These are
       "counters ... only when they can change" (P-B). If the room register or the crossing stages are gated by the
       writer's own items, the releases made during the idle are not seen, and the first cluster after the idle is
       tested against a stale room and dropped (``DROPPED`` and the overflow flag, interface Clusters).
     - high
     - Rule for the RTL: the room register's enable covers a change of any of its inputs (items, release pointer
       copy, released count, closed-event count). A crossing stage loads when its input differs from it, or carries
       its own valid beside the data at the same delay.
     - Stall and reset case ``room_after_idle``: buffers filled with 191 clusters and with 64 fragments of 2, then
       191 clusters at line rate once the events have left, none dropped.
   * - P-3
     - Reader's read line and the head cursor's buffer read in a cycle without a lane read. P-B loads the reader's line and length queues "only while they hold a valid entry". Taken as written, an
       empty stage never loads. The second stage also takes the cursor's read when the first stage holds no lane
       read (Partition), so its enable must include the cursor's request. Without it a cursor two or more closes
       behind decodes a stale buffer word, and lengths, pulses and trailers go wrong.
     - high
     - Change the plan's text to "while it or its input holds a valid entry". Rule for the RTL: the second stage's
       enable is first-stage lane read OR cursor read request OR its own valid (to clear the SRAM enable).
     - Stall and reset case ``skip_40_short``, with the lanes idle and with lanes streaming. ``owed_trailers`` skips
       40 events before packets of 12 clusters.
   * - P-4
     - ``LINK_MASK`` set and cleared while the ID check, search port and pointer copies are gated. While ``masked`` is set, the link's expiry-pointer copy loads the trigger count and the port's base loads the
       table's count, and both must equal the head cycle for cycle (Link mask, rows E-1 and E-2). These registers
       load every cycle today, so they fall under P-B. An enable taken from "the delayed pointer moved" misses the
       count's changes under the mask, and the mask then closes nothing until the timeout. The cut rules also rest
       on the exact cycles c + 2, c + 3, c + 4 and c + 5 from the commit, and on ``expired_by_mask`` following
       ``masked`` by one cycle.
     - high
     - Rule for the RTL: ``masked``, the port's mask copy and ``expired_by_mask`` stay ungated. The pointer copy and
       the bases load when their next value differs from the held one (or stay ungated), so the mask's source
       switch and the unmask cycle are covered.
     - Stall and reset case ``mask_timeout_255`` (``TIMEOUT`` 255, mask set 2 cycles before to 2 after a header's
       last byte and a trigger, cleared around a trigger, packets for closed and open events after the unmask).
       ``mask_race_header``, ``mask_race_trigger``, ``mask_cut_trigger`` and ``mask_stale`` cover the same at
       ``TIMEOUT`` 64.
   * - P-5
     - Expiry unit and other timers gated "when they can change". The look-ahead of the ages of the pointer's entry and the next (Top) changes on a unit tick, a pointer move,
       the 64-event jump, a stamp written into either entry, and a ``TIMEOUT`` write if it holds the compare result.
       After a quiet spell with nothing pending, the next trigger is stamped into the pointer's own entry. A
       look-ahead gated by tick and move alone keeps the old stamp and times the event out at once. A ``TIMEOUT``
       write must apply from the cycle after its commit (Top). The unit prescaler and the search port's slot counter
       (0, 1, 2) change every cycle, and gating them would shift their phase, which sets the 2-cycle header rule
       (Partition).
     - high
     - Rule for the RTL: the expiry pointer, distance counter and look-ahead load on the OR of all the causes above.
       The 16-cycle prescaler and the slot counters are never gated.
     - Stall and reset case ``expiry_quiet`` (a trigger after 300 quiet units, a ``TIMEOUT`` write from 255 to 32
       over events aged 10 to 200 units, 70 triggers), ``last_timeout`` and ``header_distance`` (headers 2 cycles
       after their trigger at every slot phase). Headers 0 and 1 cycles after their trigger are not played,
       because the interface leaves their outcome free.
   * - P-6
     - Error counters that saturate, ``TRIG_DROPPED``, ``EVENTS_SENT``, ``PENDING``. A counter gated "when it can change" must still open for a clear at saturation, because a clear in the
       cycle of an increment leaves the increment (interface, Requests that meet on one resource). ``TIMEOUT`` adds
       up to 64 in one step and saturates at 0xFFFF. The specification's Pipeline section says counters are behind
       ``clu_icg`` already, so P-B may only add the saturation term to them.
     - medium
     - Rule for the RTL: enable = clear OR (step non-zero AND value below 0xFFFF). Saturated means equal to 0xFFFF,
       and a step that would pass it still loads 0xFFFF.
     - Not covered. No case saturates ``TRIG_DROPPED`` or ``PROTOCOL``: that takes at least 65,536 cycles of
       triggers or 196,608 cycles of packets, against the stall and reset bench's watchdog of 20,000 cycles and its
       speed of about 2,000 cycles a second on release 1.4's RTL. A clear in the cycle of an increment can't be
       placed from the ports, because the clear's cycle is not visible there. Release 1.4 leaves the gates of
       these counters as release 1.3.1 had them (clear or increment) and adds only the gated ``TIMEOUT`` amount,
       which ``skip_63`` (64 timeouts in one step), ``close_fifo`` and ``unit_16`` read back.
   * - P-7
     - SRAM read-data flops gated by the registered read strobe. A read in cycle n gives data in n + 2 (Memories), so the data flop must load at the end of n + 1. The
       macro's own enable flop is high in n, so used directly it opens the gate one cycle early and the flop takes
       the previous output. The strobe must cover every read source of the port (lane and cursor reads, status
       polls, the FIFO read-ahead). "The macro holds its output between reads" is not given by the documents for
       either kit, and it only matters if some consumer reads the flop after n + 2. On sky130 the wrapper retimes
       falling-edge data, so the gate sits inside each kit's wrapper with one enable port (requirements, port
       requirement 1). The macro-to-flop path has under 0.5 ns (Memories), and a gate now drives that flop's clock.
     - medium
     - Rule for the RTL: enable = the macro enable delayed one cycle, one new scan flop per read port, placed in both
       wrappers. The RTL states for each wrapper that the data flop is read only in n + 2. A reset in n + 1 leaves
       the flop stale, which is harmless under that rule. Time the macro-to-flop path again at the slow and fast
       corners.
     - Stall and reset case ``reset_after_read`` (core resets at four cycles while every read port is busy,
       reads after the release, back-to-back FIFO reads as ``up_ready`` rises), on the RTL with the IHP wrappers.
       The sky130 wrappers and both kits' netlists are not run with it.
   * - P-8
     - ``up_ready`` falls for 3 cycles (stop latency, at most 3 words). P-E gates "the FIFO's uplink register", while the plan says it leaves the stop loop alone. The uplink flops
       are that loop's end (Top, output FIFO). If ``up_valid``'s enable is the pop condition, it stays high with the
       old word when the ready flop falls, and the framer takes one word many times (interface, Uplink). These 65
       flops sit on their own branch with an insertion limit of 1.0 ns of the 1.25 ns left (Timing budget). A gate
       adds a cell to it, and its enable comes from the ready flop on the main tree, so it loses the same skew as
       the data paths that already lose about 3 ns. Whether the trace holds ``up_data`` in cycles without
       ``up_valid`` is not stated.
     - high
     - Take the 65 uplink flops and the head's pop path out of P-E. If ``up_data`` is ever gated, its enable is the
       current pop with no added register, and the trace compare must say whether it checks ``up_data`` when
       ``up_valid`` is low.
     - Stall and reset case ``ready_phases`` (``up_ready`` low for 1 to 4 and 100 cycles at every phase of the
       head, at most 3 words after a fall, each word once). The uplink's port timing against the pin at both
       corners is the sign-off's timing.
   * - P-9
     - Long uplink stop while the event builder is gated. With the builder and reader gated, returning ``frag_credit`` and arriving done messages have to be taken.
       A credit counter gated on "lane word sent" loses the returns, and the lanes stop for good once the stream
       FIFOs have drained. The done queue's input register must take every message, and at most 2 follow a fall of
       ``done_ready`` (Partition ports, Top). Both are counters or queues in P-A or P-B.
     - medium
     - Rule for the RTL: credit counters load on send OR return. The top's input registers from the partitions
       and the partitions' port registers stay ungated.
     - Stall and reset case ``full_stop`` (output FIFO, stream FIFOs and done queue full, then released) and
       ``pending_from_60``. ``done_ready`` falling with 2 messages in flight is inside the block and is not driven
       on its own.
   * - P-10
     - Full window at line rate, and an empty window (P-C). The compare is combinational and the entries shift in the same cycle (Link path), so the "compare networks'
       registers" are not named. At the input edge the window is empty while the expander's output register holds a
       cluster, and it must be inserted in that cycle. At the output edge the last entry's valid must clear. A close
       into an empty window still goes into the close FIFO, and the merge keeps a close's flags and count while it
       flushes. The Pipeline section says the sorter entries are gated already, and P-A also names the sorters, so
       P-C may save nothing.
     - medium
     - The plan names P-C's registers. Rule for the RTL: enable = any entry valid OR input valid (cluster or close).
       The merge's enable includes a close at its input. Count P-C only on registers outside P-A and outside the
       existing gates.
     - Stall and reset case ``window_edges`` (a cluster and a close into an empty window, early pop, a close that
       flushes a held merge cluster), ``close_fifo`` (close FIFO at ``SORT_WINDOW`` + 2), ``merge_boundary`` and
       ``merge_edges``. Items at the writer's input are not compared cycle by cycle, only the uplink.
   * - P-11
     - Scan shift and capture through each new gate. The plan says every register is clocked in shift and capture with ``scan_en`` as test enable. In capture
       ``scan_en`` is low, so a group is clocked only when its functional enable, computed from the shifted state,
       is high. That is workable (the gate is modelled for pattern generation and its enable cone gets tested), but
       the sentence is wrong. New registers (strobe delays) must join the chains, which are kept within one flop of
       each other.
     - medium
     - Change the text: shift clocks every register, capture follows the functional enables. New registers are scan
       flops on the existing chains, balanced. The gate's latch is not on a chain.
     - ``make scan-shift-part`` and ``make scan-shift-top`` (shift through every chain from an unknown start).
       Capture patterns with a gated group's enable low and high are not covered.
   * - P-12
     - ``rst_n``, the partition's retimed reset, the links' extra stage, ``scan_mode`` bypass. The gate's latch has no reset. It takes the enable in the low phase before the first edge after release,
       so that enable must come from reset registers. An enable read from a flop without reset (pin and line
       registers, SRAM data, APB address and data) makes the gated clock unknown in the four-state run after reset.
       The pin registers and the stage behind them have no reset and must take a byte after the fourth edge while
       the link logic is still in reset (Clocks, resets and modes), so they stay ungated, as the plan says. Reset
       synchronizers must never be gated.
     - medium
     - Rule for the RTL: every enable is a function of reset registers, or ANDs a no-reset term with a reset valid
       bit. Synchronizers, pin and line registers are never gated.
     - ``make xprop-top`` (four-state run of the synthesized netlists after reset). Stall and reset cases
       ``room_reset`` (a trigger in the first cycle the core takes), ``reset_in_window`` and ``reset_in_search``
       (resets inside packets, not in each cycle of one). A reset through the pins under ``scan_mode`` with the
       clocks stopped is not covered.
   * - P-13
     - APB access while the core is in reset, and APB reset, with the read data gated (P-E). While the core is in reset an access ends at once with ``apb_pslverr`` and read data 0 (interface, Resets and
       Requests that meet on one resource). If the ``pclk`` read data register is gated by "acknowledge seen", that
       path never opens it, and the previous access's data show. A gate enable that reads a signal of the other
       clock before its synchronizer puts a crossing into the gate's latch. The address and data flops without
       reset must keep loading only for a new access (Top).
     - medium
     - Rule for the RTL: the read data register loads on the acknowledge OR on the reset-ended access (or is cleared
       with it). No enable reads the other domain except through its synchronizer.
     - Stall and reset case ``apb_in_reset`` (reads started inside a core reset and in flight when it asserts,
       after reads of data other than 0). ``mask_resets`` and ``revision_reads`` cover a committed write followed by
       an APB reset. An APB reset in the middle of an access is not played.
   * - P-14
     - Enable timing and added latency. A gate's enable must settle before the gate's clock, which is earlier than its flops' clock by the subtree
       behind it. Late load conditions (the writer's one-compare space test, the search port's first hit, the
       sorter's insert) lose that time. Retiming an enable adds a cycle, and several latencies have no slack: the
       mover's 1 + 4 = 4 + 1 (Partition), 2 messages after ``done_ready`` falls, the mask's c + 2 to c + 5, and the
       5-cycle hold. An enable taken straight from a partition input port also spends the one-hop boundary budget.
     - medium
     - Rule for the RTL: no enable is retimed. A late condition is split, with the gate on its early part and the
       multiplexer kept for the late part. No enable comes from a port before its port register.
     - The sign-off's timing (clock-gating setup and hold in ``func`` at the slow and fast corners) and
       ``make flat-timing``. The reader's wait error on the workload is not checked.
   * - P-15
     - Clock tree rebuilt with the gates (P-D). The gates add insertion in the partitions, and the top's tree is balanced to the partitions' latency (Timing
       budget), so the top's registers clock later. The paths from the FIFO head into the uplink flops already lose
       about 3 ns to the branch skew, and that grows. A gate shared across the strip spreads one gated subtree
       along it. The plan does not say whether release 1.4 is a new freeze with new partition abstracts or an ECO
       on the frozen databases.
     - medium
     - State how release 1.4 is built. Share a gate only within one link's area or one unit's placement. Derive the
       head-to-uplink path margin again from the new insertion.
     - ``make flat-timing`` and the sign-off's timing, with the uplink's port budget against the pin. The mean
       register clock arrival is not compared with the release's figures by any check.
   * - P-16
     - Power figures that double count or do not add up. 3,793 registers at 6.7 uW come to 25.4 mW, more than the 25.1 mW of all 7,984 registers, and the 4,191 behind
       gates add 2.9 mW more. So the 6.7 uW figure holds part of the tree, and P-D's 1.2 uW a register then counts
       it twice. P-A counts 7 x 0.7 = 4.9 uW a register (8.7 mW for 1,772, given as 8 mW) but leaves out the 0.7 uW that a shut register still
       takes, which gives (6.7 - 0.7) x 0.7 = 4.2 uW, about 7.4 mW. The new gates' own clock power is not counted,
       and 0.74 mW of the 38.05 mW is not named in the breakdown. Counters, FIFOs and sorter entries are gated
       already (Pipeline), yet P-B and P-C count them.
     - medium
     - List each row's registers by group from the release netlist, once, outside the present gates. Use one
       per-register figure from run ``power-1.3.1`` with the tree in or out, not both. Subtract each new gate's power
       and set a smallest group size from it. Name the 0.74 mW.
     - The sign-off's power of release 1.4 and ``make power-signoff``'s breakdown by group, unit, clock gate and
       register group.
   * - P-17
     - Top target against the partition target. The top's own part is 186.29 - 4 x 38.05 = 34.09 mW. With every partition at the 32.3 mW limit, the top's
       158.3 mW leaves 29.1 mW for its own part, 5 mW below today, while P-E offers 1 to 2 mW. So "the partition
       decides both figures" holds only for a partition at or below about 31.3 mW (P-E at 1 mW).
     - medium
     - Set the partition's target to (158.3 - (34.09 - P-E))/4, about 31.3 mW, or find the rest at the top.
     - The sign-off's power at the top, with ``make power-signoff``'s table of the top's own part and each
       partition.
   * - P-18
     - Power measurement and the function reference. The saving is real only if the run's activity passes through the gates, from a netlist simulation or from the
       enables' activity, and not a clock assumed to toggle every cycle. The plan does not say which. The uplink
       trace alone does not see counters, ``PENDING`` or APB answers, which P-B changes. P-B also makes registers
       hold values that differ from the reference where unread, so the equivalence checker cannot compare the two
       releases. "The fold's RTL" is not defined in the documents (release 1.3.1 with its three patches?).
     - medium
     - State the power method. Add APB read data and ``apb_pready`` cycles and the partition boundary (done
       messages, ``cfg_`` answers, lane words) to the compared traces. Name the reference release and how its RTL is
       built.
     - The sign-off's power, and ``make trace-compare`` for the uplink traces of every bench run against the fold's
       RTL. The traces hold the uplink only, so APB read data, ``apb_pready`` cycles and the partition boundary are
       not compared cycle by cycle. The stall and reset bench checks the APB read data of its cases against the
       model on both releases' RTL.
   * - P-19
     - Telling release 1.4 apart. ``REVISION`` gives n for release 1.3.n only (interface, Registers and Telling the releases apart). Release
       1.4 is not distinguished from 1.3.1 at the ports.
     - low
     - The interface states what 0x014 reads in release 1.4.
     - Stall and reset case ``revision_reads`` (and the main bench's ``revision_resets``).

Enns-CLU interface
==================

Enns-CLU takes 24 hybrid links, one trigger port and an APB3 slave port, and sends built events on a 64-bit uplink.
This page gives everything that can be seen at those ports: signals, word formats, registers, ordering rules, and what
each reset does. A testbench written from this page alone must be able to check the block. The design behind the ports
is in :doc:`spec`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 160 MHz (6.25 ns). Every port except the APB group is sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Minimum low time 4 ``clk`` cycles (25 ns).
   * - ``apb_pclk``
     - in
     - APB clock, 40 MHz (25 ns), asynchronous to ``clk``.
   * - ``apb_presetn``
     - in
     - APB reset, active low, asynchronous assertion. Minimum low time 2 ``apb_pclk`` cycles (50 ns).

Both resets may be asserted at any time, alone or together. Their effects are listed under `Resets`_.

Hybrid links
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``link_data``
     - 192
     - Byte of link i at bits ``8i+7:8i``.
   * - ``link_k``
     - 24
     - K flag of link i: the byte is a control character.
   * - ``link_valid``
     - 24
     - Byte of link i is present in this cycle. There is no backpressure.

A link carries at most one byte per cycle. A byte with ``link_valid`` high and ``link_k`` high is an *idle* (the hybrids
send the comma 0xBC, but any control byte is taken as an idle). Bytes with ``link_k`` low are data. Cycles with
``link_valid`` low carry nothing and are skipped, so a packet may have gaps.

A *packet* is the data bytes between two idles. Its bytes pair into 16-bit words, first byte in bits 15:8. The first
word is a header and every further word is a cluster. After reset, and after every discard, a link ignores data until
it has seen an idle (comma alignment).

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:11
     - type code, ``5'b10101``
   * - 10:4
     - L0ID
   * - 3:0
     - BCID

.. list-table:: Cluster word
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - 0
   * - 14:11
     - chip position
   * - 10:3
     - strip address within the chip
   * - 2:0
     - next-strip pattern: bit k set means strip address+k+1 is hit too

The line rate is one byte per cycle, so a link delivers at most one cluster every 2 cycles. The shortest packet gap
is one idle.

Trigger
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``trig_valid``
     - 1
     - A trigger in this cycle. Triggers may come in any cycle, back to back.
   * - ``trig_l0id``
     - 7
     - L0ID of the trigger.
   * - ``trig_bcid``
     - 4
     - BCID of the trigger.

Each accepted trigger opens one *event* and takes the next 8-bit sequence number, starting from 0 after a core reset.
At most 64 events may be pending, counted from the trigger until the event's trailer slot has been written to the
output FIFO. A trigger that arrives with 64 events pending is dropped: it gets no sequence number, increments
``TRIG_DROPPED``, and the packets sent for it are discarded as unmatched.

Every link is expected to send exactly one packet per accepted trigger, in trigger order. A header *matches* a pending
event when both L0ID and BCID are equal.

Link processing rules
---------------------

Each link keeps a pointer to its oldest pending event (its *head*). For each packet:

1. If the first word is a header that matches the head event, the packet becomes that event's fragment.
2. If it matches a later pending event (the first match in trigger order after the head), every event from the head up
   to the matching one is closed as *missing*, in order, ``SKIPPED`` increments once, and the packet becomes the
   matching event's fragment.
3. Otherwise the whole packet is discarded and ``PROTOCOL`` increments. This covers a header with a wrong type code, a
   header that matches no pending event (stale, unknown or early L0ID, or no event pending), and a packet whose first
   word is a cluster or that ends after one byte.
4. If a word with bit 15 set appears after the header, or a packet ends with an odd number of bytes, the fragment is
   closed with the *framing* error, the rest of the packet is discarded, and ``PROTOCOL`` increments.
5. A packet that ends normally at its idle closes its fragment. A packet with a header and no clusters gives an empty
   fragment.
6. An event that is not closed within the timeout after its trigger is closed with the *timeout* error, whether its
   packet has started or not, and ``TIMEOUT`` increments once for every such event. If its packet is arriving, the
   rest of it is discarded.

A header can match an event only if its last byte comes at least 2 cycles after the cycle in which the event's
trigger was given. A header that ends earlier may find no pending event, depending on the cycle, and is then
discarded as unmatched (``PROTOCOL`` increments). Its event is later closed as missing by the link's next header or
by the timeout.

So every link closes exactly one fragment per accepted trigger, in trigger order, and no event stays open for longer
than the timeout. The timeout is ``TIMEOUT`` units of 16 cycles. An event whose trigger arrived in 16-cycle unit u is
timed out once the unit counter reaches u + ``TIMEOUT``, so its fragment closes between 16(``TIMEOUT``-1) and
16 ``TIMEOUT`` + 40 cycles after the trigger cycle.

Masked links
------------

A link whose bit in ``LINK_MASK`` is set is *masked*. The mask is meant for a hybrid that has stopped sending, or
sends garbage, so that its fragments no longer hold every event until the timeout.

- A masked link takes no bytes. Nothing from it reaches its buffer, and its four counters stay still (see below for
  ``DROPPED``).
- Every later fragment of a masked link is closed at once, empty and without an error flag, in trigger order. This
  covers the events that are pending when the mask is set and every later one, each of which is closed on that link a
  few cycles after its trigger. These closes are not counted in ``TIMEOUT``. Software knows from ``LINK_MASK`` which
  links are masked, so the trailer's flags keep meaning a fault on a live link. The one exception is the cut below.
  (Release 1.3 set the flag on every close of a masked link, see `Telling the releases apart`_.)
- A packet that is arriving when the mask is set is cut off as the timeout cuts one. Its words and its end count
  only if they reached the link's pins before the mask applied. The fragment keeps the clusters taken so far and
  gets the error flag, because its data can end anywhere in the packet. The mask closes it in one step together
  with the events that are pending behind it, and that close carries one flag for all of them, so those events get
  the flag too. A packet counts as arriving from the time its header has been matched to an event until its end,
  also when no word after the header has been taken.
- A write that leaves the bit as it is has no effect.
- When the bit is cleared, the link ignores data until it has seen an idle, as after reset, and then takes packets
  by the link processing rules for the events that are still open on it, which are those triggered after the mask
  last applied. A packet sent for an event that the mask has closed matches no pending event and is discarded
  (``PROTOCOL`` increments).

The write's effect is tied to one ``clk`` cycle T, counted at the pins, that lies between 25 and 17 cycles before the
first rising ``clk`` edge at which ``apb_pready`` is high for that write (20 cycles when ``apb_pclk`` is exactly a
quarter of ``clk``). A word or a packet end is taken when its last byte (for a packet end, the idle) reaches the pins
before T. When the bit is set, every later byte of the link is dropped. When the bit is cleared, events triggered up
to cycle T + 1 stay closed by the mask, triggers from T + 2 on are open, and the link takes data again after the
first idle that reaches the pins at T + 5 or later. Clusters taken before T can still be lost to overflow after it,
and are then counted in ``DROPPED``.

Clusters
--------

Each cluster is turned into module coordinates through the link's chip-order table, which maps the 4-bit chip position
to an entry with the fields below.

.. list-table:: Chip-order table entry (5 bits)
   :header-rows: 1

   * - Bit
     - Field
   * - 4
     - module row
   * - 3:1
     - slot of the chip along the row
   * - 0
     - reverse: the chip reads out against the module's strip order

The reset value of entry c is ``2c`` (row ``c[3]``, slot ``c[2:0]``, forward). With ``raw`` = {pattern, 1'b1} (bit k is
chip strip address+k) and ``h`` the highest set bit of ``raw``:

- forward chip: strip = slot*256 + address, mask = ``raw``
- reversed chip: strip = slot*256 + 255 - address - h, mask bit j = ``raw[h-j]`` for j <= h, else 0

Strips are 11 bits and wrap modulo 2048. Bit 0 of the mask is the first (lowest) strip and is always set.

Within a fragment the clusters are put in ascending (row, strip) order by a window of ``SORT_WINDOW`` entries (4 in
this design). The window's rule is exact, so a model can follow it: clusters enter in arrival order; when a cluster
arrives and the window already holds ``SORT_WINDOW`` clusters of the same fragment, the lowest of those leaves first,
then the new one is put in; at the fragment's close the rest leave in ascending order. Equal keys keep arrival order.
A fragment of at most ``SORT_WINDOW`` clusters is therefore fully sorted.

After sorting, two consecutive clusters A then B of one fragment are merged when all of these hold: same row, B's strip
is not below A's, they lie in different chip slots (strip bits 10:8 differ), B starts at most one strip past A's last
hit strip, and the union fits in 4 strips from A's first strip. The merged cluster keeps A's first strip, with mask
``A.mask | (B.mask << (B.strip - A.strip))``, and may merge again with the next cluster.

Each link's fragment buffer holds 256 words. A fragment with clusters takes two words besides its clusters, a length
word and a trailer, and an empty fragment takes one. Words are kept free for the trailers of the link's events that
are not closed yet: 64 less the link's closed fragments that have not been read out. A cluster is dropped when writing
it would leave fewer free words than that. The first cluster written into a fragment takes two words, because it also
takes the length word, and every later one takes one, so after a dropped first cluster the next cluster needs two
words. ``DROPPED`` then increments and the fragment gets the *overflow* error. A buffer word is freed when its event
has been read out for the uplink. For example, with nothing read out, a link can hold 64 fragments of 2 clusters each
(256 words), or one fragment of 191 clusters.

Uplink
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``up_valid``
     - out
     - 1
     - A word is transferred in every cycle in which it is high.
   * - ``up_data``
     - out
     - 64
     - Slot 0 in bits 31:0, slot 1 in bits 63:32. Slot 0 comes first in the stream.
   * - ``up_ready``
     - in
     - 1
     - Stop request from the serializer framer.

``up_ready`` low asks the block to stop. The framer can absorb 3 words after it lowers ``up_ready``, counting the
cycle in which it is low, so ``up_valid`` may be high in a cycle c only if ``up_ready`` was high in at least one of
the cycles c-3 to c. The block itself allows 2 words. While ``up_ready`` is high the block sends whenever it has data.
The block builds at most one event every 7 cycles, so while ``up_ready`` is high the uplink carries at most one event
every 7 cycles on average, and an event of up to 12 clusters costs 7 cycles. Events held in the output FIFO leave back
to back.

.. list-table:: Uplink slot (32 bits)
   :header-rows: 1

   * - Type (bits 31:30)
     - Slot
     - Fields
   * - ``2'b00``
     - empty
     - all zero
   * - ``2'b01``
     - event header
     - 29:22 sequence number, 21:15 L0ID, 14:11 BCID, 10:0 zero
   * - ``2'b10``
     - cluster
     - 29:25 link (0 to 23), 24 row, 23:13 strip, 12:9 mask, 8:0 zero
   * - ``2'b11``
     - event trailer
     - 29:24 zero, 23:0 error flag of each link (bit i for link i)

Events leave in trigger order. Each event is its header slot, then its clusters, then its trailer slot, in slot order
(slot 0 before slot 1, word after word). Empty slots may stand anywhere and carry nothing. Each link's clusters keep
the order given under `Clusters`_. The interleaving between links is free. A link's error flag is set when its fragment
was closed as missing, by the timeout or by a framing error, or lost a cluster to overflow. A close by the link's mask
sets no flag, except the close that cuts an arriving packet (see `Masked links`_).

APB
---

APB3 slave on ``apb_pclk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out. Only word accesses are defined,
``apb_paddr[1:0]`` is ignored. Unused bits read 0 and writes to them are ignored.

Every access takes wait states while it crosses to ``clk`` and back. It *commits* in the ``clk`` cycle c in which the
core captures its request from the synchronizer, and the table below ties c to P, the first rising ``clk`` edge at
which ``apb_pready`` is high for the access. A read returns the register's value in cycle c + k, and a write or a
clear takes effect at the end of that cycle, so a count that increments in the same cycle reads the increment
afterwards. The last column is the longest wait from the rising ``apb_pclk`` edge that first samples ``apb_psel`` high
to the one at which ``apb_pready`` rises.

.. list-table:: APB access timing
   :header-rows: 1

   * - Registers
     - c before P (``clk`` cycles)
     - k
     - Longest wait (``apb_pclk`` cycles)
   * - ``CHIP_ORDER``, counters, ``LINK_MASK``
     - 15 to 23 (18 when ``apb_pclk`` is exactly a quarter of ``clk``)
     - 3
     - 5
   * - ``ID``, ``TIMEOUT``, ``TRIG_DROPPED``, ``PENDING``, ``EVENTS_SENT``, ``REVISION``, unused addresses
     - 9 to 14 (10)
     - 1, and 2 for the clears of ``TRIG_DROPPED`` and ``EVENTS_SENT``
     - 4

The wait counts from the later of the edge that first samples ``apb_psel`` high and the fifth rising ``apb_pclk`` edge
after ``apb_presetn`` rises, so it is 9 (8) when ``apb_psel`` is already high then. It is one cycle longer for an
access that follows the previous one without an idle cycle, or whose ``apb_psel`` is first sampled at the third rising
edge after ``rst_n`` rises.

The counts follow the pins with a fixed delay, each given as the end of the cycle in which the count changes.

.. list-table:: Count latency
   :header-rows: 1

   * - Count
     - Changes at the end of cycle
   * - ``PROTOCOL``, ``SKIPPED``
     - n + 10, where n is the cycle of the last byte of the deciding word or idle: the first word, the skipping
       header, or the idle that ends a one-byte or odd packet
   * - ``TIMEOUT``
     - x + 10, where x is the first cycle whose bytes the timeout discards at the pins (for an event without a packet
       in flight, its close as `Link processing rules`_ bounds it)
   * - ``DROPPED``
     - n + 17, where n is the cycle of the last byte of the cluster that pushes the dropped one out of the sort
       window, or 17 to 20 cycles after the packet's closing idle for its last 4 clusters
   * - ``PENDING`` up, ``TRIG_DROPPED``
     - t + 1, where t is the trigger's cycle
   * - ``PENDING`` down, ``EVENTS_SENT``
     - the cycle in which the event's trailer slot is written to the output FIFO, 5 cycles before it can leave on
       ``up_data``

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x434C5531
     - Block identifier. Writes are ignored.
   * - 0x004
     - ``TIMEOUT``
     - RW
     - 64
     - Bits 7:0, event timeout in units of 16 cycles. A value below 32 is stored as 32, so the timeout can't be
       under 512 cycles or off.
   * - 0x008
     - ``TRIG_DROPPED``
     - RO, write clears
     - 0
     - Bits 15:0, triggers dropped at the 64-event limit, saturating.
   * - 0x00C
     - ``PENDING``
     - RO
     - 0
     - Bits 6:0, events pending now. Writes are ignored.
   * - 0x010
     - ``EVENTS_SENT``
     - RO, write clears
     - 0
     - Bits 15:0, event trailers written to the output FIFO, wrapping.
   * - 0x014
     - ``REVISION``
     - RO
     - none (reads 1)
     - Bits 1:0, one more than the number of metal-only fixes on the current base layers (1 in this release).
       Writes are ignored. Releases 1.2.1 and 1.3 end an access to this address with ``apb_pslverr`` high.
   * - 0x400 + 0x40 L + 4 c
     - ``CHIP_ORDER``
     - RW
     - 2c
     - Bits 4:0, entry c (0 to 15) of link L's chip-order table (L from 0 to 23).
   * - 0xA00 + 0x10 L + 4 k
     - counters
     - RO, write clears
     - 0
     - Bits 15:0, counter k of link L, saturating at 0xFFFF: k = 0 ``PROTOCOL``, 1 ``SKIPPED``, 2 ``TIMEOUT``,
       3 ``DROPPED``. Events that time out together are added in one step, so ``TIMEOUT`` can rise by up to 64 in
       a cycle.
   * - 0xC00 + 0x10 L
     - ``LINK_MASK``
     - RW
     - 0
     - Bit 0, link L (0 to 23) is masked (see `Masked links`_). The neighbouring words (0xC04 + 0x10 L to
       0xC0C + 0x10 L) and the addresses above 0xD70 are not registers.

Any other address ends the access with ``apb_pslverr`` high, reads 0 and changes nothing.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter is read in the cycle in which it increments
     - The read returns the value before the increment.
   * - A counter is cleared in the cycle in which it increments
     - The counter reads the increment afterwards (1, or n for n events that time out together). No event is lost.
   * - A chip-order entry is written while clusters of that chip are arriving
     - A cluster whose last byte reaches the pins before a cycle S uses the old entry, later ones the new entry. S
       lies between 28 and 20 cycles before the first rising ``clk`` edge at which ``apb_pready`` is high for that
       write (23 when ``apb_pclk`` is exactly a quarter of ``clk``).
   * - ``TIMEOUT`` is written while events are pending
     - The new value applies to every pending event from then on, measured from each event's own trigger. Events
       that the new value makes overdue are closed one a cycle from the commit on, all within 128 cycles after the
       first rising ``clk`` edge at which ``apb_pready`` is high for the write.
   * - A trigger in the cycle in which the 64th pending event ends
     - The trigger is accepted if the event's trailer was written to the output FIFO in an earlier cycle, else it is
       dropped.
   * - Several links of a partition close the same event in one cycle
     - All closes are taken. The partition reports the event once, when its last link has closed it.
   * - Two partition lanes, or several partitions, finish an event together
     - The event's clusters may leave in any interleaving between links, and the trailer follows all of them.
   * - A link's packet arrives while an earlier event E of that link is being read out of its buffer
     - E's words count as used for every packet that ends at the link's pins before E's last fragment has ended on
       every link, and as free for every packet that starts after E's trailer slot has left on the uplink. Clusters
       of packets in between may be kept or dropped. ``DROPPED`` always counts exactly the clusters lost, and exactly
       the fragments that lost one get the overflow error.
   * - ``LINK_MASK`` is set while a packet of that link is arriving
     - Words and the packet end whose last byte reaches the pins before T are taken, later bytes are dropped, and
       the fragment is closed with the clusters taken and with the error flag, as are the events pending behind it
       on that link. Whether a trigger within two cycles of T is closed with the cut fragment, and flagged, or
       after it, without the flag, is free.
   * - ``LINK_MASK`` is set while a header of that link is matched or skips
     - A header whose last byte reaches the pins before T is acted on as usual (``SKIPPED`` or ``PROTOCOL`` count),
       and its fragment is then cut by the mask. A later header is dropped and counts nothing.
   * - ``LINK_MASK`` is set in the cycle of a trigger, or with events pending
     - Every event pending on that link, and every later one, is closed without the link's error flag, in trigger
       order, unless a packet of that link is arriving (row above). With 64 pending, all 64 close at once.
   * - ``LINK_MASK`` is set when a trigger is dropped at 64 pending
     - ``TRIG_DROPPED`` increments. The dropped trigger's packet is discarded as unmatched (``PROTOCOL``
       increments) if its header reaches the pins before T, and is dropped without a count otherwise.
   * - ``LINK_MASK`` is set near an event's timeout
     - An event whose timeout bound (see `Link processing rules`_) ends before T is closed by the timeout and
       counted. One whose bound starts after T is closed by the mask and not counted. Between these the count is
       free. A close that is counted has the link's error flag. One that is not counted has none, unless it cuts an
       arriving packet.
   * - ``LINK_MASK`` is set while an event of that link is being read out
     - No effect on the event. Fragments already closed are read out unchanged.
   * - ``LINK_MASK`` is cleared
     - See `Masked links`_: triggers up to T + 1 stay closed, later ones are open, and data counts from the first
       idle at T + 5 or later.
   * - APB access while the core is in reset
     - It ends with ``apb_pslverr`` high and changes nothing. Read data are 0.

Resets
------

``rst_n`` low resets the whole core domain at once. While the core is in reset, links and triggers are ignored,
``up_valid`` and ``up_data`` are low, and APB accesses end with ``apb_pslverr``. The core leaves reset at the fourth
rising ``clk`` edge after ``rst_n`` rises (two synchronizer stages at the top and two more in each partition), with
every register at its reset value, no event pending, and the next sequence number 0. Triggers and link bytes up to
and including that edge are ignored.

The APB side takes the core reset at the first rising ``apb_pclk`` edge after ``rst_n`` falls, or at the second when
``rst_n`` falls within a flop's setup time of the first. An access that is still waiting at that edge, or whose
``apb_psel`` is first sampled there, gets ``apb_pready`` with ``apb_pslverr`` and data 0 in the next cycle, and one
whose ``apb_pready`` is already high completes with its answer. An access ends with either its whole answer or the
error, never a mixture. After ``rst_n`` rises, an access whose ``apb_psel`` is first sampled high at one of the first 2
rising ``apb_pclk`` edges ends with ``apb_pslverr``, and every later one is answered. Edges before the third rising
``apb_pclk`` edge after ``apb_presetn`` rises do not count, since the APB side samples ``apb_psel`` only from then. The
count is 3 when ``rst_n`` rises within the synchronizer's recovery time of the first edge.

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

Read ``ID`` first. If that read ends without ``apb_pslverr``, the core is out of reset, and a read of ``REVISION``
right after it gives the release: data 1 without ``apb_pslverr`` for releases 1.3.1, 1.4 and 1.5, and ``apb_pslverr``
for an earlier one, unless a core reset came in between. Release 1.3 then answers a read of ``LINK_MASK`` (0xC00)
without ``apb_pslverr``, and release 1.2.1 ends it with ``apb_pslverr``.

From release 1.4 on, ``REVISION`` counts the metal-only fixes on one set of base layers. Each new set reads 1, and
each metal-only fix on it adds one (a release 1.5.1 would read 2). Release 1.4 has new base layers with release
1.3.1's function, and release 1.5 new ones again, which differ only in the core reset's crossing to the APB side (see
`Resets`_) and in ``up_ready``'s timing at the pin. Both read 1, and software need not tell them apart. The value is
made of tie cells in the layout, so a metal-only fix sets it by moving ties.

``REVISION`` is wired and has no reset. A read of it returns 1 in every access that completes without
``apb_pslverr``, so while the core is in reset, and in the access that the core reset's end can still catch, it ends
with ``apb_pslverr`` and data 0 like any access. ``apb_presetn`` alone does not touch it.

``LINK_MASK`` is a core register: ``rst_n`` clears it, also in the cycle after a write to it, and ``apb_presetn``
alone keeps it. A ``LINK_MASK`` write that had committed before an APB reset takes effect, as below.

``apb_presetn`` low resets the APB domain alone: ``apb_pready`` and ``apb_pslverr`` fall and the core keeps running.
While ``apb_presetn`` is low no access is taken: ``apb_pready`` stays low, and an access whose ``apb_psel`` is still
high when ``apb_presetn`` rises starts then. An access that had committed (see `APB`_) before the APB reset
reached that point completes inside the core (a write takes effect, read data are
discarded). One that had not committed is dropped and has no effect. After ``apb_presetn`` rises, a new access is
accepted at once and waits (``apb_pready`` low) until the core side has finished any access committed before the reset.

Both resets together give the effect of each. Under ``scan_mode`` the resets reach the registers straight from their
ports.

Scan shift and capture write the fragment buffers and the ``apb_pclk`` registers at random. After scan, ``rst_n`` and
``apb_presetn`` must both be asserted (each for its minimum time) before any trigger, link byte or APB access. A core
that has not been reset since scan may send any data, and an APB access before ``apb_presetn`` may never end.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_mode``
     - 1
     - Test mode: reset synchronizers are bypassed. Low in functional operation.
   * - ``scan_en``
     - 1
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``, ``scan_out``
     - 36
     - Chains 8p to 8p+7 run through partition p, chains 32 to 35 through the top. Chain 35 holds the ``apb_pclk``
       registers.

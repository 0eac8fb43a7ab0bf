Enns-CLU specification
======================

Enns-CLU is the cluster unpacker of the strip-tracker concentrator. It takes 24 hybrid links, turns each link's
packets into sorted, merged clusters in module coordinates, keeps them in one fragment buffer per link, and builds
events in trigger order onto a 64-bit uplink. The core runs at 160 MHz at the slow corner (IHP SG13G2,
1.08 V, 125 C). The same RTL is synthesized for sky130 as the reference, with its own wrappers. What is seen at the
ports is specified in :doc:`interface`; this page is the plan behind it.

The design has two levels. ``clu_part`` is a link-group partition serving 6 links, hardened once and placed four times
(``u_part0`` to ``u_part3``, partition p serving links 6p to 6p+5). ``clu_top`` holds the four partitions and the
shared logic.

Pipeline
--------

Each link delivers at most one 16-bit word every 2 cycles, so each per-link unit may spend 2 cycles on a cluster.

.. list-table::
   :header-rows: 1

   * - Unit
     - Where
     - Function
   * - ``clu_link_rx``
     - per link
     - input registers at the pins, comma alignment, word assembly, packet start and end, framing errors
   * - ``clu_id_check``
     - per link
     - holds events for the header search, opens and closes fragments, skips, timeout runs, discards
   * - ``clu_expander``
     - per link
     - chip position, address and pattern to row, strip and mask through the chip-order table
   * - ``clu_sorter``
     - per link
     - window of ``SORT_WINDOW`` clusters, ascending (row, strip) within a fragment, closes kept in order
   * - ``clu_merge``
     - per link
     - merges clusters that touch across a chip boundary
   * - ``clu_frag_writer``
     - per link
     - writes clusters, length words and trailers into the fragment buffer, trailer reservation, head cursor,
       fragment lengths
   * - ``clu_link``
     - per link
     - the six units above and the link's fragment buffer
   * - ``clu_search_port``
     - two per partition
     - searches the headers of three links against the trigger table, with a search base for each link
   * - ``clu_trig_table``
     - per partition
     - 64 pending events (L0ID, BCID) indexed by sequence number, the trigger count and the expiry pointer's port
       register
   * - ``clu_part_done``
     - per partition
     - places each close's error flag on its events, reports each event once all six links have handed it over,
       with the six error flags, in event order
   * - ``clu_frag_reader``
     - per partition
     - streams the partition's fragments of each requested event on two lanes under credits
   * - ``clu_part_regs``
     - per partition
     - chip-order tables and error counters on the ``cfg_`` bus
   * - ``clu_trig_in``
     - top
     - trigger port registers, sequence numbers, pending count, status init, broadcast
   * - ``clu_expiry``
     - top
     - ``TIMEOUT``, time stamps of the 64 pending events and the expiry pointer for all four partitions
   * - ``clu_status_table``
     - top
     - two single-port 256x32 SRAMs with their controller: init, done updates, polls
   * - ``clu_event_builder``
     - top
     - stream FIFOs, completion tracking, ``evt_go`` issue, header, lane merge, trailer
   * - ``clu_out_fifo``
     - top
     - two two-port 256x32 SRAMs as one 256x64 FIFO and a 4-word head at the uplink pins
   * - ``clu_apb_regs``
     - top
     - APB3 slave on ``pclk``, crossing to ``clk``, top registers, ``cfg_`` bus master

``SORT_WINDOW`` is a parameter of package ``clu_pkg``, accepted from 4 to 20. It was set once, at the first synthesis,
to the value within that range whose partition comes nearest 29,000 cells (see the README for the figure).

Every unit is written for one clock edge per stage. Clock gates (``clu_icg``) enable the sorter entries, the tables,
the counters, the FIFOs and the wide pipeline stages. SRAMs, clock gates and synchronizers sit behind wrappers with the
same module names for both kits (``rtl/ihp/``, ``rtl/sky130/``).

Link path
---------

``clu_link_rx`` registers ``link_data``, ``link_k`` and ``link_valid`` in flops at the pins. It hunts for an idle
after reset. It numbers packets (2 bits), and the ID check names the packet in every discard request, so a request
that arrives late can never cut into the next packet. It then pairs data bytes into words and tells the ID check about each word (with a flag for the packet's
first word), each packet end, and a framing error when a packet ends on an odd byte.

``clu_id_check`` follows the rules of :doc:`interface` (Link processing rules). Its head is an 8-bit sequence number.
The pending events of the link are the sequence numbers from its head up to, not including, the partition's trigger
count. A link does not search its headers itself. ``clu_search_port`` compares a header with all 64 entries of the
partition's trigger table at once and takes the first match within the pending range, for three links in fixed
slots (see Partition). The ID check holds every receiver event for exactly 5 cycles, the longest round trip to the
port, and acts on it at the end of the hold, in receiver order and at the receiver's spacing. A header is acted on
from its search result: the skip is the found entry number less the head's low 6 bits, modulo 64, and the matched
event is the head plus the skip. Only the first word of a packet with type code 10101 is searched. Any other first
word is discarded without a search.

The ID check sends the expander a stream of *items*, at most one a cycle:

- a cluster, with its raw chip position, address and pattern
- a close, with a count and a flag set. The count is 1 for an ordinary close and the number of skipped events for
  a skip, so one item closes every event that a header skips.

An item is 17 bits, a close bit and a 16-bit word, in every register from the ID check to the writer.

.. list-table:: Item word (16 bits)
   :header-rows: 1

   * - Item
     - Bits
   * - cluster, from the ID check
     - 15 zero, 14:11 chip position, 10:3 address, 2:0 pattern
   * - cluster, from the expander on
     - 15 row, 14:4 strip, 3:0 mask, as in the fragment buffer
   * - close
     - 15:11 zero, 10:7 flags (bit 7 missing, 8 timeout, 9 overflow, 10 framing), 6:0 count

Its timeout closes wait for a free cycle, since link items have priority. The link's own events take at most 2 cycles in
a row, so a timed-out event is closed within 2 cycles after the link's copy of the expiry pointer passes it. A timeout
close takes every event from the head up to that pointer in one item, with the timeout flag and a count, and adds the
count to the link's ``TIMEOUT`` counter. The test is the pointer minus the head, modulo 256, from 1 to 64. A header
closes at most one run of skipped events, a packet end or framing error closes one fragment, and each cluster gives one
item, so a link gives at most 2 items in any 2 cycles.

The close flags are *missing*, *timeout* and *framing*. The writer adds *overflow*.

Link mask
~~~~~~~~~

The mask reuses the timeout run. Each link retimes its ``LINK_MASK`` bit once beside its logic (``masked``), because
the bit comes from the register block at the east end. While ``masked`` is set, three things happen in every cycle:

- The receiver is forced to hunt (``hunting`` set, ``in_packet`` and ``half`` cleared), so it gives no word or packet
  end, and after the mask clears it waits for an idle as after a discard.
- The ID check empties its hold and its word pointers. A header still in the hold would otherwise be acted on from a
  search made before the run below, and its skip would reach past the trigger count (review row E-1).
- The link's copy of the expiry pointer is loaded with the partition's trigger count instead of the delayed pointer.
  The timeout run then closes every event from the head up to the newest in the next cycle, and each later event one
  cycle after the table holds it. A flop that follows ``masked`` by one cycle (``expired_by_mask``) marks the runs that the mask made. Their count is
  not added to ``TIMEOUT``. From release 1.3.1 the item register's *timeout* flag bit is held clear while that flop
  is set and the link has no open fragment, so such a close carries no flag. The hold is empty in exactly those
  cycles, so the timeout run is the only item that can be written then. The run that cuts an open fragment keeps the
  flag for every event that it closes (review row F-1).

The search port keeps its own copy of each link's mask bit, and while it is set, the link's base is loaded with the
table's trigger count. The base then equals the head that the mask's run leaves, cycle for cycle, so after an unmask a
header for an event that the mask closed lies below the base and finds nothing (review row E-2). When the mask clears,
the link's pointer returns to the delayed expiry pointer, which is then at most 68 behind the head, so the run test
(1 to 64) sees a distance of 188 or more and cannot fire.

Counted from the ``clk`` cycle c in which the APB write commits, the request reaches the partition's port register in
c + 2, the register bit changes at the end of c + 3 and ``masked`` at the end of c + 4. The last receiver event acted
on came from bytes at the pins in c - 3, and the first run closes the events that the table holds in c + 5. The
commit lies 18 cycles before ``apb_pready`` is seen high in simulation with ``apb_pclk`` at a quarter of ``clk``, and
15 to 23 cycles before it with free-running clocks, which gives the interface's window for T = c - 2. With every bit
clear none of this logic acts, and the uplink is the same cycle for cycle.

``clu_expander`` reads the link's chip-order table (a 16-to-1 multiplexer on the table's flops in ``clu_part_regs``)
and computes row, strip and mask as :doc:`interface` gives. It takes 2 stages. Closes pass unchanged.

``clu_sorter`` keeps ``SORT_WINDOW`` entries in ascending key order, the head first. Each entry has a valid bit,
an *open* bit, the row, the strip and the mask. Entries of closed fragments rank ahead of every open entry, and
within each group the key is (row, strip). So entries of fragments already closed always leave first, and a new fragment's clusters never mix with an older one's (design review
DR-01). A cluster from the expander's output register is compared with every entry, and the entries shift to take it
in the same cycle, behind any equal keys. This cycle was timed at a window of 4 only. A larger window adds compare
fanout and shift depth to it, so its timing must be checked again.

A close does not enter the window. It goes into the sorter's close FIFO (``SORT_WINDOW`` + 2 entries) with the
number of entries that were open at that moment, and every open bit is cleared in the same cycle. The sorter's output
then gives, in order, each closed fragment's entries and then its close. An early pop (a cluster arriving when all
``SORT_WINDOW`` entries are full) sends the head out first. The output is one item a cycle and is held only in the
cycle after the merge takes a close that flushes a cluster, so the window cannot overfill with older entries: a
closed fragment drains at one a cycle while a new one fills at most one every 2 cycles. The sorter drops a cluster
only if it meets a full window in a cycle in which the output is held. It then marks its own fragment's close with the
overflow error and pulses its drop output, which the writer adds to ``DROPPED``. Such a drop never happens: a proof
with the link's inputs free shows it (``tests/proofs``, task ``nodrop``), and no bench run reaches it.

The FIFO's depth comes from the worst case, a full window whose close is followed by timeouts one a cycle. The window
drains one entry a cycle and the merge holds the sorter's output for one cycle to flush its cluster ahead of the
close, so a close arrives in each of those ``SORT_WINDOW`` + 1 cycles while none leaves, and with the window's own
close ``SORT_WINDOW`` + 2 wait. From then on one close leaves every cycle. The sorter and merge model checks this
bound.

``clu_merge`` holds one cluster and merges the next into it when :doc:`interface` allows. A close flushes the held
cluster first, so it leaves the merge one cycle late, and only its flags and count are kept meanwhile. The output is
one item a cycle.

``clu_frag_writer`` works straight from the merge's output register. It takes one item every cycle, so it never holds
the merge, and writes at most one buffer word a cycle. Every fragment with clusters starts with a *length word*: its
first cluster is written one word on and the word before it is kept as the length word's place, so the write pointer
steps by 2. A close of n events also takes one cycle. It writes the close's *first word* (the length word of a
fragment with clusters, or the first trailer of an empty one), moves the write pointer past n trailer places, the
first right behind the fragment's clusters, and reports the close to ``clu_part_done`` with its error flag, its first
event and the event after its last, both modulo 64, from the writer's own event count. A close
of n > 1 is a skip (its events are missing) or a timeout run, and the writer never joins two closes into one, so one
flag serves the close. From release 1.3.1 a run that the mask makes has no flag, unless it cuts an open fragment,
and then all of its events have the flag. The write port takes a cluster first, then a close's first word, and a trailer of the head cursor only in a cycle
without an item from the merge, so the trailer's turn never waits for the space test.

The *head cursor* beside the writer takes the closes up in order. It keeps its own event count, its close count and
the address of the next close's first word. The latest close's first word is also kept in a register, so a cursor
one close behind decodes it at once. A cursor two or more closes behind reads the word from the buffer in a cycle
without a lane read, and the word was written at least two edges before. From the first word the cursor knows the
fragment's length L and the n events of the close. For each event in turn it writes the owed trailer in a cycle
without an item (none for the first event of an empty close, whose trailer came with the close), loads the event's length into the length register (L for the first, 0 for the others), and sends one close
pulse. The next close starts L + 1 + n words on for a length word, or n for a first trailer. A link's report
therefore always comes ahead of its pulses, and a pulse always follows its length.

For example, a fragment of 8 clusters has its length word at address a and its clusters at a + 1 to a + 8. Its close
writes the length word (8, no further events) and keeps a + 9 for the trailer. One cycle later the cursor decodes the
word from its register, and in the next cycle without an item it writes the trailer, loads 8 and sends the pulse. A header that
skips 40 events gives one close of 40 whose first trailer says 39 further events. The cursor then writes the 39 other
trailers in free cycles and gives the reader 40 lengths of 0, while the packet behind the header is written behind
the 40 places as they come.

.. list-table:: Fragment buffer word (16 bits)
   :header-rows: 1

   * - Word
     - Bits
     - Written by
   * - cluster
     - 15 row, 14:4 strip, 3:0 mask (bit 0 set)
     - writer, as it arrives
   * - length word
     - 15:8 clusters of the fragment (1 to 191), 7:2 further events of the close (0 to 63), 1:0 ``2'b10``
     - writer, at the close, into the place kept at the first cluster
   * - first trailer of an empty close
     - 15:8 sequence number, 7:2 further events of the close (0 to 63), 1:0 zero
     - writer, at the close
   * - any other trailer
     - 15:8 sequence number, 7:0 zero
     - cursor, in a free write cycle

The sequence number is the link's own 8-bit count of the events it has closed. A fragment with clusters takes L + 2
words (length word, clusters and trailer), and an empty fragment its trailer only.

Each buffer keeps free words for the trailers of the link's events that are not closed yet. There are at most 64
pending events, and each of the link's closed events still in the buffer has its trailer place already, so the writer
keeps 64 words less the number of those closed events. A cluster is written only if that many words stay free after
it (two words for the first cluster written into a fragment, which also takes the length word, so a fragment whose
first cluster was dropped pays the two words at its next cluster), and otherwise dropped with the fragment flagged. The room left
is kept in a register one cycle ahead, less the words of that cycle's cluster, so the write decision is one compare. The free-word
count uses 9-bit write and release pointers, and the reader sends its count of released events with the release
pointer. Both cross the strip and are seen three cycles late, which only keeps more words free, because each released event
gives back at least one word. The reader releases a
fragment's words, length word and trailer included, when it has read the fragment.

Partition
---------

``clu_trig_table`` writes the L0ID and BCID of each broadcast trigger into entry ``seq[5:0]``. The table also keeps
the trigger count (the sequence number of the next trigger) and takes the *expiry pointer* from the top through its
port register. Every sequence number before the expiry pointer has timed out, and a link whose head lies before the
pointer closes its head with the timeout flag. An entry is written again only 64 events later, which the 64-event
limit at the top allows only after every link has closed it and its trailer has left for the uplink.

``clu_search_port`` searches the headers of three links, so a partition has two, port 0 for links 0 to 2 and port 1 for
links 3 to 5. Link 3p + k owns the port's cycles in which a slot counter (0, 1, 2) equals k, and the port takes its
request in that cycle, 0 to 2 cycles after the header word. The port then compares the header with the 64 entries and
registers the hits with the search start and the port's count. In the next cycle it masks the hits to the pending
entries, from the start up to the count (all 64 when the count is 64 ahead), takes the first hit at or after the start,
or else the first from entry 0, and writes it into the link's result register. Each link has a *base* in its port, the
sequence number after its last match. The search starts at the base, or at the port's copy of the expiry pointer where
the pointer has passed the base, and covers the events up to the port's copy of the trigger count. Both copies are one
register behind the table, so they have the same age and the pending count never exceeds 64. Every base follows the
pointer in every cycle, so the base of a link that stays silent for many triggers never wraps into the pending range.
The links take the pointer 3 cycles after the port, through a delay line shared by the partition, so every timeout close
that a link makes while its search is in flight is of an event before the pointer that the search saw. The round trip
from the header word to the result is 3 to 5 cycles, within the ID check's hold.
A trigger reaches the port's copy of the trigger count through six flops: the trigger port, the status table's init,
the broadcast, the table's port register, the count and the port's copy. The table entry itself is written one cycle
before that copy. A header reaches the compare through the link's pin and line registers, the receiver's word register
and the port's header stage, after a wait of 0 to 2 cycles for its slot. The compare therefore counts the event when
the header's last byte comes 2 cycles after the trigger, or 1 or 0 cycles after it when the port waits 1 or 2 cycles
for the slot. The interface asks for 2 cycles, which covers every phase.

``clu_part_done`` keeps an error store of 64 x 6 bits, indexed by sequence number, and a pulse count a link. A
report writes the close's flag into the link's column from its first entry up to, not including, its end entry, in
one cycle, through two thermometer decoders of the registered entries. The range wraps from entry 63 to entry 0, and
a close of 64 events has its end equal to its first entry and writes all 64. The pulse count follows the cursor's
close pulses. When every link's
pulse count has passed the next event, it sends a done message with the six error flags. It keeps event order.

``clu_frag_reader`` takes ``evt_go`` commands into an 8-entry queue. For each event it walks the six links in order
and gives each non-empty fragment to a free lane, so two links stream at a time, one word a lane a cycle. It knows
each fragment's length from the link's length queue, so it starts the next link's reads while the current ones are
still in flight and leaves no bubble between fragments (DR-03). A fragment of L clusters is read from one word past
the read pointer, which skips the length word, and the pointer and the release move by L + 2, or by 1 for an empty
fragment. The trailer is never read (the status table has the error flags). It sends ``frag_last`` once all six
fragments of the event have been sent. Each lane has 16 credits, one for each word of the top's stream FIFO.

A mover beside each link takes lengths from the link's length register into a 4-entry queue at the reader's end
under credits. The cursor stops when the register is full, so a link reports at most 5 events ahead of the walker.
The builder sends ``evt_go`` up to 4 events ahead of the one being streamed, so the register and the queue must hold
at least that lookahead plus one, and 1 + 4 = 4 + 1 leaves no slack: a shorter queue or a longer lookahead would let
the walker reach an event whose length is still held back. In simulation the reader stops with an error if the
walker ever waits for a length inside an event.

Lane reads cross the strip in two register stages, and the second stage sits in the link, beside the buffer. When the
first stage holds no lane read, the cursor's read is loaded into the second stage instead, so the buffer's address
pins are driven by flops with no multiplexer after them, and a lane read always has the port.

``clu_part_regs`` decodes the ``cfg_`` bus. It holds the six 16-entry chip-order tables, the 24 error counters and
the six ``LINK_MASK`` bits. The mask bits are plain flops with an enable on the core clock, reset with the tables.
Each request is answered with exactly one ``cfg_rvalid`` pulse (writes too), 3 cycles after it, and any other address
reads 0. The request is registered at the port, the addressed value is selected into one register in the next
cycle, and the answer register follows. Chip-order writes store ``wdata[4:0]``, and a counter write clears the
counter whatever the data.

.. list-table:: Partition-local ``cfg_addr`` (word addresses)
   :header-rows: 1

   * - Address
     - Register
   * - 0x00 + 16 l + c
     - chip-order entry c of local link l
   * - 0x60 + 4 l + k
     - counter k of local link l
   * - 0x78 + l
     - ``LINK_MASK`` bit of local link l

.. list-table:: ``clu_part`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the top's synchronized core reset
   * - ``link_data``, ``link_k``, ``link_valid``
     - in
     - 48, 6, 6
     - the partition's six links, west edge
   * - ``trig_valid``, ``trig_l0id``, ``trig_bcid``, ``trig_seq``
     - in
     - 1, 7, 4, 8
     - trigger broadcast
   * - ``trig_expired``
     - in
     - 8
     - expiry pointer, in step with the trigger broadcast
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 7, 16
     - register request
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 16
     - register answer
   * - ``done_valid``, ``done_seq``, ``done_err``
     - out
     - 1, 8, 6
     - event done message
   * - ``done_ready``
     - in
     - 1
     - the top can take done messages. At most 2 more messages follow its fall.
   * - ``evt_go``, ``evt_seq``
     - in
     - 1, 8
     - stream this event
   * - ``frag_valid``, ``frag_data``
     - out
     - 2, 38
     - lane words. Lane n is ``frag_data[19n+18:19n]``: local link in bits 18:16, buffer word in 15:0
   * - ``frag_last``
     - out
     - 1
     - every lane word of the current event has been sent, in this cycle or before. The next event's words start
       later.
   * - ``frag_credit``
     - in
     - 2
     - one credit back for lane n
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

Every partition port is registered inside the partition, so every path between the top and a partition is one hop
from flop to flop.

Top
---

``clu_trig_in`` registers the trigger port. An accepted trigger takes the next sequence number s and, in the next
cycle, asks the status table to initialise entry s. The broadcast to the partitions leaves one cycle after the init
request, and the init has the highest priority at the SRAMs, so no done update can ever come ahead of its entry's init.
It counts pending events (up to 64) and dropped triggers.

``clu_expiry`` holds ``TIMEOUT``, keeps the time stamp of each pending event and walks the expiry pointer for all
four partitions. The stamp is an 8-bit unit counter that advances every 16 cycles. The pointer moves past its entry
when the entry is pending and ``unit - stamp >= TIMEOUT`` (modulo 256), at most one entry a cycle. It is also kept
within 64 of the trigger count: when a trigger would leave it further behind, it moves to the count less 64. Without
that, a pointer left behind by events that finished quickly would make the links' window compare wrap and time out
healthy events (found by the messages model). Stamps rise with sequence number, so one pointer serves every link of
every partition. The unit keeps the distance from the pointer to the count in a counter, so the 64-event rule is one
compare, and it reads the ages of the pointer's entry and the next one a cycle ahead, so the timeout test is one
compare as well.

The unit takes each trigger from the status-table init, 2 cycles before a partition writes it into its table. It is
on the same reset as ``clu_trig_in``, which leaves reset at the same edge as the partitions, and its unit counter
starts at 2, so it runs exactly 2 cycles ahead of a partition's table. Its output flop and the partition's port
register make up the 2 cycles. From the init, the pointer passes three flops (the pointer itself, the output flop and
the port register), as the trigger count does (broadcast, port register and count), so the table holds a new count
and the pointer moved for it in the same cycle. The search ports copy both with one more register each, so the port's
pending count stays within 64. The links' timeout test uses the pointer alone (the pointer minus the head, 0 to 64
when the head is owed), so the links' copy may lag by 3 more cycles. The head is then ahead of it by at most 67, which
gives a distance of 189 or more, and the test can't wrap.

An event is closed by timeout at most 16 ``TIMEOUT`` + 3 cycles after its trigger, counted at the pins. The trigger is
stamped in the init, 2 cycles after the pins. The stamp's unit can have begun in that cycle, so the entry is old enough
16 ``TIMEOUT`` cycles later. The pointer passes the events of one unit one a cycle, and a later event of the unit was
triggered as much later, so the walk adds no delay to any event. Then the pointer, its output flop and the partition's
port register take 3 cycles, the port copy and the links' delay 4, and the close 2, so the link's action stage closes
the event by t + 11 + 16 ``TIMEOUT``. That stage acts on the receiver event of 5 cycles earlier, whose last byte was at
the pins 3 cycles before that, so against the pins the close lies at t + 3 + 16 ``TIMEOUT``. This keeps 37 cycles inside
the interface's bound of 16 ``TIMEOUT`` + 40.

A new ``TIMEOUT`` applies from the cycle after the APB write commits, and an APB read of ``TIMEOUT`` returns this
register.

``clu_status_table`` holds one entry per sequence number in two single-port 256x32 SRAMs: links 0 to 11 in SRAM 0,
12 to 23 in SRAM 1. Each partition owns one byte, and the L0ID and BCID of the event take the upper two bytes of
SRAM 0. Every write uses whole bytes, so it works with sky130's byte masks as well as IHP's bit masks (second review,
case 2).

.. list-table:: Status word
   :header-rows: 1

   * - SRAM
     - Bits
     - Field
   * - 0
     - 7:0
     - partition 0
   * - 0
     - 15:8
     - partition 1
   * - 0
     - 22:16
     - L0ID
   * - 0
     - 27:24
     - BCID
   * - 1
     - 7:0
     - partition 2
   * - 1
     - 15:8
     - partition 3

A partition's byte holds its six error flags in bits 5:0 (one per local link) and its done bit in bit 6. Every other
bit is 0. The init writes both words whole, with L0ID and BCID from the trigger and every partition's byte clear. A
done message writes only its partition's byte, done bit set and error flags from the message, so no update reads
first and no message needs the event's identity. One done bit a partition carries the same information as the six
per-link done flags, because a partition reports an event only when all six links have closed it. Each SRAM then
sees one init, two updates and one poll per event. Priority is init, then updates, then polls.

``clu_event_builder`` counts each partition's done messages as their status writes are issued, so it knows when all
four have finished an event without polling, and a poll can never pass a queued update. The status controllers serve
an init in the cycle it is presented and grant a poll only in a cycle with no init and no queued update. Each done
queue holds 8 messages and ``done_ready`` stays high only while at most 4 are taken, which covers the message in the
top's input register and the 2 that may follow the fall (status-table pipeline model). It then polls the event's entry
in both SRAMs, takes the L0ID and BCID from SRAM 0 and keeps the 24 error flags. The done bits are not read. It sends
``evt_go`` to every partition for each complete event, up to four ahead of the event being streamed (DR-02), and keeps
their poll results in order. For the streaming event it emits the header slot, takes clusters from the eight lanes (a
16-word stream FIFO each, beside its partition), two slots a word, and after all four ``frag_last`` and the last lane
word it emits the trailer slot. Because ``evt_go`` runs ahead, a partition's next event can start streaming while the
builder still holds the current one. Each ``frag_last`` therefore leaves a mark behind the last word that the
partition's lanes delivered up to that cycle, and the builder ends a partition's share of an event when both of its
lane FIFOs have reached the mark (messages model). Slots are packed without gaps where data allow, so an event costs
its clusters plus two slots, and at least 7 cycles, because the fragment reader's walker takes one cycle to start and
one for each of the six links.

``clu_out_fifo`` writes 64-bit words into two two-port 256x32 SRAMs side by side and reads them ahead into a 4-word
head of flops. ``up_ready`` goes into a flop at its pin, that flop selects the head's pop, and ``up_valid`` and
``up_data`` come from flops at their pins. So 2 words follow a fall of ``up_ready``, and the SRAM read path is outside
that loop. The builder's write of an event's trailer slot ends the event's pending time.

``clu_apb_regs`` is the APB3 slave. The ``pclk`` side registers the address, direction and write data of a new access
in flops without reset, then raises a request level. The ``clk`` side sees the request through a 2-flop synchronizer
and commits the access in the cycle in which it first sees it, capturing address and data. It runs the access on the
top registers (``TIMEOUT`` in ``clu_expiry``, written with values under 32 raised to 32) or on the ``cfg_`` bus of the
addressed partition, stores read data and error, and raises an acknowledge level. The ``pclk`` side sees it through
its own synchronizer, ends the access, and drops the request, and the ``clk`` side drops the acknowledge. This
four-phase handshake survives a reset of either side, because each side, after its reset, starts nothing until it has
seen the other side idle: the ``pclk`` side's acknowledge synchronizer resets to busy, and the ``clk`` side accepts a
request only after it has seen the request low. Address and data never change while a request is up, since their flops
have no reset and load only for a new access (second review, case 5). The core reset reaches the ``pclk`` side through
a reset synchronizer (asserted at once, released after 2 ``pclk`` edges). Its output falls anywhere in a ``pclk``
cycle, and flops that each took it by their own path delay would end an access with ``apb_pready`` from one branch and
``apb_pslverr`` or data from another. Only two flops take it as data. ``refuse`` ends the access that is waiting or
starting when it sees the reset, and drives ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` through gates, so the
whole answer follows one flop, which has the rest of the cycle to settle before the master samples it.
``core_in_reset`` holds off new requests, and the other flops see the reset through it or through ``refuse`` one edge
later. An access in flight therefore gets its error in the cycle after the first rising ``pclk`` edge after ``rst_n``
falls. After ``rst_n`` rises, an access first sampled at the first 2 edges is refused, one at the third waits one
cycle, and later ones start at once. Edges before the third rising ``pclk`` edge after ``apb_presetn`` rises do not
count, since the ``pclk`` side samples ``apb_psel`` only from then. The ``clk`` side sends chip-order, counter and
``LINK_MASK`` accesses to the partition that holds the link. ``LINK_MASK`` is decoded only at word offset 0 of each
link's 16-byte slot and for links 0 to 23 (review row E-4), and goes out as local address 0x78 + l.

Memories
--------

Every SRAM read goes through its wrapper, which registers the macro's data at the next rising edge. On both kits, a
read requested in cycle n gives data in cycle n+2.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Use
     - Count
     - IHP macro
     - sky130 mapping
   * - ``clu_sram_2p_256x16``
     - fragment buffer
     - 24
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - half the width of sky130_sram_1kbyte_1rw1r_32x256_8, read data retimed from the falling edge
   * - ``clu_sram_2p_256x32``
     - output FIFO
     - 2
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - sky130_sram_1kbyte_1rw1r_32x256_8
   * - ``clu_sram_1p_256x32``
     - status table
     - 2
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - sky130_sram_1kbyte_1rw1r_32x256_8, RW port only, byte masks from the bit masks

The IHP macros' clock-to-data is 5.07 to 5.25 ns at the slow corner, which leaves under 0.5 ns of the period. Each
read data output therefore feeds one flop placed at its pin with no logic between, and the SRAM clock pins are clocked
ahead of the flops around them. A_DLY and B_DLY are tied to 1 and the BIST pins inactive. The status table's byte-wide
writes make the IHP bit mask a whole-byte mask, which the sky130 macro takes as its four write-mask bits.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 6.25 ns
     - 40 ns
   * - ``pclk``
     - ``apb_pclk``
     - 25 ns, asynchronous to ``clk``
     - 40 ns

Setup uncertainty is 190 ps and hold uncertainty 50 ps, at both corners and in both modes. The modes are ``func``
(``scan_en`` = 0, ``scan_mode`` = 0) and ``shift`` (both 1). The partitions see only ``clk``. The crossings are the
APB request and acknowledge with their held data, and the two reset synchronizers. Each has a bounded
``set_max_delay`` with its reason in the constraints.

Each partition retimes the core reset in a second synchronizer, and so does the top for the trigger input and the
output FIFO. Every block that samples a port therefore leaves reset at the fourth ``clk`` edge after ``rst_n`` rises,
and a trigger on the third or fourth edge is ignored. The links retime it once more. Their pin registers and the stage
behind them have no reset, so a link byte after the fourth edge is still taken.

The core reset's minimum length, 4 ``clk`` cycles, is set by the asynchronous assertion of every core register and
the 2-stage release. No handshake needs more, because the APB handshake recovers by its idle rule. The APB reset's
minimum, 2 ``pclk`` cycles, lets the ``clk`` side see the request fall and drop its acknowledge before the ``pclk``
side's acknowledge synchronizer leaves its busy reset state. Under ``scan_mode`` both synchronized resets are replaced
by their pins.

In scan, the tester holds ``rst_n`` and ``apb_presetn`` high while the chains shift and through the capture that
follows, and moves them only with both clocks stopped. Shift and capture load every register, the buffers' write
enables and addresses among them, so they write the fragment buffers at random, and the cursor would take such words
for closes, and chain 35 leaves the APB bridge's ``pclk`` side in any state. Both resets must therefore follow scan
before any traffic or APB access, which the interface states. The shift-mode constraints hold both resets at 1 for that
reason. The functional crossing bound on ``rst_n`` would otherwise apply to the path through the synchronizers' test
bypass into every register, which no layout meets and no tester exercises.

Floorplan
---------

The four partitions are stacked against the west edge in R0 and fill the die's height, partition 0 at the north.
Each is a strip with its six fragment buffers in a row along its south edge (MX, pins facing north into the logic),
link k's pipeline starting placement above its own buffer, link pins on the west end and every other pin on the east
end. The top owns
one column along the east edge. Its four SRAMs stand along the die's east edge with their pins facing west into the
column's logic, the output FIFO pair at the north below the north-east corner and the status table south of it, each
with its controller beside it. Where the die is too short for one stack, the second status SRAM stands west of the
first, with a 40 um channel for the first one's pins and read flops. The north-east corner holds the packer, the output FIFO head and the trigger input, by
the uplink and trigger pins. ``clk`` and ``rst_n`` enter on the east edge beside the uplink pins, so the uplink port
flops sit near the clock's entry (second review, case 4). The APB block and its pins are at the column's north end,
and the scan pins on the east edge's south half.

The plan had a north band for the top's SRAMs and a 0.2 mm column, sized for partitions of 29,000 cells. At their
measured size (about 2.6 mm2 each at 62%) a 3:2 die at 64% top utilization can't give both: the band takes the area
and the column shrinks to 0.1 mm or less, where 440 to 730 nets cross each cut against about 280 tracks (run
``top-place-2``). With the band gone, the column is about 0.39 mm wide. The outline is derived in
``flow/README.rst`` and the sizes of the present outline are in the README.

The RTL was frozen at commit ``da57575``, after the first full pass of both levels. The outline follows from it
(runs ``part-route-3`` and ``top-route-2``, derivation in ``flow/README.rst``):

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Utilization
   * - partition ``clu_part``
     - 3923.52 x 714.42 um (core 3913.92 x 706.86 um, 187 rows)
     - 62.00% with every flop as its scan flop
   * - die ``clu_top``
     - 4308.00 x 2865.24 um (12.34 mm2, 1.504:1)
     - 63.97% of the core beside the partitions
   * - east column
     - 365.28 um, of which 227.35 um of logic beside the SRAMs
     -

The die is 1.8 times the 7 mm2 allocation, because each partition synthesizes to about 61,700 cells against the
planned 29,000. From now on an RTL change needs a reason from a report, a review or a failing test.

The planned size is corrected to what the frozen RTL synthesizes to, and the outline follows from it:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - As built
   * - partition cells, registers
     - 29,000, not given
     - 61,687, 14,470 (``SORT_WINDOW`` 4)
   * - partition outline at 62%
     - 0.88 mm2, 6 SRAMs
     - 2.80 mm2 for 1.37 mm2 of cells with scan flops and 0.35 mm2 of SRAMs (6)
   * - top cells
     - 18,000
     - 12,120 (4 SRAMs, 0.29 mm2)
   * - die
     - 7 mm2, 3:2
     - 12.34 mm2, 1.504:1

About 60% of a partition's cell area is flops. Three attempts to recover area from that storage are recorded in
``runs/area-1.rst`` to ``runs/area-3.rst``; none met the allocation and none was adopted then (review case REV-5).

Release 1.1 recovers storage that the function does not need (REV-5, after the design review of rows D1 to D6): the
17-bit link items, the sorter's single compare-and-insert stage, the writer without an input register and one read
register in the partition's register block (run ``area-4``), and the expiry unit at the top with a status word
without tags (run ``area-5``, which repeats ``area-3`` with the review's fixes). The outline follows from the new
areas at the same utilizations (``flow/README.rst``):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - partition cells, registers (synthesis, ``SORT_WINDOW`` 4)
     - 61,687, 14,470
     - 57,652, 12,614
     - 39,131, 7,952
   * - partition cells with scan flops
     - 1.370 mm2
     - 1.231 mm2
     - 0.797 mm2
   * - partition outline at 62%
     - 3923.52 x 714.42 um (187 rows)
     - 3745.92 x 687.96 um (180 rows)
     - 3152.64 x 593.46 um (155 rows)
   * - die at 64% beside the partitions
     - 4308.00 x 2865.24 um (12.34 mm2, 1.504:1)
     - 4167.36 x 2759.40 um (11.50 mm2, 1.510:1)
     - 3639.84 x 2381.40 um (8.67 mm2, 1.528:1)
   * - east column, logic strip beside the SRAMs
     - 365.28 um, 227.35 um
     - 402.24 um, 264.31 um
     - 468.00 um, 330.07 um

The die still misses the 7 mm2 allocation. By the storage audit (``runs/storage-audit.rst``) the six event stores
with their written bits and read pointers held 0.44 mm2 of each partition's 1.23 mm2 at release 1.1, and the six
links' header search 0.16 mm2. Release 1.2 replaces the event stores by the length word with the head cursor (rows
D1R-1 to D1R-10, run ``length-path-1``), the six compares by two search ports shared by three links each (rows D4R-1
to D4R-11, run ``header-search-1``) and shortens the close FIFO (row D5, run ``close-fifo-1``). The partition then
synthesizes to 39,131 cells and 7,952 registers, and the die is 8.67 mm2 (run ``area-6`` and its successor in the
release record). ``SORT_WINDOW`` stays at 4, its smallest value and the nearest to the estimate of 29,000 cells: each
entry more adds about 1,100 cells to a partition.

The partition's tree is built from ``sg13g2_buf_16``, ``_8`` and ``_4`` with a slew aim of 0.2 ns at the registers,
which takes it from 16 to 12 levels, and the shorter strip takes off more. The mean clock arrival at the registers
falls as follows at the slow corner (sign-off figures):

.. list-table::
   :header-rows: 1

   * - Registers
     - Release 1.0.1 (``signoff-part-5``, ``signoff-top-4``)
     - Release 1.1 (``make-signoff-3``)
   * - a partition's, from its ``clk`` pin
     - 2.65 ns
     - 2.05 ns
   * - the top's, from the die's ``clk`` pin
     - 3.64 ns
     - 2.98 ns

Two kinds of figure in these documents are estimates. The top's own timing reads each partition through its Liberty
view, an abstract of the routed partition, so the flat timing of ``make flat-timing`` is the figure that counts across
the boundary. The sky130 reference is timed at the typical corner only, because its SRAM has a typical view only.

Partitions route signals on Metal1 to Metal5, with Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins,
and TopMetal1 straps as the partition's supply pins. The top also routes on TopMetal1 and adds TopMetal2 straps that
join the partitions' TopMetal1 pins. There is no core ring. Static IR drop is shared as 1.5% per rail in a partition and
1.5% at the top, since the two add.

Timing budget
-------------

Port registers sit at their pins. The uplink's 65% output budget leaves 2.19 ns after the clock edge at the port for
clock insertion, clock-to-output and the port buffer, so ``up_data`` and ``up_valid`` come straight from flops at the
east edge and ``up_ready`` goes into one through a delay line. The partition boundary is registered on both sides.

The main tree can't serve the uplink outputs. It is balanced to the partitions' own latency, so the top's registers
are clocked about 3.7 ns after the ``clk`` pin at the slow corner, and the outputs missed the budget by 2.5 ns. The 65
output flops (``up_valid`` and ``up_data``) therefore take ``clk`` from the pin through a branch of their own, two
buffer levels of ``sg13g2_buf_8`` with at most eight flops a leaf, and their outputs are constrained against the
clock edge at the pin. The timing limits of ``clu_top`` state the same budget for ``up_valid`` and ``up_data`` with
``against = "pin"``, 65% in ``func`` and 50% in ``shift``, so the sign-off times these outputs from the pin too.
At the slow corner the budget is spent as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Slow corner
   * - period less the 65% output budget
     - 2.19 ns
   * - setup uncertainty
     - 0.19 ns
   * - clock-to-output of ``sg13g2_sdfrbpq_1``
     - 0.49 ns
   * - port buffer and wire
     - 0.26 ns
   * - left for the branch's insertion
     - 1.25 ns

The branch's insertion limit is 1.0 ns at the slow corner, which keeps 0.25 ns for placement and extraction. These
flops read nothing inside the die, so the only paths that see the skew between the branches run into them from the
output FIFO head and the pop logic, which lose about 3 ns of the cycle. The sign-off's port timing of ``up_valid``
and ``up_data`` against the pin checks this budget at every corner.

The serializer that captures ``up_data`` also drives ``up_ready``, from the same clock edge, so ``up_ready`` counts
its 65% from the pin as well (``against = "pin"`` in ``func``). It may change anywhere from 0 to 4.06 ns after the
edge at the pin. Its flop stays on the main tree, which clocks it about 2.8 ns after the pin at the slow corner, so
the stop loop of port flop, pop and port flop and its 2 words are unchanged. A change at the pin must then not reach
the flop before that edge, and the layout's hold repair puts a line of delay cells (``sg13g2_dlygate4sd3_1``) between
the pin and the flop. At the slow corner the line may take from about 2.9 ns (hold) to 4.5 ns (setup), and at the
fast corner both ends move with the tree's shorter insertion. Delay cells slow down more from the fast to the slow
corner than the tree's buffers, so the hold at the fast corner sets the line's length and the setup at the slow
corner keeps what is left.

Link-mask ECO
-------------

Release 1.3 adds ``LINK_MASK`` as a functional ECO on the routed databases of release 1.2.1, which stay frozen. The
RTL, bench, model and case changes are patches in ``eco/`` that make applies to a copy of the sources
(``build/eco/src``). Make still rebuilds release 1.2.1's levels from the frozen files, and the ECO is a scripted
stage on their final databases, signed off by ``signoff/clu_part_eco.toml`` and ``signoff/clu_top_eco.toml``.

No tool computes a functional patch, so the ECO copies logic from a synthesis of the patched RTL. The changed
registers and pins are listed in ``eco/clu_part_endpoints.txt`` and ``eco/clu_top_endpoints.txt``, and the
equivalence proof of the ECO netlist against the patched RTL decides whether the list is complete. For each listed
end, the fan-in cone is copied from the patched netlist up to registers, ports, macros and clock gates, whose names
match the database's. Any net of the cone that the routed database already computes is taken from it rather than
copied, which keeps the release's buffering and sizing on shared logic. The endpoint is moved to the new cone, and
start gates left without loads are swept. New registers are scan flops on the existing chains, next to a near flop,
with the chains kept within one flop of each other. Every start cell stays locked. New cells are legalized into free
sites after the fill is taken out, the nets with new or moved pins are routed again incrementally, the flow's own
timing ECO, extraction, final timing, GDS and views follow, and the partition's abstract must stay the release's.

The ECO's own targets come from the change itself. The partition's cones come to about 1,050 cells (the receiver's
three state bits, the ID check's pointer, count, hold and word pointers of six links, the two search ports' bases
and the register block's read value), plus 24 registers, up to 16 clock leaves (every leaf of the release already
drives the kit's limit of 8 flops) and up to 250 cells of repair. With the spares that is at most 1,600 cells added.
The top changes only the APB block's decode, about 110 cells, with up to 100 cells of repair and its spares, at most
250. No start cell may move.

Spare cells are placed while the base layers are open, so that a later fix can be metal-only. A group holds what a
typical late fix of a decode or an enable needs: two ``nand2``, two ``nor2``, two inverters, an ``and2``, an ``or2``,
an ``xor2``, a ``mux2``, an ``a21oi``, an ``o21ai``, a ``buf_2`` and a ``dfrbpq`` flop, with four tie cells for their
inputs, 18 cells and 196 um2. The outputs are left open, the combinational spares are kept from optimization, and the
flop's clock and reset are tied, so it stays off the clock tree and off the chains. The partition has eight groups,
one beside the register block, one beside each link's ID check and one beside the reader (1,568 um2, 0.08% of the
partition's core). The top has two, beside the event builder and the APB block (392 um2). The ID checks, the
register block and the APB decode are where the mask's logic lies, and where a change of a link rule or a register
would land next.

Metal-only fix (release 1.3.1)
------------------------------

Release 1.3.1 changes two things, both built from the spare cells that release 1.3 placed, on release 1.3's final
ECO databases. Only metal and via layers change. The RTL change is a third patch, ``eco/metal_fix.patch``, applied
after release 1.3's two, and the bench's is ``eco/metal_fix_bench.patch``.

A close made by the mask carries no error flag, unless it cuts an open fragment. One run closes the cut fragment
together with the events pending behind it, so giving the cut fragment alone its flag would mean splitting the run,
which takes a second count and head multiplexer of 15 bits that the group beside an ID check can't build. A partial
fragment must never look complete, so that run keeps the flag for all of its events, as release 1.3 did (review row
F-1). With the ID check's ``open`` bit the rule costs one ``or2`` a link.

``REVISION`` sits at byte address 0x014, the first free word of the top's page, because the APB block already decodes
most of it. Its two bits come from the answer register's inputs of bits 1:0, where the value is ORed into the read
data (0 at that address). Each bit's value is a tie connection, so a later metal-only fix sets its own value by
moving a tie.

Gates of the partition, for each link L from 0 to 5, from the group beside link L's ID check
(``eco_spare_<L+1>_*``). ``d8`` is the net that drives the D pin of the flop of ``item[8]`` (the timeout flag, bit
7 + ``FLAG_TIMEOUT`` of the close word), and the pin moves to the new gate:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Function
   * - ``eco_spare_<L+1>_5``
     - ``inv_1``
     - ``unmasked = !expired_by_mask``
   * - ``eco_spare_<L+1>_9``
     - ``or2_1``
     - ``flag_kept = unmasked | open``
   * - ``eco_spare_<L+1>_8``
     - ``and2_1``
     - D of ``item[8]`` ``= d8 & flag_kept``

Gates of the top, all from the group beside the APB block (``eco_spare_1_*``). The decode nets are those that the
release already computes for ``is_top``: ``upper_low`` = no bit of ``cmd_addr[6:3]`` set, ``mid_low`` = no bit of
``cmd_addr[8:7]`` set, ``top_low`` = ``!cmd_addr[9]`` and ``word_odd`` = ``cmd_addr[0] & !cmd_addr[1]``.
``error_d``, ``rdata0_d`` and ``rdata1_d`` drive the D pins of ``answer_error``, ``answer_rdata[0]`` and
``answer_rdata[1]``, and those pins move to the new gates:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Function
   * - ``eco_spare_1_0``
     - ``nand2_1``
     - ``low_n = !(upper_low & mid_low)``
   * - ``eco_spare_1_2``
     - ``nand2_1``
     - ``word_n = !(cmd_addr[2] & word_odd)``
   * - ``eco_spare_1_3``
     - ``nor2_1``
     - ``word5 = !(low_n | word_n)``
   * - ``eco_spare_1_14``
     - ``o21ai_1``, A2 tied low
     - ``revision_n = !(word5 & top_low)``
   * - ``eco_spare_1_4``
     - ``nor2_1``
     - ``revision_read = !(revision_n | cmd_write)``
   * - ``eco_spare_1_8``
     - ``and2_1``
     - D of ``answer_error`` ``= error_d & revision_n``
   * - ``eco_spare_1_13``
     - ``a21oi_1``, A2 on a tie-high net
     - ``bit0_n = !((revision_read & 1) | rdata0_d)``
   * - ``eco_spare_1_5``
     - ``inv_1``
     - D of ``answer_rdata[0]`` ``= !bit0_n``
   * - ``eco_spare_1_9``
     - ``or2_1``
     - ``bit1_set = revision_read | rdata1_d``
   * - ``eco_spare_1_11``
     - ``mux2_1``, S on the group's tie-low net
     - D of ``answer_rdata[1]`` ``= S ? bit1_set : rdata1_d``

The tie-high net for bit 0 is that of the nearest tie-high cell of the release with room under the tie fanout of 8
(the reset tie of ``hold_addr[2]``, 217 um away, since those beside the answer register drive 8 pins each). To set bit 0 to 0, A2 of
``eco_spare_1_13`` moves to the group's tie-low net, and to set bit 1 to 1, S of ``eco_spare_1_11`` moves to a tie-high
net.

What is left afterwards:

.. list-table::
   :header-rows: 1

   * - Group
     - Taken
     - Left
   * - Register block (``eco_spare_0``)
     - none
     - all 14
   * - Link L ID check (``eco_spare_1`` to ``eco_spare_6``), each
     - ``inv_1``, ``or2_1``, ``and2_1``
     - 2 ``nand2``, 2 ``nor2``, 1 ``inv``, ``xor2``, ``mux2``, ``a21oi``, ``o21ai``, ``buf_2``, ``dfrbpq``
   * - Reader (``eco_spare_7``)
     - none
     - all 14
   * - Event builder (top ``eco_spare_0``)
     - none
     - all 14
   * - APB block (top ``eco_spare_1``)
     - 2 ``nand2``, 2 ``nor2``, 1 ``inv``, ``and2``, ``or2``, ``mux2``, ``a21oi``, ``o21ai``
     - 1 ``inv``, ``xor2``, ``buf_2``, ``dfrbpq``

The partition takes 18 of its 112 spare cells and the top 10 of its 28. Each group's tie cells stay, and the tie
inputs of the cells taken are freed.

The stage (``flow/metal/``) takes the spares by name, checks that each is the listed cell with its inputs on its
group's ties and its output open, and finds the decode nets by the function that they compute
(``scripts/metal_nets.py``, ``eco/metal_clu_top_nets.txt``). It moves only the listed pins, leaves the old logic in
place, and routes the changed nets again incrementally, with no repair, fill change or legalization, since any of
those would add, move or resize a cell. The flow's timing ECO stage is not run. Extraction, final timing, GDS and
views follow as for release 1.3, and the partition's abstract must equal release 1.3's.

``signoff/clu_part_metal.toml`` and ``signoff/clu_top_metal.toml`` sign the fix off. Their ``[frozen]`` table starts
from release 1.3's final ECO DEF and keeps ports, pins, pin order, outline and the base layers (the same cells in the
same places, fill included), and ``layers`` lists the metal and via layers that the fix leaves as release 1.3 left
them. Their goals are 0 cells added, removed, resized and moved, and release 1.3's masked workload. The new gates
must meet setup and hold at both corners with the margins of the other levels, and since no cell may be added, a
miss would be fixed by routing or spares only.

Power (release 1.4)
-------------------

Release 1.3.1 takes 38.05 mW in each partition and 186.29 mW at the top, the four partitions included, on the
sign-off's workload (``+test=workload``, 1.98 uplink clusters a cycle, run ``power-1.3.1``). Most of it is the clock.
In a partition the tree's buffers take 10.3 mW and the registers 25.1 mW, nearly all of it in their clock pins, while
the logic between them takes 1.6 mW and the six fragment buffers 0.3 mW. A register whose clock runs every cycle
takes about 6.7 uW, and one behind a clock gate that stays shut about 0.7 uW, so the registers that see every edge
without needing it are where the power goes. In each partition 3,793 of the 7,984 registers see every edge: 1,772
load under an enable through a multiplexer in front of the flop, and 2,021 load every cycle. At the top, 16 mW of its
own 34 mW go to the output FIFO's two SRAMs, which every uplink word passes through once, so that part is traffic.

Release 1.4 must take at least 15% less at both levels on the same workload, at most 32.3 mW in a partition and
158.3 mW at the top. The partition decides both figures, since the top counts it four times. Every change keeps
the uplink trace of every bench run equal to that of the fold's RTL (commit ``ae3ae3f``, release 1.3.1's function),
cycle for cycle. Every gate's test enable is ``scan_en``, so every register shifts. In capture a gated register loads
only when its functional enable is on, as the gated registers of release 1.3.1 already do, and a new register joins
the chains like any other. The output FIFO's stop loop and its 65 uplink flops stay as they are, so that at most 3
words follow a fall of ``up_ready``, and the synchronizers and the links' pin and line registers are never gated.

A gate's latch has no reset, so every enable comes from registers with a reset or from logic that the reset holds,
and none comes straight from a port. A new enable may be open in more cycles than its registers' value changes, never
in fewer and never a cycle late. Where a condition is late in the cycle, its early part drives the gate and the
multiplexer stays for the rest. Counters that saturate still load a clear. The expiry unit's prescaler runs on the free clock, and the
counts behind it load exactly in the cycles in which they step, so that their phase stays.

.. list-table:: Planned changes
   :header-rows: 1
   :widths: 16 22 40 22

   * - Row
     - Units
     - Mechanism
     - Expected saving (partition, workload)
   * - P-A
     - writers, ID checks, front ends, reader, search ports, done reports, sorters
     - Registers that load under an enable get a clock gate whose enable is exactly that load condition, in place of
       the multiplexer that feeds the old value back. Groups that share a condition share a gate.
     - 1,772 registers. At an enable duty of 0.3 about 7 uW x 0.7 each, 8 mW, less where the duty is higher
   * - P-B
     - ID checks, reader, fragment buffers, writers
     - Registers that load every cycle get a load condition where the value they hold is then never read or equals
       what they would load. The ID check's event delay line shifts only while a stage or its input holds an event of
       any kind (word, packet end, framing or discard request) or the link is masked, the reader's line and length
       queues only while a stage or its input holds a valid entry or the cursor reads, the SRAM read-data flops only
       in the cycle after a read (a delayed copy of each read port's enable, so the gate's enable is early), and
       counters and timers only when one of their causes is on.
     - up to 2,021 registers, 12.6 mW. Most of the delay lines run at the links' line rate on this workload, so we
       count on 2 to 4 mW here
   * - P-C
     - sorters, merges
     - The compare networks' registers hold while their window holds nothing valid.
     - under 0.5 mW on this workload, more at low occupancy
   * - P-D
     - clock tree
     - No RTL change. The leaf buffers behind a shut gate stop with it, about 1.2 uW for each register. The tree is
       built after the gates, from the same settings.
     - about 2 mW with P-A and P-B
   * - P-E
     - top: output FIFO, packer, APB block, status table
     - P-A and P-B at the top: the FIFO's SRAM read-data flops, the packer's slots, the APB read data and the
       status table. The SRAMs already run only on an access, and the uplink flops stay ungated.
     - 1 to 2 mW of the top's own

Classes judged and left out:

- **Idle links' front ends.** The pin and line registers sample the link every cycle, because a packet may start on
  any edge, so only the stages behind them are gated (P-A).
- **SRAM enables.** Every SRAM is enabled only on an access already. The output FIFO's SRAMs carry every uplink
  word once, and a bypass around them would change the FIFO's timing, which the traces hold.
- **The partition's clock entry and trunk.** A spine along the strip made the latency later (runs
  ``part-place-12`` and ``part-place-13``), and the trunk's buffers take about 0.5 mW, so the entry stays at the east
  end.
- **Sizing down after routing.** The logic between registers takes 1.6 mW and leakage 0.01 mW in a partition, so
  sizing could save a few percent of that at most.
- **Hold buffers.** About 0.35 mW at the top, judged after layout against the tree that the gates give.

Each register is counted in one row only. A register taken off a free clock saves about 6 uW at an enable duty of
0 (6.7 uW against 0.7 uW), so about 6 uW x (1 - duty), and each new gate costs about 2.8 uW, the mean of release
1.3.1's 180 gates. The tree's leaf buffers are in the clock group, apart from the registers, so P-D adds to P-A and
P-B without counting them twice. With P-A to P-E the partition should come to about 26 to 29 mW. The top's own
part is 34.1 mW, so with the partitions at 32.3 mW it would have to fall to 29.1 mW, which P-E can't give. The top's
target is met through its four partitions, and with them at 29 mW it leaves the top's own part 42 mW. The figures are
estimates from run ``power-1.3.1`` and the enables' duty in the RTL's workload run. Release 1.4's power is measured
as the sign-off measures it: on the routed netlist with extracted wires and the workload's activity on every pin, the
gated clock pins included. What each change
really gave, and the review of the plan (rows P-1 onward in the review table), are in the README's section on
release 1.4.

Verification
------------

The Python reference model (``model/clu_model.py``) takes link bytes and triggers and gives each event's header,
per-link cluster lists and trailer, as :doc:`interface` defines them. The self-checking top-level testbench compares
the uplink with it event by event, per link in order, with the order between links free.

The messages and the status-table pipeline are also checked as Murphi models (``make model``), which are described in
``model/README.rst`` with what they leave out.

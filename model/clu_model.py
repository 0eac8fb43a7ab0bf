"""Reference model of Enns-CLU at its ports.

The model takes the link bytes and triggers cycle by cycle and gives every
event in trigger order: its header, each link's clusters in uplink order and
the 24 error flags. A link can be masked from one cycle on, as a LINK_MASK
write does. The mask's closes carry no flag, unless the first of them cuts a
packet that is arriving, which flags every event of that close. Timeouts are taken at the latest time the interface allows, and any link activity that could fall either side of a timeout raises
Ambiguous, so a case that passes through the model has one outcome only.
Buffer overflow and the 64-event limit depend on the uplink's timing and are
left to the testbench (a trigger can be marked as dropped). The buffer's word
count is given for case generators that must stay clear of overflow, and the
drops of a fill for those that fill a buffer while nothing is read out.
"""

import re
from pathlib import Path

LINKS = 24
CHIPS = 16
HEADER_TYPE = 0b10101
TIMEOUT_RESET = 64
TIMEOUT_MIN = 32
UNIT_CYCLES = 16
IDLE_BYTE = 0xBC

# Fragment buffer of a link, and the words kept for trailers of the link's
# events still to be closed (at most one for each pending event).
BUFFER_WORDS = 256
TRAILER_RESERVE = 64

PROTOCOL, SKIPPED, TIMEOUT, DROPPED = range(4)
COUNTER_NAMES = ("PROTOCOL", "SKIPPED", "TIMEOUT", "DROPPED")

# A header must complete at least this many cycles after its trigger, so the
# trigger has reached every partition's table.
TRIGGER_SETTLE = 16

# Slack added to both ends of the timeout window for the pin-to-check latency.
TIMEOUT_GUARD = 8


def package_sort_window(root=None):
    """SORT_WINDOW as the RTL package sets it, or 16 without a package."""
    root = Path(root) if root else Path(__file__).resolve().parent.parent
    package = root / "rtl" / "clu_pkg.sv"
    if package.exists():
        found = re.search(r"SORT_WINDOW\s*=\s*(\d+)", package.read_text())
        if found:
            return int(found.group(1))
    return 16


class Ambiguous(Exception):
    """The stimulus has more than one outcome that the interface allows."""


class Cluster:
    __slots__ = ("row", "strip", "mask")

    def __init__(self, row, strip, mask):
        self.row = row
        self.strip = strip
        self.mask = mask

    def key(self):
        return (self.row, self.strip)

    def last(self):
        return self.strip + self.mask.bit_length() - 1

    def slot(self, link):
        return (0b10 << 30) | (link << 25) | (self.row << 24) | (self.strip << 13) | (self.mask << 9)

    def __eq__(self, other):
        return (self.row, self.strip, self.mask) == (other.row, other.strip, other.mask)

    def __repr__(self):
        return f"Cluster(row={self.row}, strip={self.strip}, mask={self.mask:#x})"


class Event:
    def __init__(self, index, seq, l0id, bcid, cycle):
        self.index = index
        self.seq = seq
        self.l0id = l0id
        self.bcid = bcid
        self.cycle = cycle
        self.clusters = [[] for _ in range(LINKS)]
        self.flags = 0
        self.closed = 0

    def complete(self):
        return self.closed == (1 << LINKS) - 1

    def header_slot(self):
        return (0b01 << 30) | (self.seq << 22) | (self.l0id << 15) | (self.bcid << 11)

    def trailer_slot(self):
        return (0b11 << 30) | self.flags

    def slots(self):
        """Uplink slots in one allowed order: header, links in turn, trailer."""
        out = [self.header_slot()]
        for link in range(LINKS):
            out.extend(c.slot(link) for c in self.clusters[link])
        out.append(self.trailer_slot())
        return out


def expand(entry, chip_word):
    """Chip-order entry and raw cluster word to module coordinates."""
    address = (chip_word >> 3) & 0xFF
    pattern = chip_word & 0x7
    row = (entry >> 4) & 1
    slot = (entry >> 1) & 7
    reverse = entry & 1
    raw = (pattern << 1) | 1
    high = raw.bit_length() - 1
    if not reverse:
        return Cluster(row, (slot * 256 + address) % 2048, raw)
    mask = 0
    for j in range(high + 1):
        if raw >> (high - j) & 1:
            mask |= 1 << j
    return Cluster(row, (slot * 256 + 255 - address - high) % 2048, mask)


def sort_window(arrivals, window):
    """Output order of one fragment's clusters through the sort window."""
    held = []
    out = []
    for cluster in arrivals:
        if len(held) == window:
            lowest = min(range(len(held)), key=lambda i: held[i].key())
            out.append(held.pop(lowest))
        held.append(cluster)
    while held:
        lowest = min(range(len(held)), key=lambda i: held[i].key())
        out.append(held.pop(lowest))
    return out


def mergeable(a, b):
    if a.row != b.row or b.strip < a.strip:
        return False
    if (a.strip >> 8) == (b.strip >> 8):
        return False
    if b.strip > a.last() + 1:
        return False
    return b.last() - a.strip <= 3


def merge(clusters):
    out = []
    held = None
    for cluster in clusters:
        if held is not None and mergeable(held, cluster):
            shifted = cluster.mask << (cluster.strip - held.strip)
            held = Cluster(held.row, held.strip, held.mask | shifted)
        else:
            if held is not None:
                out.append(held)
            held = cluster
    if held is not None:
        out.append(held)
    return out


class Link:
    def __init__(self):
        self.aligned = False
        self.in_packet = False
        self.count = 0
        self.high_byte = 0
        self.discarding = False
        self.fragment = None
        self.arrivals = []
        self.head = 0
        self.masked = False


class Model:
    """Cycle-by-cycle model of the block from its ports."""

    def __init__(self, sort_window=None, timeout=TIMEOUT_RESET):
        self.window = sort_window if sort_window else package_sort_window()
        self.timeout = max(timeout & 0xFF, TIMEOUT_MIN)
        self.chip_order = [[2 * c for c in range(CHIPS)] for _ in range(LINKS)]
        self.counters = [[0] * 4 for _ in range(LINKS)]
        self.links = [Link() for _ in range(LINKS)]
        self.events = []
        self.dropped = 0
        self.cycle = 0

    # registers

    def write_chip_order(self, link, chip, value):
        self.chip_order[link][chip] = value & 0x1F

    def write_timeout(self, value):
        self.timeout = max(value & 0xFF, TIMEOUT_MIN)

    def write_mask(self, number, value):
        """LINK_MASK of one link, applied before the next step. Setting it closes every pending event of the link,
        and an open fragment keeps the clusters taken so far. That close carries the flag for all its events if a
        fragment was open, and none otherwise. Clearing it leaves the link hunting for an idle."""
        link = self.links[number]
        if value & 1:
            cut = not link.masked and link.fragment is not None
            link.masked = True
            self.close_masked(number, cut)
        elif link.masked:
            link.masked = False
            link.aligned = False
            link.in_packet = False
            link.discarding = False
            link.count = 0

    def close_masked(self, number, cut=False):
        link = self.links[number]
        while link.head < len(self.events):
            self.close(number, self.events[link.head], cut=cut)

    def counter(self, link, kind):
        return self.counters[link][kind]

    def count(self, link, kind):
        self.counters[link][kind] = min(self.counters[link][kind] + 1, 0xFFFF)

    # timeout window of an event, in cycles of the link pins

    def window_start(self, event):
        return event.cycle + UNIT_CYCLES * (self.timeout - 1) - TIMEOUT_GUARD

    def deadline(self, event):
        return event.cycle + UNIT_CYCLES * self.timeout + 40 + TIMEOUT_GUARD

    # one clock cycle

    def step(self, links=None, trigger=None, drop=False):
        """links: 24 entries of None or (k, byte). trigger: None or (l0id, bcid)."""
        for number in range(LINKS):
            self.expire(number)
        if trigger is not None:
            if drop:
                self.dropped = min(self.dropped + 1, 0xFFFF)
            else:
                index = len(self.events)
                self.events.append(Event(index, index & 0xFF, trigger[0] & 0x7F, trigger[1] & 0xF, self.cycle))
                for number in range(LINKS):
                    if self.links[number].masked:
                        self.close_masked(number)
        for number in range(LINKS):
            byte = links[number] if links else None
            if byte is not None:
                self.receive(number, byte[0], byte[1])
        self.cycle += 1

    def run_idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def guard(self, number):
        """Data bytes and packet ends may not meet an open timeout window."""
        link = self.links[number]
        for event in self.events[link.head:]:
            if self.window_start(event) <= self.cycle < self.deadline(event):
                raise Ambiguous(f"link {number} byte at cycle {self.cycle} "
                                f"inside the timeout window of event {event.index}")

    def expire(self, number):
        link = self.links[number]
        while link.head < len(self.events) and self.cycle >= self.deadline(self.events[link.head]):
            event = self.events[link.head]
            if link.fragment is event:
                link.discarding = True
            self.close(number, event, timeout=True)
            self.count(number, TIMEOUT)

    # link bytes

    def receive(self, number, k, byte):
        link = self.links[number]
        if link.masked:
            return
        if k:
            if link.in_packet and not link.discarding:
                self.guard(number)
                self.packet_end(number)
            link.aligned = True
            link.in_packet = False
            link.discarding = False
            link.count = 0
            return
        if not link.aligned or link.discarding:
            return
        self.guard(number)
        link.in_packet = True
        link.count += 1
        if link.count % 2:
            link.high_byte = byte
            return
        word = (link.high_byte << 8) | byte
        if link.count == 2:
            self.header(number, word)
        else:
            self.cluster(number, word)

    def packet_end(self, number):
        link = self.links[number]
        if link.count == 1:
            raise Ambiguous(f"link {number} packet of one byte at cycle {self.cycle}")
        if link.fragment is None:
            return
        if link.count % 2:
            self.count(number, PROTOCOL)
            self.close(number, link.fragment, framing=True)
        else:
            self.close(number, link.fragment)

    def discard(self, number):
        link = self.links[number]
        link.discarding = True
        link.aligned = False
        self.count(number, PROTOCOL)

    def header(self, number, word):
        link = self.links[number]
        if word >> 11 != HEADER_TYPE:
            self.discard(number)
            return
        l0id = (word >> 4) & 0x7F
        bcid = word & 0xF
        match = None
        for event in self.events[link.head:]:
            if event.l0id == l0id and event.bcid == bcid:
                match = event
                break
        if match is not None and self.cycle - match.cycle < TRIGGER_SETTLE:
            raise Ambiguous(f"link {number} header at cycle {self.cycle} too soon after trigger of event {match.index}")
        if match is None:
            self.discard(number)
            return
        if match.index > link.head:
            for event in self.events[link.head:match.index]:
                self.close(number, event, missing=True)
            self.count(number, SKIPPED)
        link.fragment = match
        link.arrivals = []

    def cluster(self, number, word):
        link = self.links[number]
        if word >> 15:
            self.count(number, PROTOCOL)
            self.close(number, link.fragment, framing=True)
            link.discarding = True
            link.aligned = False
            return
        chip = (word >> 11) & 0xF
        link.arrivals.append(expand(self.chip_order[number][chip], word & 0x7FF))

    def close(self, number, event, missing=False, timeout=False, framing=False, cut=False):
        link = self.links[number]
        assert event.index == link.head, "closes leave in trigger order"
        if link.fragment is event:
            event.clusters[number] = merge(sort_window(link.arrivals, self.window))
            link.fragment = None
            link.arrivals = []
        if missing or timeout or framing or cut:
            event.flags |= 1 << number
        event.closed |= 1 << number
        link.head += 1

    def overflow(self, events):
        """Applies the buffer rule to these events, which every link wrote into an empty buffer with nothing read out
        meanwhile: lost clusters are cut from the end of each fragment, which then has its flag set, and DROPPED
        counts them."""
        for number in range(LINKS):
            kept = buffer_fill([len(event.clusters[number]) for event in events])
            for event, count in zip(events, kept):
                lost = len(event.clusters[number]) - count
                if lost:
                    del event.clusters[number][count:]
                    event.flags |= 1 << number
                    self.counters[number][DROPPED] = min(self.counters[number][DROPPED] + lost, 0xFFFF)

    # results

    def finished(self):
        """Events that every link has closed, in trigger order."""
        out = []
        for event in self.events:
            if not event.complete():
                break
            out.append(event)
        return out


def fragment_words(clusters):
    """Buffer words of a fragment: its clusters with a length word and a trailer, or a trailer alone."""
    return clusters + 2 if clusters else 1


def buffer_keeps(sizes, margin=0):
    """True if a link's fragments of these cluster counts, all held in the buffer at once, lose no cluster.

    A cluster is written only if the words left free after it cover the reserve less the link's closed fragments
    in the buffer. `margin` words more are kept free."""
    used = 0
    for closed, clusters in enumerate(sizes):
        if clusters and used + clusters + 1 + margin > BUFFER_WORDS - TRAILER_RESERVE + closed:
            return False
        used += fragment_words(clusters)
    return True


def buffer_fill(sizes):
    """Clusters kept of each fragment when a link writes fragments of these cluster counts into an empty buffer and
    none is read out meanwhile.

    A cluster is written only if the room (192 words plus the closed fragments, less the words used) covers it. The
    first cluster written into a fragment takes two words, because it also takes the length word, so after a dropped
    first cluster the next one needs two as well. The room never grows during such a fill, so each fragment keeps a
    leading part of its clusters."""
    kept = []
    used = 0
    for closed, clusters in enumerate(sizes):
        room = BUFFER_WORDS - TRAILER_RESERVE + closed - used
        count = 0
        for _ in range(clusters):
            need = 1 if count else 2
            if room >= need:
                room -= need
                count += 1
        kept.append(count)
        used += fragment_words(count)
    return kept


def link_bytes(header, clusters):
    """Bytes of one packet: header word then cluster words, first byte high."""
    out = []
    for word in [header] + list(clusters):
        out.append((word >> 8) & 0xFF)
        out.append(word & 0xFF)
    return out


def header_word(l0id, bcid, code=HEADER_TYPE):
    return (code << 11) | ((l0id & 0x7F) << 4) | (bcid & 0xF)


def cluster_word(chip, address, pattern):
    return ((chip & 0xF) << 11) | ((address & 0xFF) << 3) | (pattern & 0x7)

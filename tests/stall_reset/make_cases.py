#!/usr/bin/env python3
"""Writes the cases of the stall and reset bench (tests/stall_reset/*.mem) from the reference model.

The records are those of tests/cases, plus up_ready levels and core resets (see tb/README.rst).
With --check it compares instead of writing.
"""

import argparse
import copy
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "cases"))

from make_cases import OP_CLUSTER, OP_DRAIN, OP_END, OP_HEADER, OP_TRAILER, Case, Timeline, m, new_ids  # noqa: E402

OP_READY = 0x9
OP_RESET = 0xA
OP_SCAN = 0xB
OP_APB = 0xC
OP_CHOICE = 0xD
OP_READ_ANY = 0xE

# kinds of an OP_APB record
APB_BACKGROUND = 0
APB_REFUSED_WRITE = 1
APB_REFUSED_READ = 2
APB_THEN_CORE = 3
APB_THEN_APB = 4
APB_THEN_BOTH = 5
APB_BACKGROUND_READ = 6
APB_BACKGROUND_PLAIN = 7
APB_PCLK_LAG = 8

REG_TRIG_DROPPED = 0x008
REG_PENDING = 0x00C
REG_EVENTS_SENT = 0x010
REG_ID = 0x000
REG_REVISION = 0x014
BLOCK_ID = 0x434C5531
REVISION = 1

TRIGGER_SPACING = 4
HEADER_DELAY = 20

# Words kept free beyond the reserve in a case that must lose no cluster
BUFFER_MARGIN = 8


class StallCase(Case):
    """A case in segments. A core reset ends a segment, and the next one starts from a fresh model."""

    def __init__(self, name, seed, title):
        super().__init__(name, seed, title)
        self.segment = 0
        self.listed = 0
        self.trailers = {}
        self.cluster_choices = {}

    def ready(self, level):
        self.word(OP_READY, int(level))

    def drain(self):
        self.word(OP_DRAIN, len(self.model.events))

    def expected(self, events):
        for event in events:
            assert event.complete(), f"{self.name}: event {event.index} never closes"
            slots = event.slots()
            self.word(OP_HEADER, slots[0])
            for link in range(m.LINKS):
                listed = self.cluster_choices.get((event.index, link))
                if listed:
                    for clusters, alive in listed.items():
                        for slot in clusters:
                            self.word(OP_CLUSTER, (alive << 56) | slot)
                else:
                    for cluster in event.clusters[link]:
                        self.word(OP_CLUSTER, cluster.slot(link))
            choices = self.trailers.get(event.index)
            if choices:
                for trailer, alive in choices.items():
                    self.word(OP_TRAILER, (alive << 56) | trailer)
            else:
                self.word(OP_TRAILER, slots[-1])
        self.listed += len(events)

    def scan(self, cycles):
        self.word(OP_SCAN, cycles)

    def reset(self, cycles, kept):
        """Core reset after the first `kept` events of the segment have left. Later events are cut."""
        self.expected(self.model.events[:kept])
        self.word(OP_RESET, cycles)
        self.model = m.Model()
        self.segment += 1
        self.trailers = {}
        self.cluster_choices = {}

    def finish(self):
        self.expected(self.model.events)
        self.word(OP_END, 0)

    def text(self):
        return super().text().replace("tests/cases/make_cases.py", "tests/stall_reset/make_cases.py")


def stream(case, timeline, ids, sizes, start=2, links=range(m.LINKS), lost=None):
    """Triggers 4 cycles apart from `start`, and each link sends its packets back to back at line rate.
    sizes[link][k] is the cluster count of the k-th event on that link, and lost[link] the events whose packets
    that link never sends, so its next header skips them."""
    lost = lost or {}
    for index, pair in enumerate(ids):
        timeline.trigger(start + TRIGGER_SPACING * index, *pair)
    for link in links:
        cycle = 0
        for index, pair in enumerate(ids):
            if index in lost.get(link, ()):
                continue
            cycle = max(cycle, start + TRIGGER_SPACING * index + HEADER_DELAY + link % 3)
            words = case.random_clusters(sizes[link][index], edge=0.2, repeat=0.2)
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), words))
    return timeline


class Stretch:
    """Cycles start to end of a timeline, to be played on their own, for a record between them."""

    def __init__(self, timeline, start, end):
        self.timeline = timeline
        self.start = start
        self.length = end - start
        self.triggers = {cycle - start: pair for cycle, pair in timeline.triggers.items() if start <= cycle < end}

    def lanes(self, cycle):
        return self.timeline.lanes(self.start + cycle)


def case_pending_from_60():
    """64 events pending from sequence number 60 while up_ready is low, so every link's close count passes 60 modulo
    64 a second time (after event 123) before event 60 has left. Two links skip events across sequence numbers 63
    and 64, so their error flags are placed on entries that wrap from 63 to 0."""
    case = StallCase("pending_from_60", 707, "Stall: 64 events pending from sequence number 60 with up_ready low")
    rng = case.rng
    used = set()

    # events 0 to 59 pass at once
    ids = new_ids(rng, used, 60)
    sizes = [[rng.randrange(3) for _ in ids] for _ in range(m.LINKS)]
    timeline = stream(case, Timeline(), ids, sizes)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()

    # Events 60 to 123 with the uplink stopped. Link 0 stops inside its packet of event 60, so no event can leave
    # and PENDING must read 64 whatever the output FIFO holds. Every other link sends all 64 packets meanwhile.
    # Link 3 of each partition sends a length of its own for every event (0 to 3 in turn), so a length taken for
    # the wrong event changes the stream. Link 8 loses the packets of sequence numbers 62 to 64 and link 20 those
    # of 60 to 67, each skipped by the next header.
    case.ready(0)
    ids = new_ids(rng, used, 64)
    sizes = []
    for link in range(m.LINKS):
        if link % 6 == 3:
            sizes.append([(index + link // 6) % 4 for index in range(64)])
        elif link == 0:
            sizes.append([4] + [rng.randrange(2) for _ in range(63)])
        else:
            sizes.append([rng.randrange(3) for _ in range(64)])
    lost = {8: {2, 3, 4}, 20: set(range(8))}
    for link in range(m.LINKS):
        kept = [0 if index in lost.get(link, ()) else size for index, size in enumerate(sizes[link])]
        assert m.buffer_keeps(kept, BUFFER_MARGIN), f"link {link} would reach the trailer reserve"
    timeline = stream(case, Timeline(), ids, sizes, links=range(1, m.LINKS), lost=lost)
    words = case.random_clusters(sizes[0][0])
    data = m.link_bytes(m.header_word(*ids[0]), words)
    pause = timeline.packet(0, 2 + HEADER_DELAY, data[:6], idle=False)
    timeline.extend(timeline.length + 30)
    timeline.silence(0, pause, timeline.length)
    case.play(timeline)
    case.read(REG_PENDING, 64)

    # link 0 ends event 60 and sends the rest, and the uplink stays stopped for 300 cycles more
    timeline = Timeline()
    cycle = timeline.packet(0, 0, data[6:])
    for index in range(1, 64):
        words = case.random_clusters(sizes[0][index], edge=0.2, repeat=0.2)
        cycle = timeline.packet(0, cycle, m.link_bytes(m.header_word(*ids[index]), words))
    timeline.extend(timeline.length + 300)
    case.play(timeline)

    # release, then 16 more events through the entries just freed
    case.ready(1)
    case.drain()
    ids = new_ids(rng, used, 16)
    sizes = [[rng.randrange(4) for _ in ids] for _ in range(m.LINKS)]
    timeline = stream(case, Timeline(), ids, sizes)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read(REG_PENDING, 0)
    case.read(REG_EVENTS_SENT, 140)
    case.finish()
    return case


def case_reset_in_window():
    """A core reset while every link is inside a packet, so each sort window holds clusters (link 6 three of them),
    then traffic from a fresh start."""
    case = StallCase("reset_in_window", 808, "Core reset while every sort window holds clusters, then a fresh start")
    rng = case.rng
    used = set()

    # six whole events
    ids = new_ids(rng, used, 6)
    sizes = [[rng.randrange(1, 5) for _ in ids] for _ in range(m.LINKS)]
    timeline = stream(case, Timeline(), ids, sizes)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()

    # One more event. Every link sends its header and 1 to 6 clusters, link 6 exactly 3, and stops inside the
    # packet. The reset comes 24 cycles after the last byte, when the clusters have reached the windows.
    timeline = Timeline()
    pair = new_ids(rng, used, 1)[0]
    timeline.trigger(2, *pair)
    ends = []
    for link in range(m.LINKS):
        count = 3 if link == 6 else rng.randrange(1, 7)
        data = m.link_bytes(m.header_word(*pair), case.random_clusters(count))
        ends.append(timeline.packet(link, 2 + HEADER_DELAY + link % 3, data, idle=False))
    for link in range(m.LINKS):
        timeline.silence(link, ends[link], max(ends) + 24)
    case.play(timeline)
    case.reset(8, kept=6)

    # fresh start: commas first, so every link aligns, then 12 events with 1 to 6 clusters on every link
    ids = new_ids(rng, set(), 12)
    sizes = [[rng.randrange(1, 7) for _ in ids] for _ in range(m.LINKS)]
    timeline = stream(case, Timeline(), ids, sizes, start=8)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read(REG_EVENTS_SENT, 12)
    case.finish()
    return case


def case_reset_in_search():
    """Core resets while headers are in the search ports. In each segment every link answers one event, then all 24
    links send the header of a second event in the same cycle, so the three links of every port are in different
    port stages, and the core is reset 2 to 10 cycles after the header's last byte. The last segment runs plain
    traffic."""
    case = StallCase("reset_in_search", 909, "Core resets with headers of three links in every search port")
    rng = case.rng
    for delay in range(2, 11):
        used = set()
        ids = new_ids(rng, used, 2)
        sizes = [[rng.randrange(1, 4)] for _ in range(m.LINKS)]
        timeline = stream(case, Timeline(), ids[:1], sizes, start=8)
        timeline.extend(timeline.length + 8)
        case.play(timeline)
        case.drain()

        timeline = Timeline()
        timeline.trigger(2, *ids[1])
        header = m.header_word(*ids[1])
        for link in range(m.LINKS):
            end = timeline.packet(link, 2 + HEADER_DELAY, [header >> 8, header & 0xFF], idle=False)
            timeline.silence(link, end, end + delay)
        case.play(timeline)
        case.reset(8, kept=1)

    ids = new_ids(rng, set(), 12)
    sizes = [[rng.randrange(1, 5) for _ in ids] for _ in range(m.LINKS)]
    timeline = stream(case, Timeline(), ids, sizes, start=8)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read(REG_EVENTS_SENT, 12)
    case.finish()
    return case


def skip_traffic(case, events, skipped, size, used):
    """Every link misses its first packets, then sends the rest back to back at line rate."""
    timeline = Timeline()
    ids = new_ids(case.rng, used, events)
    for index, pair in enumerate(ids):
        timeline.trigger(2 + TRIGGER_SPACING * index, *pair)
    for link in range(m.LINKS):
        cycle = 2 + TRIGGER_SPACING * skipped + HEADER_DELAY + link % 3
        for index in range(skipped, events):
            cycle = max(cycle, 2 + TRIGGER_SPACING * index + HEADER_DELAY)
            words = case.random_clusters(size, repeat=0.15)
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*ids[index]), words))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()


def case_chip_order_far():
    """Chip-order writes to partitions 2 and 3, read back, then traffic through the new tables."""
    case = StallCase("chip_order_far", 404, "Chip order: writes and reads of entries 10 to 12 on links 12 to 23")
    used = set()
    for link in range(12, 24):
        for chip in (10, 11, 12):
            case.write(0x400 + 0x40 * link + 4 * chip, case.rng.randrange(32))
    for link in range(12, 24):
        for chip in (10, 11, 12):
            case.read(0x400 + 0x40 * link + 4 * chip, case.model.chip_order[link][chip])
    skip_traffic(case, 2, 0, 12, used)
    case.finish()
    return case


def case_skip_25():
    """A skip of exactly 25 events on every link, the far side of the pending limit in the match."""
    case = StallCase("skip_25", 505, "Skips: every link misses 25 packets, then sends 5 packets of 4 clusters")
    skip_traffic(case, 30, 25, 4, set())
    case.read_counters(kinds=(m.SKIPPED,))
    case.finish()
    return case


def case_owed_trailers():
    """A skip of 40 events followed at line rate by packets of 12 clusters, so the close of event 40 comes while
    trailers of the skip are still owed, at a sequence number with bit 5 set."""
    case = StallCase("owed_trailers", 606,
                     "Owed trailers: every link misses 40 packets, then sends 8 packets of 12 clusters")
    skip_traffic(case, 48, 40, 12, set())
    case.read_counters(kinds=(m.SKIPPED,))
    case.finish()
    return case


def case_close_fifo():
    """Each link fills the sort window in one event and stalls. That event and the ones triggered behind it in the
    same timeout unit then close one a cycle, which keeps SORT_WINDOW + 2 closes waiting in the close FIFO."""
    case = StallCase("close_fifo", 707,
                     "Close FIFO: every link stalls on a full sort window, then timeouts one a cycle")
    case.write(0x004, 5)
    case.read(0x004, m.TIMEOUT_MIN)
    timeline = Timeline()
    events = 24
    trigger_at = [2 + index for index in range(events)]
    ids = new_ids(case.rng, set(), events)
    for index, pair in enumerate(ids):
        timeline.trigger(trigger_at[index], *pair)

    # The triggers are back to back, so from the first timeout unit boundary among them the expiry pointer passes
    # one event a cycle. Links that stall before that boundary see a gap in their timeouts, the others none.
    wait = trigger_at[-1] + 16 * case.model.timeout + 40 + 2 * m.TIMEOUT_GUARD + 20
    for link in range(m.LINKS):
        stall = link % 16
        cycle = 0
        for index in range(stall):
            cycle = max(cycle, trigger_at[index] + HEADER_DELAY)
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*ids[index]), []))
        cycle = max(cycle, trigger_at[stall] + HEADER_DELAY)
        words = case.random_clusters(case.model.window + link % 3, repeat=0.15)
        end = timeline.packet(link, cycle, m.link_bytes(m.header_word(*ids[stall]), words), idle=False)
        timeline.silence(link, end, wait)
        rest = case.random_clusters(2)
        timeline.packet(link, wait, m.link_bytes(rest[0], rest[1:]))
    timeline.extend(wait + 10)
    case.play(timeline)
    case.drain()

    # clean traffic after the timeouts
    timeline = Timeline()
    ids = new_ids(case.rng, set(ids), 3)
    for index, pair in enumerate(ids):
        timeline.trigger(2 + 60 * index, *pair)
        for link in range(m.LINKS):
            words = case.random_clusters(case.rng.randrange(8))
            timeline.packet(link, 2 + 60 * index + HEADER_DELAY, m.link_bytes(m.header_word(*pair), words))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(kinds=(m.TIMEOUT,))
    case.finish()
    return case


def case_long_fragments():
    """Three events of 64 to 127 clusters on every link, each drained before the next. Every close is then the only
    one at its link's cursor, which takes the length from the word kept at the close, with bit 6 set."""
    case = StallCase("long_fragments", 909, "Long fragments: 64 to 127 clusters on every link, one event at a time")
    sizes = (64, 127, 96, 80)
    for index, pair in enumerate(new_ids(case.rng, set(), 3)):
        timeline = Timeline()
        timeline.trigger(2, *pair)
        for link in range(m.LINKS):
            words = case.random_clusters(sizes[(link + index) % len(sizes)], edge=0.1)
            timeline.packet(link, 2 + HEADER_DELAY + link % 3, m.link_bytes(m.header_word(*pair), words))
        timeline.extend(timeline.length + 8)
        case.play(timeline)
        case.drain()
    case.read(REG_EVENTS_SENT, 3)
    case.finish()
    return case


def case_flag_wrap():
    """Link 1 stops inside its packet of event 13, so event 13 pends while link 0, which missed that event, closes
    events up to 71 with clean flags. Every report of link 0 past event 63 starts at or below entry 13 of the done
    unit's flag store, where the missing flag of event 13 must stay until the event leaves."""
    case = StallCase("flag_wrap", 1010,
                     "Flag store: event 13 pends with link 0's flag set while link 0 passes event 64")
    ids = new_ids(case.rng, set(), 72)
    sizes = [[case.rng.randrange(3) for _ in ids] for _ in range(m.LINKS)]
    timeline = stream(case, Timeline(), ids, sizes, links=[0] + list(range(2, m.LINKS)), lost={0: {13}})

    # link 1 stops after the header and first cluster of event 13, and goes on once link 0 has passed event 71
    cycle = 0
    for index, pair in enumerate(ids[:13]):
        cycle = max(cycle, 2 + TRIGGER_SPACING * index + HEADER_DELAY + 1)
        words = case.random_clusters(sizes[1][index], edge=0.2, repeat=0.2)
        cycle = timeline.packet(1, cycle, m.link_bytes(m.header_word(*pair), words))
    cycle = max(cycle, 2 + TRIGGER_SPACING * 13 + HEADER_DELAY + 1)
    data = m.link_bytes(m.header_word(*ids[13]), case.random_clusters(2))
    pause = timeline.packet(1, cycle, data[:4], idle=False)
    resume = timeline.length + 60
    timeline.silence(1, pause, resume)
    cycle = timeline.packet(1, resume, data[4:])
    for index, pair in enumerate(ids[14:], start=14):
        words = case.random_clusters(sizes[1][index], edge=0.2, repeat=0.2)
        cycle = timeline.packet(1, cycle, m.link_bytes(m.header_word(*pair), words))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(links=(0, 1), kinds=(m.SKIPPED, m.TIMEOUT))
    case.finish()
    return case


def answer(timeline, links, cycle, pair, words=()):
    """One packet of every given link for the event of the pair, from cycle on."""
    for link in links:
        timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), list(words)))


def case_silent_300():
    """Links 1, 4, 13 and 22 match event 3, then stay silent for 302 triggers while the others answer. A pause lets
    their events time out, and 56 triggers follow close together, so the pointer stands at sequence number 250 while
    the count has wrapped past 4, the event after their last match. A header for event 252 must then skip 250 and 251
    and match. A search base that did not follow the pointer would still hold 4 and start the search there."""
    case = StallCase("silent_300", 808,
                     "Search base: four links silent for 302 triggers, then a header for a pending event")
    case.write(0x004, m.TIMEOUT_MIN)
    silent = (1, 4, 13, 22)
    talking = [link for link in range(m.LINKS) if link not in silent]
    used = set()

    # every link answers the first 4 events, the silent links then stop
    timeline = Timeline()
    ids = new_ids(case.rng, used, 250)
    for index, pair in enumerate(ids):
        trigger = 2 + 16 * index
        timeline.trigger(trigger, *pair)
        answer(timeline, range(m.LINKS) if index < 4 else talking, trigger + HEADER_DELAY, pair)
    timeline.extend(2 + 16 * len(ids) + 16 * case.model.timeout + 40 + 2 * m.TIMEOUT_GUARD)
    case.play(timeline)

    # 56 triggers 8 cycles apart, then the header for the third of them on the silent links
    timeline = Timeline()
    ids = new_ids(case.rng, used, 56)
    for index, pair in enumerate(ids):
        trigger = 2 + 8 * index
        timeline.trigger(trigger, *pair)
        answer(timeline, talking, trigger + HEADER_DELAY, pair)
    answer(timeline, silent, 2 + 8 * len(ids) + HEADER_DELAY, ids[2], case.random_clusters(3))
    timeline.extend(2 + 8 * len(ids) + 16 * case.model.timeout + 40 + 2 * m.TIMEOUT_GUARD)
    case.play(timeline)
    case.drain()
    case.read_counters(links=silent, kinds=(m.PROTOCOL, m.SKIPPED, m.TIMEOUT))
    case.finish()
    return case


def case_bad_type():
    """On every link a packet whose first word has type code 10100 and the ID of a pending event comes ahead of the
    good header for that event, which must still match. Half of the links also skip the event before it."""
    case = StallCase("bad_type", 909,
                     "Header type: a wrong type code with the ID of a pending event, then the good header")
    timeline = Timeline()
    ids = new_ids(case.rng, set(), 8)
    for index, pair in enumerate(ids):
        timeline.trigger(2 + 60 * index, *pair)
    for link in range(m.LINKS):
        for index, pair in enumerate(ids):
            cycle = 2 + 60 * index + HEADER_DELAY
            if index % 2 == 1 and link % 2 == 1 and index < len(ids) - 1:
                continue
            if index % 2 == 0 or link % 2 == 1:
                bad = m.header_word(*pair, code=m.HEADER_TYPE ^ 1)
                cycle = timeline.packet(link, cycle, m.link_bytes(bad, case.random_clusters(2)))
            timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), case.random_clusters(3)))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(kinds=(m.PROTOCOL, m.SKIPPED))
    case.finish()
    return case


def case_skip_63():
    """64 triggers back to back. Links 0, 5, 8 and 15, on both ports of their partitions, miss 63 packets and send the
    header of the last event, a skip of 63. Links 2, 3, 18 and 23 stay silent, so all 64 events time out on them
    within 64 cycles. The other links answer every event."""
    case = StallCase("skip_63", 1010, "Skip of 63 and 64 timeouts in a row, on links of both ports")
    case.write(0x004, m.TIMEOUT_MIN)
    skipping = (0, 5, 8, 15)
    silent = (2, 3, 18, 23)
    timeline = Timeline()
    ids = new_ids(case.rng, set(), 64)
    for index, pair in enumerate(ids):
        timeline.trigger(2 + index, *pair)
    for link in range(m.LINKS):
        if link in silent:
            continue
        cycle = 2 + HEADER_DELAY
        for index, pair in enumerate(ids):
            if link in skipping and index < len(ids) - 1:
                continue
            cycle = max(cycle, 2 + index + HEADER_DELAY)
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), case.random_clusters(1)))
    timeline.extend(2 + len(ids) + 16 * case.model.timeout + 40 + 2 * m.TIMEOUT_GUARD + 20)
    case.play(timeline)
    case.drain()
    case.read_counters(links=skipping + silent, kinds=(m.SKIPPED, m.TIMEOUT))
    case.finish()
    return case


def case_unit_16():
    """16 triggers in one timeout unit. Link 0 answers the first 15 and sends 150 clusters at line rate for the last,
    ending 16 cycles before that event's timeout window. Links 1 and 4 send unmatched 2-byte packets at line rate
    from then on, while links 2 and 5 of the same ports let all 16 events time out. The other links answer all."""
    case = StallCase("unit_16", 1111, "Timeouts of 16 events of one unit beside line-rate traffic")
    case.write(0x004, m.TIMEOUT_MIN)
    timeline = Timeline()
    used = set()
    ids = new_ids(case.rng, used, 16)
    first = 16 * 4
    for index, pair in enumerate(ids):
        timeline.trigger(first + index, *pair)
    last = first + len(ids) - 1
    window = last + 16 * (case.model.timeout - 1) - m.TIMEOUT_GUARD
    deadline = first + 16 * case.model.timeout + 40 + 2 * m.TIMEOUT_GUARD + len(ids)
    unknown = new_ids(case.rng, used, 1)[0]

    # link 0: the long packet of the last event ends 16 cycles before its window
    cycle = first + HEADER_DELAY
    for index, pair in enumerate(ids[:-1]):
        cycle = max(cycle, first + index + HEADER_DELAY)
        cycle = timeline.packet(0, cycle, m.link_bytes(m.header_word(*pair), []))
    clusters = case.random_clusters(150)
    start = window - 16 - 2 * (len(clusters) + 1) - 1
    assert start > cycle
    timeline.packet(0, start, m.link_bytes(m.header_word(*ids[-1]), clusters))

    # links 1 and 4: their own events, then unmatched headers at line rate up to past the timeouts
    for link in (1, 4):
        cycle = first + HEADER_DELAY
        for index, pair in enumerate(ids):
            cycle = max(cycle, first + index + HEADER_DELAY)
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), []))
        while cycle < deadline:
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*unknown), []))

    for link in range(m.LINKS):
        if link in (0, 1, 2, 4, 5):
            continue
        cycle = first + HEADER_DELAY
        for index, pair in enumerate(ids):
            cycle = max(cycle, first + index + HEADER_DELAY)
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), case.random_clusters(2)))
    timeline.extend(deadline + 20)
    case.play(timeline)
    case.drain()
    case.read_counters(links=range(6), kinds=(m.PROTOCOL, m.TIMEOUT))
    case.finish()
    return case


def case_timeout_bit_5():
    """Events 32 to 35, whose sequence numbers have bit 5 set, time out on links 1, 4, 14 and 21 while the other links
    answer them. Those links then answer event 36, triggered after the four have timed out, so the counters tell a
    timeout from a skip. The links' copy of the expiry pointer must carry bit 5 for this."""
    case = StallCase("timeout_bit_5", 1212, "Timeouts at sequence numbers 32 to 35, then a header for event 36")
    case.write(0x004, m.TIMEOUT_MIN)
    late = (1, 4, 14, 21)
    timeline = Timeline()
    used = set()
    ids = new_ids(case.rng, used, 36)
    for index, pair in enumerate(ids):
        trigger = 2 + 8 * index
        timeline.trigger(trigger, *pair)
        links = range(m.LINKS) if index < 32 else [link for link in range(m.LINKS) if link not in late]
        answer(timeline, links, trigger + HEADER_DELAY, pair, case.random_clusters(1))
    timeline.extend(2 + 8 * len(ids) + 16 * case.model.timeout + 40 + 2 * m.TIMEOUT_GUARD)
    case.play(timeline)

    timeline = Timeline()
    pair = new_ids(case.rng, used, 1)[0]
    timeline.trigger(2, *pair)
    answer(timeline, range(m.LINKS), 2 + HEADER_DELAY, pair, case.random_clusters(2))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(links=late, kinds=(m.SKIPPED, m.TIMEOUT))
    case.finish()
    return case


def case_stale_entry():
    """Events 0 to 63 pass on every link. Once event 64 is triggered, links 3 to 5 send the header of event 4 again
    ahead of their header for 64. Entry 4 of the table still holds event 4 but is not pending, so the old header must
    find no match, and event 64 must close on those links without a missing flag."""
    case = StallCase("stale_entry", 1313, "Stale header: the ID of event 4 again on links 3 to 5 while event 64 pends")
    used = set()
    ids = new_ids(case.rng, used, 64)
    sizes = [[1 for _ in ids] for _ in range(m.LINKS)]
    timeline = stream(case, Timeline(), ids, sizes)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()

    timeline = Timeline()
    pair = new_ids(case.rng, used, 1)[0]
    timeline.trigger(2, *pair)
    for link in range(m.LINKS):
        cycle = 2 + HEADER_DELAY
        if link in (3, 4, 5):
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*ids[4]), case.random_clusters(2)))
        timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), case.random_clusters(2)))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(links=(3, 4, 5), kinds=(m.PROTOCOL, m.SKIPPED))
    case.finish()
    return case


def case_d1r1_streamed():
    """Three rounds of 20 events, each with two links of partition 0 and two of partition 2 or 3 streamed. With
    up_ready low those links send 60, 40, 30 and 20 clusters for the first four events, then packets of 1, 2 and 0
    clusters in turn at line rate, and up_ready rises while these still arrive. The other links of the two partitions
    send empty packets for the first two events, so the walker passes them. While a lane reads one of the long
    fragments, the walker takes the link's length of the next event, and the link's cursor goes on with 4 to 11
    closes waiting behind the word kept at the last close. Its buffer read then waits while the lane holds the read
    port (design review row D1R-1). Every link of partition 0 is streamed in one of the rounds."""
    case = StallCase("d1r1_streamed", 1414, "Streamed links that keep closing events while their lanes read")
    rng = case.rng
    used = set()
    first = [60, 40, 30, 20]
    rounds = ((0, 1, 12, 13), (2, 3, 20, 21), (4, 5, 16, 17))
    for streamed in rounds:
        ids = new_ids(rng, used, 20)
        sizes = []
        for link in range(m.LINKS):
            if link in streamed:
                sizes.append(first + [(1 + index) % 3 for index in range(len(ids) - len(first))])
            elif link // 6 in {other // 6 for other in streamed}:
                sizes.append([0, 0] + [rng.randrange(3) for _ in ids[2:]])
            else:
                sizes.append([rng.randrange(3) for _ in ids])
            assert m.buffer_keeps(sizes[link], BUFFER_MARGIN), f"link {link} would reach the trailer reserve"

        case.ready(0)
        timeline = stream(case, Timeline(), ids, sizes)
        timeline.extend(timeline.length + 8)
        rise = 2 + HEADER_DELAY + 2 * (sum(first) + 1) + 60
        case.play(Stretch(timeline, 0, rise))
        case.ready(1)
        case.play(Stretch(timeline, rise, timeline.length))
        case.drain()
    case.read(REG_EVENTS_SENT, 3 * 20)
    case.finish()
    return case


# Cycles from a trigger to the last byte of a header that must still match it, at every slot phase of a search port
HEADER_DISTANCE_MIN = 2


def near_headers(case, distance, events, used):
    """Triggers 10 cycles apart, so the header's cycle takes each phase of the ports' three slots in turn, and every
    link sends its header with the last byte `distance` cycles after the trigger, followed by 0 to 2 clusters."""
    timeline = Timeline()
    ids = new_ids(case.rng, used, events)

    # The model takes a header within 16 cycles of its trigger as ambiguous, as the main bench's prediction does,
    # so its limit is lowered to the design's minimum for this traffic only.
    settle = m.TRIGGER_SETTLE
    m.TRIGGER_SETTLE = distance
    try:
        for index, pair in enumerate(ids):
            trigger = 4 + 10 * index
            timeline.trigger(trigger, *pair)
            for link in range(m.LINKS):
                words = case.random_clusters(case.rng.randrange(3))
                timeline.packet(link, trigger + distance - 1, m.link_bytes(m.header_word(*pair), words))
        timeline.extend(timeline.length + 8)
        case.play(timeline)
    finally:
        m.TRIGGER_SETTLE = settle


def case_header_distance():
    """Twelve events whose headers end exactly HEADER_DISTANCE_MIN cycles after their triggers on all 24 links, so each
    link of both search ports in every partition meets each of the three slot phases four times (design review row
    D4R-8). Then three ordinary events, and the counters read."""
    case = StallCase("header_distance", 1515,
                     "Headers at the shortest distance from their triggers, at every slot phase")
    used = set()
    near_headers(case, HEADER_DISTANCE_MIN, 12, used)
    case.drain()
    timeline = stream(case, Timeline(), new_ids(case.rng, used, 3), [[2, 1, 0]] * m.LINKS)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(links=(0, 4, 8, 15, 19, 23), kinds=(m.PROTOCOL, m.SKIPPED, m.TIMEOUT))
    case.read(REG_EVENTS_SENT, 15)
    case.finish()
    return case


def case_scan_reset():
    """Eight events pass and drain. With up_ready low, ten more follow, and links 0, 7, 14 and 21 stop inside their
    packet of the last one, so the lanes and length queues hold fragments that can't leave and four sort windows hold
    a cluster. A scan burst of 300 cycles with random inputs comes next. With every clock gate open it leaves 64
    events pending and TRIG_DROPPED and EVENTS_SENT counting at every edge. Then comes the core reset that the
    interface asks for after scan, and from a fresh start 12 events on every link, with links 3 and 17 missing event
    5 and link 10 ending event 8 on an odd byte. The counters, TRIG_DROPPED, PENDING and EVENTS_SENT are read at the
    end (design review row D1R-4)."""
    case = StallCase("scan_reset", 1616, "Scan burst over held traffic, then a core reset and a fresh start")
    rng = case.rng
    used = set()
    ids = new_ids(rng, used, 8)
    timeline = stream(case, Timeline(), ids, [[rng.randrange(5) for _ in ids] for _ in range(m.LINKS)])
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()

    # ten events held by the uplink, the last one open on four links
    case.ready(0)
    ids = new_ids(rng, used, 10)
    stopped = (0, 7, 14, 21)
    sizes = [[rng.randrange(1, 8) for _ in ids] for _ in range(m.LINKS)]
    timeline = stream(case, Timeline(), ids[:-1], sizes)
    timeline.trigger(2 + TRIGGER_SPACING * 9, *ids[-1])
    start = max(timeline.length, 2 + TRIGGER_SPACING * 9 + HEADER_DELAY)
    for link in range(m.LINKS):
        data = m.link_bytes(m.header_word(*ids[-1]), case.random_clusters(sizes[link][-1]))
        if link in stopped:
            end = timeline.packet(link, start, data[:5], idle=False)
            timeline.silence(link, end, start + 40)
        else:
            timeline.packet(link, start, data)
    timeline.extend(start + 40)
    case.play(timeline)
    case.scan(300)
    case.reset(8, kept=8)

    # fresh start
    case.ready(1)
    ids = new_ids(rng, set(), 12)
    sizes = [[rng.randrange(6) for _ in ids] for _ in range(m.LINKS)]
    timeline = stream(case, Timeline(), ids, sizes, start=8, lost={3: {5}, 17: {5}}, links=[
        link for link in range(m.LINKS) if link != 10])
    cycle = 0
    for index, pair in enumerate(ids):
        cycle = max(cycle, 8 + TRIGGER_SPACING * index + HEADER_DELAY + 1)
        data = m.link_bytes(m.header_word(*pair), case.random_clusters(sizes[10][index]))
        if index == 8:
            data.append(rng.randrange(256))
        cycle = timeline.packet(10, cycle, data)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(links=(0, 3, 7, 10, 14, 17, 21), kinds=(m.PROTOCOL, m.SKIPPED, m.TIMEOUT, m.DROPPED))
    case.read(REG_TRIG_DROPPED, case.model.dropped)
    case.read(REG_PENDING, 0)
    case.read(REG_EVENTS_SENT, 12)
    case.finish()
    return case


# Room rule

ROOM_TIMEOUT = 255
ROOM_HOLD = 30
ROOM_LINKS = range(6)
LAST_LINK = m.LINKS - 1
EMPTY_SPACING = 7


class LimitModel(m.Model):
    """The model, with a trigger given a third field set taken as dropped at the 64-event limit."""

    def step(self, links=None, trigger=None, drop=False):
        if trigger is not None and len(trigger) == 3:
            drop = trigger[2]
            trigger = trigger[:2]
        super().step(links, trigger, drop)


def room_ids(first, count):
    """Trigger n of a segment has L0ID n mod 128 and BCID n mod 16."""
    return [(index % 128, index % 16) for index in range(first, first + count)]


def room_words(addresses):
    """Clusters of chip 0 with pattern 0: strip = address, mask 0001, never merged, and rising addresses stay in
    arrival order through the sort window."""
    return [m.cluster_word(0, address, 0) for address in addresses]


def empty_events(case, count):
    """Triggers 7 cycles apart, about the rate at which empty events leave, with a header-only packet on every link,
    then a drain. The released count reaches the writers long before the last trailer leaves, and the next cluster
    comes 20 cycles after the next trigger."""
    first = len(case.model.events)
    timeline = Timeline()
    for index, pair in enumerate(room_ids(first, count)):
        trigger = 2 + EMPTY_SPACING * index
        timeline.trigger(trigger, *pair)
        answer(timeline, range(m.LINKS), trigger + HEADER_DELAY, pair)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()


def release_last_link(case, ids):
    """PENDING while the last link holds every event open, then its header-only packets back to back."""
    case.read(REG_PENDING, len(ids))
    timeline = Timeline()
    cycle = 0
    for pair in ids:
        cycle = timeline.packet(LAST_LINK, cycle, m.link_bytes(m.header_word(*pair), []))
    timeline.extend(cycle + 8)
    case.play(timeline)


def held_fill(case, addresses, count=64, triggered=0):
    """count events, of which the first `triggered` already have their triggers, the rest back to back. Every link but
    the last sends addresses(link, k) as the clusters of its k-th event at line rate, and the last link stays quiet
    until ROOM_HOLD cycles after the others' last idle, so no event completes and nothing is read out while the
    buffers fill. Returns the events, with the model's drops applied."""
    first = len(case.model.events) - triggered
    ids = room_ids(first, count)
    timeline = Timeline()
    for index in range(triggered, count):
        timeline.trigger(2 + index - triggered, *ids[index])
    end = 0
    for link in range(LAST_LINK):
        cycle = 0
        for index, pair in enumerate(ids):
            cycle = max(cycle, 2 + max(index - triggered, 0) + HEADER_DELAY + link % 3)
            words = room_words(addresses(link, index))
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), words))
        end = max(end, cycle)
    timeline.extend(end + ROOM_HOLD)
    case.play(timeline)
    release_last_link(case, ids)
    events = case.model.events[first:]
    case.model.overflow(events)
    return events


def long_first(length, links=ROOM_LINKS):
    """The given links send `length` clusters in the first event and header-only packets after it."""
    return lambda link, index: range(length) if link in links and index == 0 else ()


def case_room_mix64():
    """Partition 0's buffers filled to the rule with nothing read out. On links 0 to 5, event 0 holds 150 clusters,
    which leaves a room of 41, and the odd events of the 63 behind it hold one cluster (two words each). Events 1 to
    39 keep theirs and leave a room of 1, and events 41 to 63 lose theirs, so each buffer ends at 255 words. Then 64
    events pass through the buffers just freed."""
    case = StallCase("room_mix64", 1414, "Room rule: 150 clusters, then one cluster every other event, 64 held")
    case.write(0x004, ROOM_TIMEOUT)

    def mix(link, index):
        if link not in ROOM_LINKS:
            return ()
        return range(150) if index == 0 else range(index % 2)

    events = held_fill(case, mix)
    assert [len(event.clusters[0]) for event in events[39:42]] == [1, 0, 0]
    case.drain()
    case.read_counters(links=ROOM_LINKS, kinds=(m.DROPPED,))

    timeline = Timeline()
    ids = room_ids(len(case.model.events), 64)
    for index, pair in enumerate(ids):
        timeline.trigger(2 + index, *pair)
    for link in range(m.LINKS):
        cycle = 0
        for index, pair in enumerate(ids):
            cycle = max(cycle, 2 + index + HEADER_DELAY + link % 3)
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), []))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read(REG_TRIG_DROPPED, 0)
    case.read(REG_PENDING, 0)
    case.finish()
    return case


def case_room_line6():
    """Line-rate packets of 6 clusters on links 0 to 5 with the uplink stopped and the last link holding every event
    open. Each event takes 7 words of room, so events 0 to 26 are whole, event 27 keeps 2 of its clusters in a room
    of 3, and events 28 to 63 lose all of theirs. Four triggers at the 64-event limit are dropped, and their packets
    on links 0 to 22 are discarded."""
    case = StallCase("room_line6", 1515, "Room rule: line-rate packets of 6 clusters on partition 0, 64 held")
    case.model = LimitModel()
    case.write(0x004, ROOM_TIMEOUT)
    case.ready(0)
    ids = room_ids(0, 64)
    late = room_ids(64, 4)
    six = room_words(range(0, 96, 16))
    timeline = Timeline()
    for index, pair in enumerate(ids):
        timeline.trigger(2 + index, *pair)
    for index, pair in enumerate(late):
        timeline.triggers[2 + len(ids) + index] = (*pair, True)
    end = 0
    for link in range(LAST_LINK):
        cycle = 0
        for index, pair in enumerate(ids):
            cycle = max(cycle, 2 + index + HEADER_DELAY + link % 3)
            words = six if link in ROOM_LINKS else []
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), words))
        for pair in late:
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), six))
        end = max(end, cycle)
    timeline.extend(end + ROOM_HOLD)
    case.play(timeline)
    case.read(REG_TRIG_DROPPED, len(late))
    release_last_link(case, ids)
    case.model.overflow(case.model.events)
    assert [len(event.clusters[0]) for event in case.model.events[26:29]] == [6, 2, 0]

    timeline = Timeline()
    timeline.extend(200)
    case.play(timeline)
    case.ready(1)
    case.drain()
    case.read_counters(links=ROOM_LINKS, kinds=(m.PROTOCOL, m.DROPPED))
    case.read_counters(links=(6, 22), kinds=(m.PROTOCOL,))
    case.read(REG_TRIG_DROPPED, len(late))
    case.finish()
    return case


def case_room_fill():
    """A fragment of 240 clusters with header-only events behind it, at released counts 0 (links 3 to 5, 32 events),
    32 (links 0 to 2, 64 events) and 255 (links 0 to 5, 32 events, after 159 empty events). Each keeps 191 clusters
    and loses 49, and the 64 events at count 32 end each buffer at 256 words. A writer that took a wrong released
    count would see its own closed fragments as still held and keep more. The uplink carries at most 2 clusters a
    cycle and an event takes about 7 cycles to leave, so the fills use half the links or half the events."""
    case = StallCase("room_fill", 1616, "Room rule: 240 clusters on partition 0 at released counts 0, 32 and 255")
    case.write(0x004, ROOM_TIMEOUT)
    held_fill(case, long_first(240, range(3, 6)), count=32)
    case.drain()
    held_fill(case, long_first(240, range(3)))
    case.drain()
    empty_events(case, 255 - len(case.model.events))
    held_fill(case, long_first(240), count=32)
    case.drain()
    case.read_counters(links=ROOM_LINKS, kinds=(m.DROPPED,))
    case.finish()
    return case


def case_room_reset():
    """Core resets while links 0 to 5 drop clusters at line rate, one every 2 cycles, with closes waiting at every
    cursor behind a full length queue and released counts behind, at four phases one cycle apart. Each segment first passes some events, so the
    released count is not 0 at the reset, and reads link 1's DROPPED after the previous reset. Then a fill from a
    fresh start, with the first trigger in the first cycle the core takes."""
    case = StallCase("room_reset", 1717, "Room rule: core resets while clusters are dropped, then a fill")
    rng = case.rng
    for phase in range(4):
        empty_events(case, 5 + phase)
        if phase:
            case.read(0xA00 + 0x10 * 1 + 4 * m.DROPPED, 0)
        passed = len(case.model.events)

        # Links 0 to 5 send 8 header-only packets and then 240 clusters, which lose their last 49 at the pins from
        # about cycle 430 to 530. The others send 0 to 3 clusters an event, and the last link none.
        timeline = Timeline()
        ids = room_ids(passed, 64)
        for index, pair in enumerate(ids):
            timeline.trigger(2 + index, *pair)
        for link in range(LAST_LINK):
            cycle = 0
            for index, pair in enumerate(ids):
                cycle = max(cycle, 2 + index + HEADER_DELAY + link % 3)
                if link in ROOM_LINKS:
                    words = room_words(range(240) if index == 8 else ())
                else:
                    words = room_words(sorted(rng.sample(range(256), rng.randrange(4))))
                cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), words))
        cut = 482 + phase
        timeline.bytes = {key: value for key, value in timeline.bytes.items() if key[0] < cut}
        timeline.length = cut
        case.play(timeline)
        case.reset(4, kept=passed)

    timeline = Timeline()
    timeline.trigger(0, *room_ids(0, 1)[0])
    case.play(timeline)
    case.write(0x004, ROOM_TIMEOUT)
    held_fill(case, long_first(240), triggered=1)
    case.drain()
    case.read_counters(links=ROOM_LINKS, kinds=(m.DROPPED,))
    case.finish()
    return case


def case_room_first_drop():
    """After 150 clusters and 20 events of one cluster, links 0 to 5 have a room of 1. Event 21 brings 2 clusters. The
    first needs two words and is dropped, and the second is then the first to be written into the fragment and needs
    two words as well, so both are lost."""
    case = StallCase("room_first_drop", 1818, "Room rule: both clusters of a fragment lost in a room of 1")
    case.write(0x004, ROOM_TIMEOUT)

    def clusters(link, index):
        if link not in ROOM_LINKS or index > 21:
            return ()
        if index == 0:
            return range(150)
        return (0, 16) if index == 21 else (0,)

    events = held_fill(case, clusters)
    assert events[21].clusters[0] == [] and events[21].flags & 1
    case.drain()
    case.read_counters(links=ROOM_LINKS, kinds=(m.DROPPED,))
    case.finish()
    return case


# Top survivors

STALE_SPACING = 24
DROP_LINKS = (2, 8, 14, 20)
ORDER_LINKS = (5, 11, 17, 23)
MERGE_SPACING = 40
LANE_SPACING = 100
LATE_SPACING = 40
UNIT_TIMEOUT_CYCLES = m.UNIT_CYCLES * m.TIMEOUT_MIN


def case_stale_headers():
    """64 events, 24 cycles apart. Every link answers each event and then sends its header once more with one byte
    behind it. The search start then stands one past the entry of the stale ID, at every entry of the table, and the
    stale header must find no match. Its packet ends with an odd byte before the discard reaches the receiver, and
    that end must not count a second protocol error."""
    case = StallCase("stale_headers", 2020, "Stale header after every match, with an odd byte at its end")
    ids = new_ids(case.rng, set(), 64)
    timeline = Timeline()
    for index, pair in enumerate(ids):
        trigger = 2 + STALE_SPACING * index
        timeline.trigger(trigger, *pair)
        for link in range(m.LINKS):
            cycle = trigger + HEADER_DELAY + link % 3
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), case.random_clusters(1)))
            timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), []) + [0x5A])
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(kinds=(m.PROTOCOL, m.SKIPPED))
    case.finish()
    return case


def case_chip_order_all():
    """All 16 chip-order entries of the last link of every partition written with random values, about half of them
    reversed. Then 6 events of 20 random clusters on every link, so those links see every chip, and reversed chips
    with every pattern. Each access takes about 35 cycles, so the entries are not read back, and a lost write shows in
    the clusters alone."""
    case = StallCase("chip_order_all", 2323, "Chip order: all 16 entries of links 5, 11, 17 and 23, then traffic")
    for link in ORDER_LINKS:
        for chip in range(16):
            case.write(0x400 + 0x40 * link + 4 * chip, case.rng.randrange(32))
    skip_traffic(case, 6, 0, 20, set())
    case.finish()
    return case


def case_last_timeout():
    """The last trigger of a burst times out on links 1, 10, 13 and 22 while nothing else is triggered, once at entry 1
    of the table and once at entry 34. Its stamp must stay as it was written, so the event times out one TIMEOUT
    after its trigger and the drain ends."""
    case = StallCase("last_timeout", 2424, "Timeout of the last trigger of a burst, at entries 1 and 34")
    case.write(0x004, m.TIMEOUT_MIN)
    silent = (1, 10, 13, 22)
    used = set()
    for count in (2, 33):
        timeline = Timeline()
        ids = new_ids(case.rng, used, count)
        for index, pair in enumerate(ids):
            trigger = 2 + TRIGGER_SPACING * index
            timeline.trigger(trigger, *pair)
            last = index == count - 1
            links = [link for link in range(m.LINKS) if not (last and link in silent)]
            answer(timeline, links, trigger + HEADER_DELAY + 4 * index, pair, case.random_clusters(1))
        timeline.extend(2 + TRIGGER_SPACING * count + UNIT_TIMEOUT_CYCLES + 80)
        case.play(timeline)
        case.drain()
    case.read_counters(links=silent, kinds=(m.TIMEOUT,))
    case.finish()
    return case


def case_merge_edges():
    """Pairs of clusters that touch across a chip boundary on every link, the first near the chip's last strip and the
    second on strip 0 of the next chip, 1 to 3 strips apart. The first takes every pattern, and the second one
    pattern of each width (1 to 4 strips), because the bench's case memory can't hold every pattern pair on all
    links. Each event carries 8 pairs, one at each boundary of chips 0 to 7 and 8 to 15 with the reset chip order,
    so 12 events hold every combination once."""
    case = StallCase("merge_edges", 2525, "Merge: boundary pairs of every offset, pattern and width on every link")
    combos = [(offset, first, second) for offset in (1, 2, 3) for first in range(8) for second in (0, 1, 2, 4)]
    ids = new_ids(case.rng, set(), len(combos) // 8)
    timeline = Timeline()
    for index, pair in enumerate(ids):
        trigger = 2 + MERGE_SPACING * index
        timeline.trigger(trigger, *pair)
        words = []
        for boundary, (offset, first, second) in enumerate(combos[8 * index:8 * index + 8]):
            chip = 2 * (boundary % 4) + 8 * (boundary // 4)
            words.append(m.cluster_word(chip, 256 - offset, first))
            words.append(m.cluster_word(chip + 1, 0, second))
        answer(timeline, range(m.LINKS), trigger + HEADER_DELAY, pair, words)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.finish()
    return case


def case_stream_late():
    """Events in pairs. In the first of a pair the first link of one partition sends 30 clusters, and in the second its
    last link sends 3, while every other link sends headers only. The reader walks to the last link before that
    fragment's reads start, so its words are still on the way when the packer retires the first event, and the
    other partitions have already finished the second. The partition changes with each pair."""
    case = StallCase("stream_late", 2828, "Stream FIFOs: a partition's words arriving after the previous event retires")
    ids = new_ids(case.rng, set(), 32)
    sizes = [[0] * len(ids) for _ in range(m.LINKS)]
    for index in range(len(ids)):
        part = (index // 2) % 4
        sizes[6 * part + 5 * (index % 2)][index] = 3 if index % 2 else 30
    timeline = Timeline()
    for index, pair in enumerate(ids):
        timeline.trigger(2 + LATE_SPACING * index, *pair)
    for link in range(m.LINKS):
        cycle = 0
        for index, pair in enumerate(ids):
            cycle = max(cycle, 2 + LATE_SPACING * index + HEADER_DELAY + link % 3)
            words = case.random_clusters(sizes[link][index])
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), words))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.finish()
    return case


def case_lane_late():
    """Single events far apart, so the packer waits in the body for the lanes. Partition 3 sends 2 clusters on link 18
    and 20 on link 19, which its reader finds first, and partition 0 sends 5 on each of links 4 and 5, which its
    reader finds 4 cycles later. The packer takes lanes 6 and 7 until lane 6 runs dry, and then meets lanes 0, 1 and
    7 with words while lanes 2 to 6 have none."""
    case = StallCase("lane_late", 2929, "Packer: lanes 0, 1 and 7 current while lanes 2 to 6 are not")
    ids = new_ids(case.rng, set(), 16)
    sizes = {4: 5, 5: 5, 18: 2, 19: 20}
    timeline = Timeline()
    for index, pair in enumerate(ids):
        trigger = 2 + LANE_SPACING * index
        timeline.trigger(trigger, *pair)
        for link in range(m.LINKS):
            answer(timeline, (link,), trigger + HEADER_DELAY, pair, case.random_clusters(sizes.get(link, 0)))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.finish()
    return case


def case_room_far():
    """The fill of room_fill at released count 0 on links 6 to 22, so the writers of partitions 1 to 3 meet the room
    rule too. Each keeps 191 of its 240 clusters."""
    case = StallCase("room_far", 2121, "Room rule: 240 clusters on partitions 1 to 3 at released count 0")
    case.write(0x004, ROOM_TIMEOUT)
    far = range(6, LAST_LINK)
    held_fill(case, long_first(240, far), count=32)
    case.drain()
    case.read_counters(links=far, kinds=(m.DROPPED,))
    case.finish()
    return case


def case_drop_1024():
    """Link 2 of every partition sends 1240 clusters in one event while the last link holds it open. It keeps 191,
    so DROPPED passes 1024 and ends at 1049, and bit 10 of the count is set while it still counts."""
    case = StallCase("drop_1024", 2222, "DROPPED past 1024 on link 2 of every partition")
    case.write(0x004, ROOM_TIMEOUT)

    def long_drop(link, index):
        if link in DROP_LINKS and index == 0:
            return [address % 256 for address in range(1240)]
        return ()

    held_fill(case, long_drop, count=4)
    case.drain()
    case.read_counters(links=DROP_LINKS, kinds=(m.DROPPED,))
    case.finish()
    return case


# Partition survivors
# Raw clusters (chip, address, pattern) of each event, sent in this order on every link of partition 0. With the
# reset chip order, chips 0 to 7 are row 0 and chips 8 to 15 row 1, slot chip % 8.
MERGE_EVENTS = (
    ((0, 254, 1), (1, 0, 0)),
    ((2, 253, 0), (3, 0, 1)),
    ((4, 255, 0), (5, 0, 3)),
    ((0, 255, 0), (9, 0, 0)),
    ((6, 40, 2), (0, 255, 0)),
    ((1, 0, 0), (3, 10, 2)),
    ((6, 254, 1), (7, 1, 0), (7, 3, 0)),
    ((2, 254, 0), (3, 0, 0), (3, 1, 0)),
    ((8, 255, 0), (1, 0, 0), (9, 0, 2)),
)


def case_merge_boundary():
    """Clusters that meet across a chip boundary on partition 0, so the merge rule is tested at its offsets, held masks,
    rows and the first cluster after a close."""
    case = StallCase("merge_boundary", 1801, "Merge: clusters across chip boundaries on links 0 to 5")
    ids = new_ids(case.rng, set(), len(MERGE_EVENTS) + 40)
    timeline = Timeline()
    for index, pair in enumerate(ids):
        timeline.trigger(2 + TRIGGER_SPACING * index, *pair)
    for link in range(m.LINKS):
        cycle = 0
        for index, pair in enumerate(ids):
            cycle = max(cycle, 2 + TRIGGER_SPACING * index + HEADER_DELAY + link % 3)
            if link >= 6:
                words = case.random_clusters(case.rng.randrange(3))
            elif index < len(MERGE_EVENTS):
                words = [m.cluster_word(*cluster) for cluster in MERGE_EVENTS[index]]
            else:
                words = case.random_clusters(6, edge=0.5)
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), words))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.finish()
    return case


def case_wrap_first_hit():
    """Links 0 to 5 pass events 0 to 59, then skip to event 70 or 71, whose entry (6 or 7) is the only hit while
    the search starts at entry 60, so the first hit is taken from entry 0 on."""
    case = StallCase("wrap_first_hit", 1802, "Search: the only hit at entries 6 and 7 with the search from entry 60")
    rng = case.rng
    used = set()
    ids = new_ids(rng, used, 60)
    sizes = [[rng.randrange(2) for _ in ids] for _ in range(m.LINKS)]
    timeline = stream(case, Timeline(), ids, sizes)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()

    ids = new_ids(rng, used, 14)
    sizes = [[rng.randrange(1, 4) for _ in ids] for _ in range(m.LINKS)]
    lost = {link: set(range(10 + link % 2)) for link in range(6)}
    timeline = stream(case, Timeline(), ids, sizes, lost=lost)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(links=range(6), kinds=(m.SKIPPED,))
    case.finish()
    return case


def case_chip_order_near():
    """Chip-order writes to links 0 to 5 with bits 1 and 2 of every value set, read back, then traffic from chips 10
    to 12 through the new tables."""
    case = StallCase("chip_order_near", 1803, "Chip order: writes and reads of entries 10 to 12 on links 0 to 5")
    used = set()
    for link in range(6):
        for chip in (10, 11, 12):
            case.write(0x400 + 0x40 * link + 4 * chip, case.rng.randrange(32) | 0x6)
    for link in range(6):
        for chip in (10, 11, 12):
            case.read(0x400 + 0x40 * link + 4 * chip, case.model.chip_order[link][chip])
    timeline = Timeline()
    ids = new_ids(case.rng, used, 4)
    for index, pair in enumerate(ids):
        timeline.trigger(2 + TRIGGER_SPACING * index, *pair)
    for link in range(m.LINKS):
        cycle = 0
        for index, pair in enumerate(ids):
            cycle = max(cycle, 2 + TRIGGER_SPACING * index + HEADER_DELAY + link % 3)
            words = [m.cluster_word(10 + (index + k) % 3, case.rng.randrange(256), case.rng.randrange(8))
                     for k in range(6)]
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), words))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.finish()
    return case


def case_stale_entry_36():
    """Events 0 to 97 pass on every link, so the table's count stands at 34 in its second lap and entry 36 still
    holds event 36. Once event 98 is triggered, links 3 to 5 send the header of event 36 again ahead of their header
    for 98. Entry 36 lies past the count and is not pending, so the old header must find no match."""
    case = StallCase("stale_entry_36", 1804, "Stale header: the ID of event 36 on links 3 to 5 with the count at 35")
    used = set()
    ids = new_ids(case.rng, used, 98)
    sizes = [[0 for _ in ids] for _ in range(m.LINKS)]
    timeline = stream(case, Timeline(), ids, sizes)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()

    timeline = Timeline()
    pair = new_ids(case.rng, used, 1)[0]
    timeline.trigger(2, *pair)
    for link in range(m.LINKS):
        cycle = 2 + HEADER_DELAY
        if link in (3, 4, 5):
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*ids[36]), case.random_clusters(2)))
        timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), case.random_clusters(2)))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(links=(3, 4, 5), kinds=(m.PROTOCOL, m.SKIPPED))
    case.finish()
    return case


# Link mask

def mask_address(link):
    return 0xC00 + 0x10 * link


def masked_events(case, links, count, used, silent=(), sizes=None, start=2):
    """Triggers 4 cycles apart with a packet on every link, and a drain. Silent links send idles only."""
    ids = new_ids(case.rng, used, count)
    sizes = sizes or [[case.rng.randrange(1, 5) for _ in ids] for _ in range(m.LINKS)]
    talking = [link for link in links if link not in silent]
    timeline = stream(case, Timeline(), ids, sizes, start=start, links=talking)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    return ids


def garbage(case, timeline, link, start, end, ids):
    """Random packets of 2 to 13 bytes from start to end, about half of them led by the header of one of the given
    events (pairs and their trigger cycles) once it has settled, with some other control byte than the comma as the
    idle."""
    rng = case.rng
    cycle = start
    while True:
        length = rng.randrange(2, 14)
        if cycle + length + 1 >= end:
            break
        data = [rng.randrange(256) for _ in range(length)]
        settled = [pair for pair, trigger in ids if trigger + HEADER_DELAY <= cycle]
        if settled and rng.random() < 0.5:
            header = m.header_word(*rng.choice(settled))
            data[0], data[1] = header >> 8, header & 0xFF
        for byte in data:
            timeline.put(link, cycle, 0, byte)
            cycle += 1
        timeline.put(link, cycle, 1, rng.choice([m.IDLE_BYTE, 0x1C, 0x3C, 0xFC]))
        cycle += 1 + rng.randrange(3)
    return timeline


def case_mask_links():
    """Link 5 sends idles only and is masked before any trigger. Link 17 sends random packets, some led by stray
    headers of pending and old events, and is masked while traffic goes on, then keeps sending."""
    case = StallCase("mask_links", 3101, "Mask: a dead link masked before traffic, a link of random bytes masked in "
                                         "mid-traffic")
    rng = case.rng
    used = set()
    case.write(mask_address(5), 1)
    case.read(mask_address(5), 1)
    masked_events(case, range(m.LINKS), 6, used, silent=(5,))

    # link 17 sends garbage while the others answer eight events, then falls silent for 40 cycles
    ids = new_ids(rng, used, 8)
    sizes = [[rng.randrange(4) for _ in ids] for _ in range(m.LINKS)]
    talking = [link for link in range(m.LINKS) if link not in (5, 17)]
    timeline = stream(case, Timeline(), ids, sizes, links=talking)
    garbage(case, timeline, 17, 10, timeline.length, [(pair, 2 + TRIGGER_SPACING * index)
                                                       for index, pair in enumerate(ids)])
    quiet = timeline.length
    timeline.silence(17, quiet, quiet + 40)
    case.play(timeline)
    case.read_counters(links=(17,), kinds=(m.PROTOCOL, m.SKIPPED))
    case.write(mask_address(17), 1)

    # eight more events, with garbage on link 17 all along
    more = new_ids(rng, used, 8)
    timeline = stream(case, Timeline(), more, sizes, links=talking)
    garbage(case, timeline, 17, 0, timeline.length, [(pair, -100) for pair in ids] +
            [(pair, 2 + TRIGGER_SPACING * index) for index, pair in enumerate(more)])
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(links=(5, 17))
    case.read(mask_address(17), 1)
    case.finish()
    return case


def case_mask_pending():
    """Link 9 is masked with four events pending on it, one of them half through its packet, which pauses with
    link_valid low around the write. Later it is unmasked in the pause of a packet, and masked and unmasked again
    between packets. Each time a stale packet for an event that the mask closed follows."""
    case = StallCase("mask_pending", 3102, "Mask: set with events pending and a packet half through, cleared inside a "
                                           "packet and between packets")
    rng = case.rng
    used = set()
    link = 9
    others = [number for number in range(m.LINKS) if number != link]

    # events 0 to 5. Link 9 answers 0 and 1, and stops after 3 clusters of event 2 with link_valid low.
    ids = new_ids(rng, used, 6)
    sizes = [[rng.randrange(1, 5) for _ in ids] for _ in range(m.LINKS)]
    timeline = stream(case, Timeline(), ids, sizes, links=others)
    cycle = 0
    for index in range(2):
        cycle = max(cycle, 2 + TRIGGER_SPACING * index + HEADER_DELAY)
        cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*ids[index]), case.random_clusters(3)))
    cycle = max(cycle, 2 + TRIGGER_SPACING * 2 + HEADER_DELAY)
    cut = m.link_bytes(m.header_word(*ids[2]), case.random_clusters(7))
    pause = timeline.packet(link, cycle, cut[:8], idle=False)
    timeline.extend(timeline.length + 40)
    timeline.silence(link, pause, timeline.length)
    case.play(timeline)
    case.write(mask_address(link), 1)

    # The rest of the cut packet, then packets for events 3 to 7 on every link. Link 9's are ignored.
    more = new_ids(rng, used, 2)
    timeline = Timeline()
    cycle = timeline.packet(link, 0, cut[8:])
    for index, pair in enumerate(ids[3:]):
        cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), case.random_clusters(2)))
    timeline = stream(case, timeline, more, [[2, 2] for _ in range(m.LINKS)], start=cycle + 4, links=others)
    base = cycle + 4
    cycle = max(cycle, base + HEADER_DELAY)
    for pair in more:
        cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), case.random_clusters(2)))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()

    # Event 8, whose packet on link 9 pauses after its header and two clusters. The mask is cleared in the pause.
    # The rest is ignored up to its idle, a stale packet for event 8 is discarded, and event 9 is taken.
    ids = new_ids(rng, used, 2)
    timeline = Timeline()
    timeline.trigger(2, *ids[0])
    answer(timeline, others, 2 + HEADER_DELAY, ids[0], case.random_clusters(2))
    data = m.link_bytes(m.header_word(*ids[0]), case.random_clusters(5))
    pause = timeline.packet(link, 2 + HEADER_DELAY, data[:6], idle=False)
    timeline.extend(pause + 40)
    timeline.silence(link, pause, timeline.length)
    case.play(timeline)

    # Link 9 must stay silent up to the last cycle, because the player sends commas during the write on every link
    # that was valid in the last cycle, and the first of them at T + 5 or later would end the cut packet there.
    case.write(mask_address(link), 0)
    timeline = Timeline()
    cycle = timeline.packet(link, 0, data[6:])
    cycle = timeline.packet(link, cycle + 2, m.link_bytes(m.header_word(*ids[0]), case.random_clusters(1)))
    timeline.trigger(cycle + 2, *ids[1])
    for number in range(m.LINKS):
        timeline.packet(number, cycle + 2 + HEADER_DELAY, m.link_bytes(m.header_word(*ids[1]),
                                                                      case.random_clusters(3)))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(links=(link,), kinds=(m.PROTOCOL, m.SKIPPED))

    # Masked and unmasked between packets, with an event in between. Its stale packet on link 9 is discarded.
    ids = new_ids(rng, used, 2)
    case.write(mask_address(link), 1)
    timeline = Timeline()
    timeline.trigger(2, *ids[0])
    answer(timeline, range(m.LINKS), 2 + HEADER_DELAY, ids[0], case.random_clusters(2))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.write(mask_address(link), 0)
    timeline = Timeline()
    cycle = timeline.packet(link, 8, m.link_bytes(m.header_word(*ids[0]), case.random_clusters(2)))
    timeline.trigger(cycle + 2, *ids[1])
    answer(timeline, range(m.LINKS), cycle + 2 + HEADER_DELAY, ids[1], case.random_clusters(3))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(links=(link,))
    case.read(mask_address(link), 0)
    case.finish()
    return case


def case_mask_resets():
    """A LINK_MASK write, then in the next cycle a core reset, an APB reset, or both. The mask is read back and
    traffic shows whether it holds: a core reset clears it, an APB reset alone leaves it set."""
    case = StallCase("mask_resets", 3103, "Mask: core, APB and both resets in the cycle after a LINK_MASK write")
    used = set()
    masked_events(case, range(m.LINKS), 2, used)

    case.expected(case.model.events)
    case.word(OP_APB, (APB_THEN_CORE << 44) | (mask_address(11) << 32) | 1)
    case.model = m.Model()
    case.segment += 1
    idle = Timeline()
    idle.extend(24)
    case.play(idle)
    case.read(mask_address(11), 0)
    masked_events(case, range(m.LINKS), 2, set(), start=8)

    case.word(OP_APB, (APB_THEN_APB << 44) | (mask_address(11) << 32) | 1)
    case.model.write_mask(11, 1)
    case.read(mask_address(11), 1)
    masked_events(case, range(m.LINKS), 2, used)
    case.write(mask_address(12), 1)

    case.expected(case.model.events)
    case.word(OP_APB, (APB_THEN_BOTH << 44) | (mask_address(13) << 32) | 1)
    case.model = m.Model()
    case.segment += 1
    case.play(idle)
    for link in (11, 12, 13):
        case.read(mask_address(link), 0)
    masked_events(case, range(m.LINKS), 2, set(), start=8)
    case.read(REG_EVENTS_SENT, 2)
    case.finish()
    return case


def case_mask_registers():
    """LINK_MASK of every link written and read back, its unused bits, the undefined words beside it, and one event
    through a pattern of masks that tells the links apart."""
    case = StallCase("mask_registers", 3104, "Mask: LINK_MASK of all 24 links, unused bits and undefined neighbours")
    rng = case.rng
    for link in range(m.LINKS):
        case.read(mask_address(link), 0)
    for link in range(m.LINKS):
        case.write(mask_address(link), 0xFFFFFFFF if link % 2 else 0xFFFFFFFE)
    for link in range(m.LINKS):
        case.read(mask_address(link), link % 2)
    for link in range(m.LINKS):
        offset = 4 + 4 * (link % 3)
        case.word(OP_APB, (APB_REFUSED_WRITE << 44) | ((mask_address(link) + offset) << 32) | 0xFFFFFFFF)
        case.word(OP_APB, (APB_REFUSED_READ << 44) | ((mask_address(link) + 4 + 4 * ((link + 1) % 3)) << 32))
    for address in (0xBFC, 0xD74, 0xD78, 0xD7C, 0xD80, 0xDFC):
        case.word(OP_APB, (APB_REFUSED_WRITE << 44) | (address << 32) | 0xFFFFFFFF)
        case.word(OP_APB, (APB_REFUSED_READ << 44) | (address << 32))
    for link in range(m.LINKS):
        case.read(mask_address(link), link % 2)

    # one event through odd links masked, then through a pattern of its own
    masked_events(case, range(m.LINKS), 1, set())
    pattern = rng.randrange(1 << m.LINKS)
    for link in range(m.LINKS):
        if (pattern >> link & 1) != link % 2:
            case.write(mask_address(link), pattern >> link & 1)
    masked_events(case, range(m.LINKS), 1, set())
    case.finish()
    return case


# Mask writes that meet traffic. The write runs in the background from a record while the cycle records go on. Its
# cut cycle T lies 25 to 17 cycles before apb_pready rises, so the case lists every outcome that the model gives for
# a mask applied from each cycle in a span, with the cycles that give it. The bench keeps the outcomes whose cycles
# meet that window and judges the trailers and counters by those.

RACE_SPAN = range(0, 40)
RACE_ALTERNATIVES = 8


class EarlyTimeouts:
    """Mixed into the model, it takes every timeout at the earliest cycle that the interface allows."""

    def deadline(self, event):
        return event.cycle + m.UNIT_CYCLES * (self.timeout - 1)


class MovedTrigger:
    """A timeline whose trigger of one cycle comes in another."""

    def __init__(self, timeline, old, new):
        self.timeline = timeline
        self.length = timeline.length
        self.triggers = dict(timeline.triggers)
        assert new not in self.triggers
        self.triggers[new] = self.triggers.pop(old)

    def lanes(self, cycle):
        return self.timeline.lanes(cycle)


# A trigger this close to T may be closed with the mask's cut or after it (interface, Requests that meet on one
# resource).
TRIGGER_FREEDOM = 2


def race_outcome(base, timeline, at, link, value, early, span=RACE_SPAN, complete=True, free=None):
    """The models of a mask applied from each cycle of the span, a list for each. With `free`, the cycle of a
    trigger that may fall on either side of T, a trigger that close to T is also moved to the other side."""
    model = copy.deepcopy(base)
    if early:
        model.__class__ = type("Early" + type(base).__name__, (EarlyTimeouts, type(base)), {})
    outcomes = []
    for applied in span:
        variants = [timeline]
        cut = at + applied
        if free is not None and abs(free - cut) <= TRIGGER_FREEDOM:
            variants.append(MovedTrigger(timeline, free, cut if free < cut else cut - 1))
        trials = []
        for variant in variants:
            trial = copy.deepcopy(model)
            for cycle in range(at, variant.length):
                if cycle - at == applied:
                    trial.write_mask(link, value)
                trial.step(variant.lanes(cycle), variant.triggers.get(cycle))
            assert not complete or all(event.complete() for event in trial.events), "a race leaves an event open"
            trials.append(trial)
        outcomes.append(trials)
    return outcomes


def race_step(case, timeline, at, link, value, reads, span=RACE_SPAN, lead=0, drain=True, cut=False, free=None,
              release=False):
    """Plays the timeline with a background write of `value` to link's LINK_MASK from cycle `at`, then a drain and
    the reads (address and a function of the model). Returns the outcomes, and keeps the trailers of the events
    whose trailer depends on the outcome. The model goes on from the first outcome.

    The model applies the write `lead` cycles after T, and the outcomes list the cycles of T. Without the drain,
    events may stay open past the reads, and their trailers must not depend on the outcome. With `cut`, the
    outcomes may also differ in the clusters of the masked link, which are then listed for each outcome. `free` is
    the cycle of a trigger that may fall on either side of T (see race_outcome), and `release` raises up_ready
    before the drain."""
    assert timeline.length - at > span[-1] + 8 and span[0] >= lead
    case.play(Stretch(timeline, 0, at))
    base = case.model
    late = race_outcome(base, timeline, at, link, value, False, span, drain, free)
    early = race_outcome(base, timeline, at, link, value, True, span, drain, free)

    # outcomes by their trailers and reads, with the cycles that give each
    found = {}
    for applied, pair in zip(span, zip(late, early)):
        for model in pair[0] + pair[1]:
            key = (tuple(event.flags for event in model.events), tuple(read(model) for _, read in reads))
            slots = [event.slots()[:-1] for event in model.events]
            if cut:
                key += (tuple(tuple(cluster.slot(link) for cluster in event.clusters[link]) for event in model.events),)
            found.setdefault(key, (model, slots, []))[2].append(applied - lead)
    if cut:
        others = {tuple(tuple(slot for slot in event.slots()[1:-1] if slot >> 25 & 0x1F != link)
                        for event in model.events) for model, _, _ in found.values()}
        assert len(others) == 1, "outcomes of a race differ in the clusters of other links"
    else:
        shapes = {tuple(map(tuple, slots)) for _, slots, _ in found.values()}
        assert len(shapes) == 1, "outcomes of a race differ in their clusters"
    alternatives = []
    for key, (model, _, cycles) in found.items():
        ranges = []
        for cycle in sorted(set(cycles)):
            if ranges and cycle == ranges[-1][1] + 1:
                ranges[-1][1] = cycle
            else:
                ranges.append([cycle, cycle])
        for low, high in ranges:
            alternatives.append((key, model, low, high))
    assert len(alternatives) <= RACE_ALTERNATIVES
    if not drain:
        flags = {key[0] for key, _, _, _ in alternatives}
        assert len(flags) == 1, "a race without a drain decides a trailer"

    # the outcomes, the write and the records of the timeline from the write on, whatever the model
    for index, (_, _, low, high) in enumerate(alternatives):
        case.word(OP_CHOICE, (index << 48) | (low << 16) | high)
    case.word(OP_APB, (APB_BACKGROUND << 44) | (mask_address(link) << 32) | value)
    case.model = copy.deepcopy(base)
    case.play(Stretch(timeline, at, timeline.length))
    case.model = alternatives[0][1]
    if release:
        case.ready(1)
    if drain:
        case.drain()
    for number, (address, _) in enumerate(reads):
        values = {}
        for index, (key, _, _, _) in enumerate(alternatives):
            values.setdefault(key[1][number], 0)
            values[key[1][number]] |= 1 << index
        for value_read, alive in values.items():
            case.word(OP_READ_ANY, (alive << 48) | (address << 32) | value_read)

    for number, event in enumerate(case.model.events):
        trailers = {}
        for index, (_, model, _, _) in enumerate(alternatives):
            trailer = model.events[number].trailer_slot()
            trailers[trailer] = trailers.get(trailer, 0) | 1 << index
        if len(trailers) > 1:
            case.trailers[event.index] = trailers
        if cut:
            listed = {}
            for index, (_, model, _, _) in enumerate(alternatives):
                clusters = tuple(cluster.slot(link) for cluster in model.events[number].clusters[link])
                listed[clusters] = listed.get(clusters, 0) | 1 << index
            if len(listed) > 1:
                case.cluster_choices[(event.index, link)] = listed
    print(f"{case.name}: " + ", ".join(f"outcome {index} from cycles {low} to {high}"
                                       for index, (_, _, low, high) in enumerate(alternatives)), file=sys.stderr)
    return alternatives


def counter_read(link, kind):
    return (0xA00 + 0x10 * link + 4 * kind, lambda model: model.counter(link, kind))


def clear_counter(case, link, kind):
    """A write clears a counter. Every outcome of the last race agrees again afterwards."""
    case.write(0xA00 + 0x10 * link + 4 * kind, 0)
    case.model.counters[link][kind] = 0


def race_events(case, timeline, ids, first, links, spacing=TRIGGER_SPACING, sizes=None):
    """Triggers of ids from cycle first, and an answer on each given link."""
    for index, pair in enumerate(ids):
        timeline.trigger(first + spacing * index, *pair)
    for link in links:
        cycle = 0
        for index, pair in enumerate(ids):
            cycle = max(cycle, first + spacing * index + HEADER_DELAY + link % 3)
            count = sizes[link][index] if sizes else case.rng.randrange(3)
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), case.random_clusters(count)))
    return timeline


# Each round of a race follows an APB access, so the pclk phase is the same in every round, and the bench sees
# apb_pready of a write recorded at SWEEP_AT in cycle SWEEP_AT + 27 of the stretch. T then falls at SWEEP_AT + SWEEP_CUT
# (20 cycles before pready in simulation), and the rounds step the racing event over SWEEP_STEPS cycles around it.
# The bench judges each round by the interface's window all the same.
SWEEP_AT = 32
SWEEP_CUT = 7
SWEEP_STEPS = range(-3, 5)
SWEEP_SPAN = range(0, 40)


def other_links(link):
    return [number for number in range(m.LINKS) if number != link]


def case_mask_race_trigger():
    """Link 4 is masked, and the write that clears it meets a trigger, which steps from 3 cycles before T to 4 after
    it over eight rounds. Triggers up to T + 1 are closed by the mask, so link 4's empty packet for the event is
    discarded and counts PROTOCOL. From T + 2 on the event is open and the packet ends it without a flag."""
    case = StallCase("mask_race_trigger", 3201, "Mask race: LINK_MASK cleared in the cycle of a trigger")
    used = set()
    link = 4
    case.write(mask_address(link), 1)
    masked_events(case, range(m.LINKS), 3, used)
    case.read(mask_address(link), 1)
    for offset in SWEEP_STEPS:
        pair = new_ids(case.rng, used, 1)[0]
        timeline = Timeline()
        trigger = SWEEP_AT + SWEEP_CUT + offset
        timeline.trigger(trigger, *pair)
        answer(timeline, other_links(link), trigger + HEADER_DELAY, pair, case.random_clusters(2))
        answer(timeline, [link], SWEEP_AT + SWEEP_SPAN[-1] + 8, pair)
        timeline.extend(SWEEP_AT + SWEEP_SPAN[-1] + 20)

        # the model opens the link to triggers 2 cycles after T
        span = range(SWEEP_SPAN[0] + 2, SWEEP_SPAN[-1] + 3)
        race_step(case, timeline, SWEEP_AT, link, 0, [counter_read(link, m.PROTOCOL)], span, lead=2)
        clear_counter(case, link, m.PROTOCOL)
        case.write(mask_address(link), 1)
    masked_events(case, range(m.LINKS), 2, used)
    case.write(mask_address(link), 0)
    masked_events(case, range(m.LINKS), 2, used)
    case.read_counters(links=(link,))
    case.finish()
    return case


def case_mask_race_header():
    """Link 7 has two events pending, and the last byte of its empty packet's header for the first steps from 3
    cycles before T to 4 after it over eight rounds while a write masks the link. The packet ends cleanly if its idle
    comes before T. Otherwise the header is acted on and cut, or dropped, and either way the event closes with the
    flag. No counter moves."""
    case = StallCase("mask_race_header", 3202, "Mask race: LINK_MASK set in the cycle of a header match")
    used = set()
    link = 7
    masked_events(case, range(m.LINKS), 2, used)
    case.read(REG_PENDING, 0)
    for offset in SWEEP_STEPS:
        ids = new_ids(case.rng, used, 2)
        timeline = race_events(case, Timeline(), ids, 2, other_links(link))
        last = SWEEP_AT + SWEEP_CUT + offset
        timeline.packet(link, last - 1, m.link_bytes(m.header_word(*ids[0]), []))
        timeline.extend(SWEEP_AT + SWEEP_SPAN[-1] + 10)
        race_step(case, timeline, SWEEP_AT, link, 1, [counter_read(link, kind) for kind in (m.PROTOCOL, m.SKIPPED)],
                  SWEEP_SPAN)
        case.write(mask_address(link), 0)
    masked_events(case, range(m.LINKS), 2, used)
    case.read_counters(links=(link,))
    case.finish()
    return case


def case_mask_race_skip():
    """Link 8 misses two events and sends an empty packet for the third, whose header skips them. Its last byte steps
    from 3 cycles before T to 4 after it over eight rounds while a write masks the link. A header before T counts
    SKIPPED, and its event ends cleanly if the idle also comes before T. A later header counts nothing, and the mask
    closes all three events."""
    case = StallCase("mask_race_skip", 3203, "Mask race: LINK_MASK set in the cycle of a header that skips")
    used = set()
    link = 8
    masked_events(case, range(m.LINKS), 2, used)
    case.read(REG_PENDING, 0)
    for offset in SWEEP_STEPS:
        ids = new_ids(case.rng, used, 3)
        timeline = race_events(case, Timeline(), ids, 2, other_links(link))
        last = SWEEP_AT + SWEEP_CUT + offset
        timeline.packet(link, last - 1, m.link_bytes(m.header_word(*ids[2]), []))
        timeline.extend(SWEEP_AT + SWEEP_SPAN[-1] + 10)
        race_step(case, timeline, SWEEP_AT, link, 1, [counter_read(link, kind) for kind in (m.PROTOCOL, m.SKIPPED)],
                  SWEEP_SPAN)
        clear_counter(case, link, m.SKIPPED)
        case.write(mask_address(link), 0)
    masked_events(case, range(m.LINKS), 2, used)
    case.read_counters(links=(link,))
    case.finish()
    return case


# A timeout close reaches the link 16 TIMEOUT + 3 cycles after the trigger at the latest, and up to 15 cycles earlier,
# by the phase of the trigger in the expiry unit's 16-cycle unit. That phase is not visible at the pins, and the
# case does not know how many cycles its APB accesses and drains take, so the rounds cover the whole range in steps of
# 2: first every close comes before T, at the end none does.
TIMEOUT_STEPS = range(-1, 17, 2)


def case_mask_race_timeout():
    """With TIMEOUT at its minimum, link 10 never answers an event, and a write masks it near the event's timeout.
    Over nine rounds the latest close moves from 1 cycle before T to 15 after it. Either way the event closes with
    the flag, and TIMEOUT counts 1 only if the timeout came first."""
    case = StallCase("mask_race_timeout", 3204, "Mask race: LINK_MASK set in the cycle of a timeout")
    case.write(0x004, m.TIMEOUT_MIN)
    used = set()
    link = 10
    masked_events(case, range(m.LINKS), 2, used)
    case.read(REG_PENDING, 0)
    for shift in TIMEOUT_STEPS:
        pair = new_ids(case.rng, used, 1)[0]
        timeline = Timeline()
        at = m.UNIT_CYCLES * m.TIMEOUT_MIN
        trigger = at + SWEEP_CUT + shift - m.UNIT_CYCLES * m.TIMEOUT_MIN - 3
        timeline.trigger(trigger, *pair)
        answer(timeline, other_links(link), trigger + HEADER_DELAY, pair, case.random_clusters(3))
        timeline.extend(at + SWEEP_SPAN[-1] + 10)
        race_step(case, timeline, at, link, 1, [counter_read(link, kind) for kind in (m.PROTOCOL, m.TIMEOUT)],
                  SWEEP_SPAN)
        clear_counter(case, link, m.TIMEOUT)
        case.write(mask_address(link), 0)
    masked_events(case, range(m.LINKS), 2, used)
    case.read_counters(links=(link,))
    case.finish()
    return case


def case_mask_race_drop():
    """With TIMEOUT at its maximum, link 0 holds 64 events pending, so every later trigger is dropped. In each of
    eight rounds a dropped trigger steps from 4 cycles before T to 3 after it, while a write masks one of links 3 to
    10, which holds the last 64 to 8 of the events. That link sends the dropped trigger's header 2 cycles after the
    trigger, and it counts PROTOCOL only if it comes before T. TRIG_DROPPED counts every round. Then link 0 answers
    and the events leave."""
    case = StallCase("mask_race_drop", 3205, "Mask race: LINK_MASK set in the cycle of a dropped trigger")
    case.model = LimitModel()
    case.write(0x004, 0xFF)
    used = set()
    rounds = range(8)
    timeline = Timeline()
    ids = new_ids(case.rng, used, 64)
    for index, pair in enumerate(ids):
        timeline.trigger(2 + TRIGGER_SPACING * index, *pair)
    for number in range(1, m.LINKS):
        cycle = 0
        for index, pair in enumerate(ids):
            if 3 <= number < 3 + len(rounds) and index >= 8 * (number - 3):
                break
            cycle = max(cycle, 2 + TRIGGER_SPACING * index + HEADER_DELAY + number % 3)
            cycle = timeline.packet(number, cycle, m.link_bytes(m.header_word(*pair), []))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.read(REG_PENDING, 64)

    for number in rounds:
        link = 3 + number
        pair = new_ids(case.rng, used, 1)[0]
        timeline = Timeline()
        trigger = SWEEP_AT + SWEEP_CUT + number - 4
        timeline.triggers[trigger] = (*pair, True)
        timeline.packet(link, trigger + 1, m.link_bytes(m.header_word(*pair), []))
        timeline.extend(SWEEP_AT + SWEEP_SPAN[-1] + 10)
        reads = [counter_read(link, m.PROTOCOL), (REG_TRIG_DROPPED, lambda model: model.dropped)]
        race_step(case, timeline, SWEEP_AT, link, 1, reads, SWEEP_SPAN, drain=False)
        clear_counter(case, link, m.PROTOCOL)

    # link 0 answers, and one more event goes through
    timeline = Timeline()
    cycle = 2
    for pair in ids:
        cycle = timeline.packet(0, cycle, m.link_bytes(m.header_word(*pair), []))
    later = new_ids(case.rng, used, 1)
    race_events(case, timeline, later, cycle + 20, range(m.LINKS), sizes=[[2]] * m.LINKS)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read_counters(links=(0, 3, 10), kinds=(m.PROTOCOL, m.SKIPPED, m.TIMEOUT))
    case.read(REG_TRIG_DROPPED, len(rounds))
    case.read(REG_PENDING, 0)
    case.finish()
    return case


# Review row E-1. The APB access before each stretch sets the pclk phase, so the bench sees apb_pready for a write
# recorded at HOLD_AT in cycle HOLD_AT + 27 of the stretch, and the cut cycle T falls at HOLD_AT + HOLD_CUT (20
# cycles before pready in simulation). The bench judges by the interface's window all the same.
HOLD_AT = 32
HOLD_CUT = 7
HOLD_SPAN = range(0, 40)


def case_mask_hold():
    """Link 14 has 1 to 3 events pending when its empty packet for the head arrives, and a write masks it. Over eight
    rounds the header's last byte moves by one cycle against the write, from 5 cycles after the cut cycle T to 2
    before it, so the header is dropped in the receiver or the ID check's hold, is acted on and cut, or ends its
    packet. Each round reads the link's counters and unmasks it, and the next round's first event must be taken as
    usual on that link."""
    case = StallCase("mask_hold", 3301, "Mask: set while a header for the link's head waits in the ID check's hold")
    used = set()
    link = 14
    others = [number for number in range(m.LINKS) if number != link]
    masked_events(case, range(m.LINKS), 2, used)
    case.read(REG_PENDING, 0)
    for number, offset in enumerate(range(-5, 3)):
        ids = new_ids(case.rng, used, 2 + number % 3)
        timeline = race_events(case, Timeline(), ids, 2, others)
        timeline.packet(link, 2 + HEADER_DELAY, m.link_bytes(m.header_word(*ids[0]), case.random_clusters(2)))
        last = HOLD_AT + HOLD_CUT - offset
        timeline.packet(link, last - 1, m.link_bytes(m.header_word(*ids[1]), []))
        timeline.extend(HOLD_AT + HOLD_SPAN[-1] + 10)
        race_step(case, timeline, HOLD_AT, link, 1, [counter_read(link, kind) for kind in (m.PROTOCOL, m.SKIPPED)],
                  HOLD_SPAN)
        case.write(mask_address(link), 0)
    masked_events(case, range(m.LINKS), 2, used)
    case.read_counters(links=(link,))
    case.finish()
    return case


def late_packets(case, link, others, stale, used):
    """Two triggers, while the link sends its packets for the stale events and then those of the new ones. The
    other links answer the new events at once."""
    fresh = new_ids(case.rng, used, 2)
    timeline = race_events(case, Timeline(), fresh, 2, others)
    cycle = 4
    for pair in stale + fresh:
        words = case.random_clusters(case.rng.randrange(1, 4))
        cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), words)) + 2
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()


def case_mask_stale():
    """Review row E-2. Link 20 is masked with two events pending and stays masked over four more. After the unmask
    its packets for all six come late, each discarded, and then those of two events triggered after the unmask,
    which must match. Then it is masked over ten events and sends late packets for the last three of them."""
    case = StallCase("mask_stale", 3302, "Mask: late packets for events that the mask closed, after the unmask")
    rng = case.rng
    used = set()
    link = 20
    others = [number for number in range(m.LINKS) if number != link]
    masked_events(case, range(m.LINKS), 2, used)

    # two events pending on link 20 when the mask is set, four more while it is set
    closed = new_ids(rng, used, 2)
    timeline = race_events(case, Timeline(), closed, 2, others)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.write(mask_address(link), 1)
    more = new_ids(rng, used, 4)
    timeline = race_events(case, Timeline(), more, 2, others)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.write(mask_address(link), 0)
    late_packets(case, link, others, closed + more, used)
    case.read_counters(links=(link,), kinds=(m.PROTOCOL, m.SKIPPED))
    masked_events(case, range(m.LINKS), 2, used)

    # ten events while masked, and late packets for the last three
    case.write(mask_address(link), 1)
    closed = new_ids(rng, used, 10)
    timeline = race_events(case, Timeline(), closed, 2, others)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.write(mask_address(link), 0)
    late_packets(case, link, others, closed[-3:], used)
    masked_events(case, range(m.LINKS), 2, used)
    case.read_counters(links=(link,))
    case.read(mask_address(link), 0)
    case.finish()
    return case


# Release 1.3.1: the flags of the mask's closes

def cut_round(case, link, ids, data, taken, used):
    """The link's packet for the first of the events pauses after `taken` bytes (none: the link sends idles), the
    mask is set, and the rest of the packet and a stale packet for the second event follow, all ignored. The other
    links answer every event."""
    timeline = race_events(case, Timeline(), ids, 2, other_links(link))
    if taken is None:
        timeline.extend(timeline.length + 20)
    else:
        pause = timeline.packet(link, 2 + HEADER_DELAY, data[:taken], idle=False)
        timeline.extend(timeline.length + 40)
        timeline.silence(link, pause, timeline.length)
    case.play(timeline)
    case.write(mask_address(link), 1)
    timeline = Timeline()
    cycle = timeline.packet(link, 0, data[taken or 0:])
    timeline.packet(link, cycle + 2, m.link_bytes(m.header_word(*ids[1]), case.random_clusters(2)))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()


def case_mask_cut_flag():
    """Review row F-1. Link 15 has three events pending and is masked while its packet for the first pauses after
    the header, four clusters and one byte of the fifth, then while it pauses after the header alone, then while the
    link sends idles. A cut flags all three events and keeps the clusters taken, the write without a packet flags
    none. The link is unmasked after each round, and its counters must stay still."""
    case = StallCase("mask_cut_flag", 3401, "Mask: the flag of a cut packet and of the events pending behind it")
    used = set()
    link = 15
    masked_events(case, range(m.LINKS), 2, used)
    for taken in (2 + 2 * 4 + 1, 2, None):
        ids = new_ids(case.rng, used, 3)
        words = case.descending(link, case.random_clusters(6))
        cut_round(case, link, ids, m.link_bytes(m.header_word(*ids[0]), words), taken, used)
        case.read_counters(links=(link,), kinds=(m.PROTOCOL, m.SKIPPED, m.TIMEOUT))
        case.write(mask_address(link), 0)
    masked_events(case, range(m.LINKS), 2, used)
    case.read_counters(links=(link,))
    case.finish()
    return case


CUT_LINK = 8
OVERFLOW_LINK = 14


def case_mask_cut_overflow():
    """Review row F-2. The uplink is stopped and the last link holds two events open, so nothing is read out. Link
    8 sends 195 clusters for the first and pauses, and the last 4 find no room. Link 14 sends 195 clusters as a whole
    packet and nothing for the second event. Both are masked: link 8's cut keeps 191 clusters and flags both events,
    and link 14, which has no packet arriving, closes the second event without a flag, although its last fragment
    lost clusters. Then the last link answers, the uplink runs, and both links are unmasked."""
    case = StallCase("mask_cut_overflow", 3402, "Mask: a packet cut after DROPPED rose, and a mask after an overflow")
    case.write(0x004, ROOM_TIMEOUT)
    case.ready(0)
    first = len(case.model.events)
    ids = room_ids(first, 2)
    long_packet = m.link_bytes(m.header_word(*ids[0]), room_words(range(195)))
    timeline = Timeline()
    for index, pair in enumerate(ids):
        timeline.trigger(2 + index, *pair)
    for link in range(LAST_LINK):
        cycle = 2 + HEADER_DELAY + link % 3
        if link == CUT_LINK:
            pause = timeline.packet(link, cycle, long_packet, idle=False)
        elif link == OVERFLOW_LINK:
            timeline.packet(link, cycle, long_packet)
        else:
            for pair in ids:
                words = room_words(sorted(case.rng.sample(range(256), case.rng.randrange(3))))
                cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), words))
    timeline.extend(pause + ROOM_HOLD)
    timeline.silence(CUT_LINK, pause, timeline.length)
    case.play(timeline)
    case.write(mask_address(CUT_LINK), 1)
    case.write(mask_address(OVERFLOW_LINK), 1)
    release_last_link(case, ids)
    case.model.overflow(case.model.events[first:])
    assert [len(event.clusters[CUT_LINK]) for event in case.model.events[first:]] == [191, 0]
    case.ready(1)
    case.drain()
    case.read_counters(links=(CUT_LINK, OVERFLOW_LINK))
    case.write(mask_address(CUT_LINK), 0)
    case.write(mask_address(OVERFLOW_LINK), 0)
    empty_events(case, 2)
    case.read(REG_PENDING, 0)
    case.finish()
    return case


# Roles in the mixed event: the links of partitions 1 and 3 and what each does with events 0 and 1
MIXED_ROLES = {
    6: "masked", 7: "timeout", 8: "missing", 9: "framing", 10: "cut", 11: "overflow",
    18: "framing", 19: "idle", 20: "timeout", 21: "masked", 22: "overflow", 23: "missing",
}
MIXED_TIMEOUT = 40

# The counters read after the mixed event for each role: the one that the role counts, and for masked links the
# ones that their packets would count if the mask let them in
MIXED_READS = {
    "masked": (m.PROTOCOL, m.SKIPPED), "cut": (m.PROTOCOL,), "idle": (m.TIMEOUT,), "timeout": (m.TIMEOUT,),
    "missing": (m.SKIPPED,), "framing": (m.PROTOCOL,), "overflow": (m.DROPPED,),
}


def case_mask_mixed():
    """Two events in which masked links close beside links that close with every error. In partitions 1 and 3 one
    link is masked before the triggers and sends packets all the same, one is masked with both events pending, while
    its packet for the first is paused after two clusters (link 10, a cut) or while it sends idles (link 19), one
    never answers and times out, one skips the first event, one ends its first packet on an odd byte, and one sends
    200 clusters in the first event, which is held open by the timeouts, so that it loses 9 to overflow. The other
    links answer cleanly. Every trailer bit of both events is judged, then the counter that each role moves."""
    case = StallCase("mask_mixed", 3403, "Mask: masked links beside timeout, missing, framing and overflow closes")
    used = set()
    case.write(0x004, MIXED_TIMEOUT)
    masked_events(case, range(m.LINKS), 2, used)
    for link, role in MIXED_ROLES.items():
        if role == "masked":
            case.write(mask_address(link), 1)
    first = len(case.model.events)
    ids = new_ids(case.rng, used, 2)
    timeline = Timeline()
    for index, pair in enumerate(ids):
        timeline.trigger(2 + TRIGGER_SPACING * index, *pair)
    at = 2 + HEADER_DELAY + 24
    for link in range(m.LINKS):
        role = MIXED_ROLES.get(link, "clean")
        cycle = 2 + HEADER_DELAY + link % 3
        first_words = case.random_clusters(200 if role == "overflow" else 2 + link % 3)
        first_packet = m.link_bytes(m.header_word(*ids[0]), first_words)
        second_packet = m.link_bytes(m.header_word(*ids[1]), case.random_clusters(0 if role == "overflow" else 2))
        if role in ("timeout", "idle"):
            continue
        if role == "missing":
            timeline.packet(link, cycle + TRIGGER_SPACING, second_packet)
        elif role == "framing":
            cycle = timeline.packet(link, cycle, first_packet + [0x5A])
            timeline.packet(link, cycle, second_packet)
        elif role == "cut":
            pause = timeline.packet(link, cycle, first_packet[:6], idle=False)
            timeline.silence(link, pause, at + RACE_SPAN[-1] + 10)
            cycle = timeline.packet(link, at + RACE_SPAN[-1] + 10, first_packet[6:])
            timeline.packet(link, cycle, second_packet)
        else:
            cycle = timeline.packet(link, cycle, first_packet)
            timeline.packet(link, cycle, second_packet)
    window = 2 + TRIGGER_SPACING + m.UNIT_CYCLES * MIXED_TIMEOUT + 40 + 2 * m.TIMEOUT_GUARD + 20
    timeline.extend(window)

    # Two background writes, each with one outcome, so the timeline runs on without a gap.
    split = at + RACE_SPAN[-1] + 20
    race_step(case, Stretch(timeline, 0, split), at, 10, 1, [], drain=False)
    race_step(case, Stretch(timeline, split, timeline.length), 10, 19, 1, [], drain=False)
    case.model.overflow(case.model.events[first:])
    case.drain()
    for link, role in sorted(MIXED_ROLES.items()):
        case.read_counters(links=(link,), kinds=MIXED_READS[role])

    # one more event on every link, and the masks cleared
    masked_events(case, range(m.LINKS), 1, used)
    for link, role in MIXED_ROLES.items():
        if role in ("masked", "cut", "idle"):
            case.write(mask_address(link), 0)
    masked_events(case, range(m.LINKS), 1, used)
    case.finish()
    return case


# T falls in cycle SWEEP_AT + SWEEP_CUT of a stretch in simulation. Each round of mask_race_cut starts the link's
# packet so that this many of its bytes come before that cycle.
CUT_ROUNDS = (
    ("clusters", 1), ("clusters", 4), ("clusters", 8), ("clusters", 11),
    ("framing", 7), ("framing", 8),
    ("skip", 2), ("skip", 3),
)


def case_mask_race_cut():
    """Link 16 has its events pending while a write masks it, and its packet streams across T. Over eight rounds
    the packet moves so that T falls in its header, after 1 and 3 of its 4 clusters and after its end. The clusters
    kept must be those that reached the pins before T, through the sort window (they come in falling key order),
    and the cut flags the event and the one pending behind it. Two rounds end the packet on an odd byte just before
    or at T, and two send a header that skips an event with one pending behind it, with its idle just before or at T.
    A flagged framing or skip close then comes one cycle before the mask's close, which carries no flag."""
    case = StallCase("mask_race_cut", 3404, "Mask race: LINK_MASK set while a packet streams, cut at every byte")
    used = set()
    link = 16
    masked_events(case, range(m.LINKS), 2, used)
    cut = SWEEP_AT + SWEEP_CUT
    for shape, before in CUT_ROUNDS:
        ids = new_ids(case.rng, used, 3 if shape == "skip" else 2)
        timeline = race_events(case, Timeline(), ids, 2, other_links(link))
        if shape == "skip":
            data = m.link_bytes(m.header_word(*ids[1]), [])
        else:
            words = case.random_clusters(4 if shape == "clusters" else 2)
            data = m.link_bytes(m.header_word(*ids[0]), case.descending(link, words))
            if shape == "framing":
                data.append(0xA5)
        timeline.packet(link, cut - before, data)
        timeline.extend(SWEEP_AT + SWEEP_SPAN[-1] + 10)
        race_step(case, timeline, SWEEP_AT, link, 1, [counter_read(link, kind) for kind in (m.PROTOCOL, m.SKIPPED)],
                  SWEEP_SPAN, cut=True)
        if shape != "clusters":
            clear_counter(case, link, m.SKIPPED if shape == "skip" else m.PROTOCOL)
        case.write(mask_address(link), 0)
    masked_events(case, range(m.LINKS), 2, used)
    case.read_counters(links=(link,))
    case.finish()
    return case


# Cases that only this bench plays. Records 6 and 7 of an APB record's kind run a read with its expected data or a
# write in the background, and no outcome depends on either.

def background_read(case, address, value):
    case.word(OP_APB, (APB_BACKGROUND_READ << 44) | (address << 32) | value)


def background_write(case, address, value):
    case.word(OP_APB, (APB_BACKGROUND_PLAIN << 44) | (address << 32) | value)


def apb_then(case, kind, address, value, kept=None):
    """A write followed in the next cycle by an APB reset, a core reset or both. A core reset ends the segment, after
    the first `kept` events of it (all by default) have left."""
    if kind == APB_THEN_APB:
        case.write(address, value)
        case.words.pop()
    else:
        case.expected(case.model.events[:kept])
        case.segment += 1
        case.trailers = {}
        case.cluster_choices = {}
    case.word(OP_APB, (kind << 44) | (address << 32) | value)
    if kind != APB_THEN_APB:
        case.model = m.Model()


def settle(case, cycles=24):
    """Idle cycles after a core reset, so that an APB access finds the core out of reset."""
    timeline = Timeline()
    timeline.extend(cycles)
    case.play(timeline)


def in_chunks(case, timeline, levels, chunk):
    """Plays the timeline in stretches of `chunk` cycles with up_ready at each level in turn, then raises it."""
    for index, start in enumerate(range(0, timeline.length, chunk)):
        case.ready(levels[index % len(levels)])
        case.play(Stretch(timeline, start, min(start + chunk, timeline.length)))
    case.ready(1)


READY_PATTERN = (1, 0, 0, 1, 0, 1, 1, 0, 0, 0, 1)


def case_revision_reads():
    """REVISION after both resets, after writes to it and to TIMEOUT, after a refused access, with the uplink stopped
    and events waiting, in the background while links stream and up_ready toggles, after a core reset in stalled
    traffic, after an APB reset, after both, after a write followed by a core reset, and after a scan burst. Every
    read gives 1 without pslverr, and every write to it ends without pslverr and changes nothing."""
    case = StallCase("revision_reads", 3501, "REVISION: reads after each reset, in traffic and in stalls, writes ignored")
    rng = case.rng
    used = set()
    case.read(REG_ID, BLOCK_ID)
    case.read(REG_REVISION, REVISION)
    case.write(REG_REVISION, 0xFFFFFFFF)
    case.read(REG_REVISION, REVISION)
    case.write(REG_REVISION, 0xFFFFFFFE)
    case.read(0x017, REVISION)
    case.word(OP_APB, (APB_REFUSED_READ << 44) | (0x018 << 32))
    case.read(REG_REVISION, REVISION)
    case.write(0x004, 0xFF)
    case.read(0x004, 0xFF)
    case.read(REG_REVISION, REVISION)
    case.write(0x004, m.TIMEOUT_RESET)

    # Traffic under an up_ready pattern, with a background read and a background write of REVISION. Each access
    # takes up to about 40 cycles, and the next record that is not a cycle must wait for its end.
    ids = new_ids(rng, used, 24)
    sizes = [[rng.randrange(1, 6) for _ in ids] for _ in range(m.LINKS)]
    timeline = stream(case, Timeline(), ids, sizes)
    timeline.extend(timeline.length + 8)
    assert timeline.length > 200
    case.ready(0)
    case.play(Stretch(timeline, 0, 24))
    background_read(case, REG_REVISION, REVISION)
    case.play(Stretch(timeline, 24, 40))
    case.ready(1)
    case.play(Stretch(timeline, 40, 100))
    background_write(case, REG_REVISION, 0x5A5A5A5A)
    case.ready(0)
    case.play(Stretch(timeline, 100, 120))
    case.ready(1)
    case.play(Stretch(timeline, 120, 170))
    case.ready(0)
    case.play(Stretch(timeline, 170, timeline.length))
    case.read(REG_REVISION, REVISION)
    case.ready(1)
    case.drain()
    case.read(REG_REVISION, REVISION)

    # a core reset while events wait behind the stopped uplink
    kept = len(case.model.events)
    case.ready(0)
    more = new_ids(rng, used, 6)
    timeline = stream(case, Timeline(), more, [[rng.randrange(1, 5) for _ in more] for _ in range(m.LINKS)])
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.read(REG_REVISION, REVISION)
    case.reset(8, kept)
    case.ready(1)
    settle(case)
    case.read(REG_REVISION, REVISION)
    case.read(REG_ID, BLOCK_ID)
    masked_events(case, range(m.LINKS), 4, used)

    # an APB reset after a write to it, then both resets, then a core reset after a write to it
    apb_then(case, APB_THEN_APB, REG_REVISION, 0xFFFFFFFF)
    case.read(REG_REVISION, REVISION)
    masked_events(case, range(m.LINKS), 2, used)
    apb_then(case, APB_THEN_BOTH, 0x004, 40)
    settle(case)
    case.read(REG_REVISION, REVISION)
    case.read(0x004, m.TIMEOUT_RESET)
    masked_events(case, range(m.LINKS), 2, set())
    apb_then(case, APB_THEN_CORE, REG_REVISION, 0x3)
    settle(case)
    case.read(REG_REVISION, REVISION)
    masked_events(case, range(m.LINKS), 2, set())

    # a scan burst, which the core and APB resets follow
    case.scan(120)
    case.reset(8, kept=len(case.model.events))
    settle(case)
    case.read(REG_ID, BLOCK_ID)
    case.read(REG_REVISION, REVISION)
    masked_events(case, range(m.LINKS), 3, set())
    case.read(REG_EVENTS_SENT, 3)
    case.read(REG_REVISION, REVISION)
    case.finish()
    return case


DEAD_LINK = 11
IDLE_LINK = 20


def dead_traffic(case, used, count, masked):
    """Events streamed on every link but the masked ones under the up_ready pattern. The dead link is silent and the
    idle link sends idles only while masked."""
    rng = case.rng
    ids = new_ids(rng, used, count)
    sizes = [[rng.randrange(0, 5) for _ in ids] for _ in range(m.LINKS)]
    for link in range(m.LINKS):
        assert m.buffer_keeps(sizes[link], BUFFER_MARGIN)
    talking = [link for link in range(m.LINKS) if link not in masked]
    timeline = stream(case, Timeline(), ids, sizes, links=talking)
    timeline.extend(timeline.length + 8)
    if DEAD_LINK in masked:
        timeline.silence(DEAD_LINK, 0, timeline.length)
    return timeline


def case_mask_dead_stall():
    """Link 11 is dead (link_valid low) and link 20 sends idles only. Both are masked before any trigger while the
    other links stream events under an up_ready pattern. Every event closes on the two links at once and without
    the flag, and their counters stay 0. A core reset then comes while events wait behind the stopped uplink. It
    clears both masks, which are read back and set again before the next triggers. Last, link 20 is unmasked and
    answers the events after it like any link."""
    case = StallCase("mask_dead_stall", 3502, "Mask: a dead link and an idle link masked beside live traffic under "
                                                "up_ready stalls and a core reset")
    used = set()
    masked = (DEAD_LINK, IDLE_LINK)
    for link in masked:
        case.write(mask_address(link), 1)
    in_chunks(case, dead_traffic(case, used, 24, masked), READY_PATTERN, 40)
    case.drain()
    case.read_counters(links=masked)
    for link in masked:
        case.read(mask_address(link), 1)

    # a core reset with events held behind the stopped uplink
    kept = len(case.model.events)
    case.ready(0)
    case.play(dead_traffic(case, used, 8, masked))
    case.reset(8, kept)
    case.ready(1)
    settle(case)
    for link in masked:
        case.read(mask_address(link), 0)
    for link in masked:
        case.write(mask_address(link), 1)
    in_chunks(case, dead_traffic(case, used, 16, masked), READY_PATTERN[3:], 32)
    case.drain()
    case.read_counters(links=masked)

    # link 20 unmasked, and answering from the next trigger on
    case.write(mask_address(IDLE_LINK), 0)
    in_chunks(case, dead_traffic(case, used, 12, (DEAD_LINK,)), READY_PATTERN[1:], 36)
    case.drain()
    case.read_counters(links=masked)
    case.read(mask_address(IDLE_LINK), 0)
    case.read(mask_address(DEAD_LINK), 1)
    case.finish()
    return case


def triggers_in_turn(case, timeline, links, triggers, sizes):
    """Triggers at the given cycles, and on each link a packet for each in turn, at line rate, each at least
    HEADER_DELAY after its trigger. sizes(link) gives the cluster count of a packet."""
    for cycle, pair in triggers:
        timeline.trigger(cycle, *pair)
    for link in links:
        cycle = 0
        for trigger, pair in triggers:
            cycle = max(cycle, trigger + HEADER_DELAY + link % 3)
            words = case.random_clusters(sizes(link))
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*pair), words))
    return timeline


STALL_CUT_LINK = 13
STALL_CUT_BEFORE = (4, 6, 8, 10)


def case_mask_cut_stall():
    """With the uplink stopped, link 13 streams its packet of 4 clusters for the first of three pending events across
    a background write that masks it. Over four rounds the packet moves so that T falls after its first, second and
    third cluster and at its idle. The cut keeps the clusters that reached the pins before T and flags all three
    events, and the two events triggered after the write close without the flag. up_ready rises for the drain.
    Then the mask is cleared, link 13 sends a stale packet for the cut event, which is discarded (PROTOCOL), and
    answers the next event. A last round masks the link while its packet pauses, with the uplink stopped, and a core
    reset follows in the next cycle."""
    case = StallCase("mask_cut_stall", 3503, "Mask: an arriving packet cut with the uplink stopped, the mask cleared, "
                                               "and a cut followed by a core reset")
    used = set()
    link = STALL_CUT_LINK
    others = other_links(link)
    masked_events(case, range(m.LINKS), 2, used)
    cut = SWEEP_AT + SWEEP_CUT
    for before in STALL_CUT_BEFORE:
        ids = new_ids(case.rng, used, 5)
        triggers = list(zip((2, 6, 10, cut + 20, cut + 24), ids))
        timeline = triggers_in_turn(case, Timeline(), others, triggers, lambda _: case.rng.randrange(3, 7))
        words = case.descending(link, case.random_clusters(4))
        timeline.packet(link, cut - before, m.link_bytes(m.header_word(*ids[0]), words))
        timeline.packet(link, cut + 40, m.link_bytes(m.header_word(*ids[3]), case.random_clusters(2)))
        timeline.extend(SWEEP_AT + SWEEP_SPAN[-1] + 30)
        case.ready(0)
        race_step(case, timeline, SWEEP_AT, link, 1,
                  [counter_read(link, kind) for kind in (m.PROTOCOL, m.SKIPPED, m.TIMEOUT)], SWEEP_SPAN, cut=True,
                  release=True)
        case.write(mask_address(link), 0)
        stale = new_ids(case.rng, used, 1)
        timeline = Timeline()
        cycle = timeline.packet(link, 4, m.link_bytes(m.header_word(*ids[0]), case.random_clusters(2)))
        race_events(case, timeline, stale, cycle + 4, range(m.LINKS))
        timeline.extend(timeline.length + 8)
        case.play(timeline)
        case.drain()
        assert case.model.counter(link, m.PROTOCOL) == 1
        case.read_counters(links=(link,), kinds=(m.PROTOCOL,))
        clear_counter(case, link, m.PROTOCOL)

    # a cut with the uplink stopped, and a core reset in the cycle after the write
    kept = len(case.model.events)
    case.ready(0)
    ids = new_ids(case.rng, used, 3)
    timeline = race_events(case, Timeline(), ids, 2, others, sizes=[[4, 4, 4]] * m.LINKS)
    data = m.link_bytes(m.header_word(*ids[0]), case.random_clusters(4))
    pause = timeline.packet(link, 2 + HEADER_DELAY, data[:7], idle=False)
    timeline.extend(timeline.length + 20)
    timeline.silence(link, pause, timeline.length)
    case.play(timeline)
    apb_then(case, APB_THEN_CORE, mask_address(link), 1, kept)
    case.ready(1)
    settle(case)
    case.read(mask_address(link), 0)
    masked_events(case, range(m.LINKS), 3, set())
    case.read_counters(links=(link,))
    case.finish()
    return case


TRIGGER_CUT_LINK = 16
TRIGGER_DISTANCES = range(-3, 4)


def case_mask_cut_trigger():
    """Link 16 has two events pending, and its packet of 2 clusters for the first ends with its idle in the cycle in
    which T falls in simulation, so the outcome that keeps both clusters and flags the cut can only come from T in
    that cycle. A third trigger comes 3 cycles before T to 3 after it, one cycle a round, and a fourth 20 cycles
    after T. Within two cycles of T the third event may be closed with the cut and flagged, or after it without the
    flag, so the case lists both. At 3 cycles only one side is allowed. The fourth closes without the flag, and no
    counter of link 16 moves, also for its packet of the third event, which comes well after T."""
    case = StallCase("mask_cut_trigger", 3504, "Mask: a trigger 3 cycles before to 3 after the cut of an arriving "
                                                 "packet")
    used = set()
    link = TRIGGER_CUT_LINK
    others = other_links(link)
    masked_events(case, range(m.LINKS), 2, used)
    cut = SWEEP_AT + SWEEP_CUT
    for distance in TRIGGER_DISTANCES:
        ids = new_ids(case.rng, used, 4)
        triggers = list(zip((2, 6, cut + distance, cut + 20), ids))
        timeline = triggers_in_turn(case, Timeline(), others, triggers, lambda _: 2)
        words = case.descending(link, case.random_clusters(2))
        timeline.packet(link, cut - 6, m.link_bytes(m.header_word(*ids[0]), words))
        timeline.packet(link, SWEEP_AT + SWEEP_SPAN[-1] + 4, m.link_bytes(m.header_word(*ids[2]), []))
        timeline.extend(SWEEP_AT + SWEEP_SPAN[-1] + 10)
        race_step(case, timeline, SWEEP_AT, link, 1, [counter_read(link, kind) for kind in (m.PROTOCOL, m.SKIPPED)],
                  SWEEP_SPAN, cut=True, free=cut + distance)
        case.write(mask_address(link), 0)
    masked_events(case, range(m.LINKS), 2, used)
    case.read_counters(links=(link,))
    case.finish()
    return case


SLOT_BURST = 160


def held_limit(case, used, holders):
    """64 triggers 4 cycles apart with TIMEOUT at its maximum. holders maps each link that does not answer them all to
    the events that it answers. The others send an empty packet for each."""
    case.write(0x004, 0xFF)
    ids = new_ids(case.rng, used, 64)
    timeline = Timeline()
    for index, pair in enumerate(ids):
        timeline.trigger(2 + TRIGGER_SPACING * index, *pair)
    for link in range(m.LINKS):
        cycle = 0
        for index in holders.get(link, range(64)):
            cycle = max(cycle, 2 + TRIGGER_SPACING * index + HEADER_DELAY + link % 3)
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*ids[index]), []))
    return ids, timeline


def burst(timeline, pair, first, last):
    """A trigger of the pair in every cycle from first to last. The model takes the last and drops the others."""
    for cycle in range(first, last + 1):
        timeline.triggers[cycle] = (*pair, cycle != last)
    timeline.extend(last)


def case_slot_race_close():
    """Link 0 pauses inside its packet of event 0 while the other links answer all 64 events, so 64 are pending and
    only event 0 can end. Link 0 then ends that packet while a trigger comes in every cycle for 160 cycles, all with
    the same L0ID and BCID. The trigger in the cycle in which event 0's trailer reaches the output FIFO is dropped,
    and the one after it is taken, so exactly one of the burst is taken, which one the ports do not show. Its event
    has sequence number 64 and the burst's IDs whichever it was. TRIG_DROPPED reads 159 and PENDING 64."""
    case = StallCase("slot_race_close", 3505, "64-event limit: a trigger in every cycle while the 64th pending event "
                                                "ends")
    case.model = LimitModel()
    used = set()
    ids, timeline = held_limit(case, used, {0: ()})
    data = m.link_bytes(m.header_word(*ids[0]), case.random_clusters(3))
    pause = timeline.packet(0, 2 + HEADER_DELAY, data[:5], idle=False)
    timeline.extend(timeline.length + 8)
    timeline.silence(0, pause, timeline.length)
    case.play(timeline)
    case.read(REG_PENDING, 64)
    case.read(REG_TRIG_DROPPED, 0)

    pair = new_ids(case.rng, used, 1)[0]
    timeline = Timeline()
    timeline.silence(0, 0, 4)
    timeline.packet(0, 4, data[5:])
    burst(timeline, pair, 2, 1 + SLOT_BURST)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.read(REG_PENDING, 64)
    case.read(REG_TRIG_DROPPED, SLOT_BURST - 1)

    # link 0 answers events 1 to 64, the others event 64
    timeline = Timeline()
    cycle = 2
    for index in list(range(1, 64)):
        cycle = timeline.packet(0, cycle, m.link_bytes(m.header_word(*ids[index]), []))
    timeline.packet(0, cycle, m.link_bytes(m.header_word(*pair), case.random_clusters(2)))
    answer(timeline, range(1, m.LINKS), HEADER_DELAY, pair, case.random_clusters(2))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read(REG_PENDING, 0)
    case.read(REG_TRIG_DROPPED, SLOT_BURST - 1)
    case.read(REG_EVENTS_SENT, 65)
    case.read_counters(links=(0,), kinds=(m.PROTOCOL, m.SKIPPED, m.TIMEOUT))
    case.finish()
    return case


def case_slot_race_mask():
    """As slot_race_close, but a mask frees the slot. Link 0 never answers, link 1 answers event 0 only, and a
    background write masks link 0 while a trigger comes in every cycle. The mask closes all 64 events on link 0 at
    once without the flag, event 0 ends, and exactly one trigger of the burst is taken. Its event closes on link 0
    without the flag. Then link 1 answers, the events leave, and link 0 is unmasked."""
    case = StallCase("slot_race_mask", 3506, "64-event limit: a trigger in every cycle while a mask ends the 64th "
                                               "pending event")
    case.model = LimitModel()
    used = set()
    ids, timeline = held_limit(case, used, {0: (), 1: (0,)})
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.read(REG_PENDING, 64)

    pair = new_ids(case.rng, used, 1)[0]
    timeline = Timeline()
    last = SWEEP_AT + SLOT_BURST
    burst(timeline, pair, 2, last)
    answer(timeline, range(2, m.LINKS), last + HEADER_DELAY, pair, case.random_clusters(2))
    timeline.extend(timeline.length + 8)
    reads = [(REG_TRIG_DROPPED, lambda model: model.dropped), counter_read(0, m.TIMEOUT)]
    race_step(case, timeline, SWEEP_AT, 0, 1, reads, SWEEP_SPAN, drain=False)
    case.read(REG_PENDING, 64)

    # link 1 answers events 1 to 64
    timeline = Timeline()
    cycle = 2
    for index in range(1, 64):
        cycle = timeline.packet(1, cycle, m.link_bytes(m.header_word(*ids[index]), []))
    timeline.packet(1, cycle, m.link_bytes(m.header_word(*pair), case.random_clusters(2)))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read(REG_PENDING, 0)
    case.read(REG_TRIG_DROPPED, SLOT_BURST + SWEEP_AT - 2)
    case.read_counters(links=(0, 1), kinds=(m.PROTOCOL, m.SKIPPED, m.TIMEOUT))
    case.write(mask_address(0), 0)
    masked_events(case, range(m.LINKS), 2, used)
    case.finish()
    return case


# Power review rows. Release 1.4 puts registers behind clock gates by their load conditions, and each case below
# meets a gate at a condition that the review named.

def reset_with_read(case, cycles, kept, mode, address):
    """Core reset after the first `kept` events of the segment have left, with a read of `address` that the core's
    reset must refuse with data 0: one started while rst_n is low, or one in flight when it falls."""
    case.reset(cycles, kept)
    case.words[-1] |= (mode << 44) | (address << 32)


def case_idle_after_end():
    """Power row P-1. With TIMEOUT at 32, every link ends its packet for an event and then idles for longer than the
    timeout. Half of the links send the idle right after the last byte and commas after it, the others 1 to 3 cycles
    later with link_valid low before and after it, and half of each end the packet on an odd byte. Each close must
    come from the packet's end: no flag after a clean end, the framing flag and PROTOCOL after an odd one, and never a
    TIMEOUT count. In the same rounds links 3, 8, 13 and 18 pause inside their packet for longer than the timeout,
    which closes it with the flag, and the rest of the packet is dropped up to its idle. Every link answers the next
    event after the idle."""
    case = StallCase("idle_after_end", 4101, "Power row P-1: packet ends, then idles longer than the timeout")
    case.write(0x004, m.TIMEOUT_MIN)
    paused = (3, 8, 13, 18)
    quiet = m.UNIT_CYCLES * m.TIMEOUT_MIN + 40 + 2 * m.TIMEOUT_GUARD + 40
    used = set()
    for turn in range(2):
        ids = new_ids(case.rng, used, 2)
        timeline = Timeline()
        timeline.trigger(2, *ids[0])
        resume = 2 + HEADER_DELAY + quiet
        timeline.trigger(resume - HEADER_DELAY, *ids[1])
        for link in range(m.LINKS):
            variant = (link + turn) % 4
            start = 2 + HEADER_DELAY + link % 3
            data = m.link_bytes(m.header_word(*ids[0]), case.random_clusters((link + turn) % 4))
            if link in paused:
                data = m.link_bytes(m.header_word(*ids[0]), case.random_clusters(4))
                pause = timeline.packet(link, start, data[:6 + 2 * turn], idle=False)
                timeline.silence(link, pause, resume)
                cycle = timeline.packet(link, resume, data[6 + 2 * turn:])
            else:
                if variant >= 2:
                    data.append(case.rng.randrange(256))
                if variant % 2:
                    end = timeline.packet(link, start, data, idle=False)
                    gap = 1 + link % 3
                    timeline.silence(link, end, end + gap)
                    timeline.put(link, end + gap, 1, m.IDLE_BYTE)
                    timeline.silence(link, end + gap + 1, resume)
                else:
                    timeline.packet(link, start, data)
                cycle = resume
            words = case.random_clusters(2)
            timeline.packet(link, cycle, m.link_bytes(m.header_word(*ids[1]), words))
        timeline.extend(timeline.length + 8)
        case.play(timeline)
        case.drain()
        case.read_counters(links=range(turn, m.LINKS, 5), kinds=(m.PROTOCOL, m.TIMEOUT))
    case.read_counters(links=paused, kinds=(m.PROTOCOL, m.TIMEOUT))
    case.finish()
    return case


ROOM_IDLE_LINKS = (0, 13)


def packet_after_drain(case, used, size):
    """A new event that every link but ROOM_IDLE_LINKS answers at once. Those links stay idle until every earlier
    event has left, and then send their packet of `size` clusters at line rate."""
    pair = new_ids(case.rng, used, 1)[0]
    timeline = Timeline()
    timeline.trigger(2, *pair)
    others = [link for link in range(m.LINKS) if link not in ROOM_IDLE_LINKS]
    answer(timeline, others, 2 + HEADER_DELAY, pair, case.random_clusters(2))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.word(OP_DRAIN, len(case.model.events) - 1)
    timeline = Timeline()
    answer(timeline, ROOM_IDLE_LINKS, 0, pair, room_words(range(size)))
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()


def case_room_after_idle():
    """Power row P-2. Links 0 and 13 fill their buffers to the rule, first with one fragment of 191 clusters held by
    the stopped uplink, then with 64 fragments of 2 clusters held open by the last link. They then send idles while
    the uplink reads every event out, and right after the last one has left they send a packet of 191 clusters at
    line rate, which must keep all of them. Their writers see the releases only while their own links are idle."""
    case = StallCase("room_after_idle", 4102, "Power row P-2: a full buffer freed while its link idles, then a packet "
                                              "at line rate")
    case.write(0x004, ROOM_TIMEOUT)
    used = set()
    case.ready(0)
    pair = new_ids(case.rng, used, 1)[0]
    timeline = Timeline()
    timeline.trigger(2, *pair)
    for link in range(m.LINKS):
        words = room_words(range(191)) if link in ROOM_IDLE_LINKS else case.random_clusters(case.rng.randrange(3))
        answer(timeline, (link,), 2 + HEADER_DELAY + link % 3, pair, words)
    timeline.extend(timeline.length + 40)
    case.play(timeline)
    case.ready(1)
    packet_after_drain(case, used, 191)

    def pairs(link, index):
        return range(0, 32, 16) if link in ROOM_IDLE_LINKS else ()

    events = held_fill(case, pairs, count=64, triggered=0)
    assert all(len(event.clusters[0]) == 2 for event in events)
    packet_after_drain(case, used, 191)
    case.read_counters(links=ROOM_IDLE_LINKS, kinds=(m.DROPPED,))
    case.read(REG_PENDING, 0)
    case.finish()
    return case


SKIP_SHORT = 40
SKIP_EVENTS = 52
STREAMING_LINKS = (0, 6, 12, 18)


def case_skip_40_short():
    """Power row P-3. Every link sends the header of event 40 first, which skips 40 events, and then packets of 0, 1
    and 2 clusters in turn at line rate, so each cursor decodes the skip's closes and the short fragments' first words
    from the buffer while the lanes are idle. In the second round the first link of every partition answers every
    event, the first three with 30 clusters, so the lanes stream while the other links skip."""
    case = StallCase("skip_40_short", 4103, "Power row P-3: a skip of 40 events, then short packets at line rate")
    used = set()
    for streaming in ((), STREAMING_LINKS):
        ids = new_ids(case.rng, used, SKIP_EVENTS)
        timeline = Timeline()
        for index, pair in enumerate(ids):
            timeline.trigger(2 + TRIGGER_SPACING * index, *pair)
        for link in range(m.LINKS):
            if link in streaming:
                sizes = [30 if index < 3 else index % 3 for index in range(len(ids))]
                assert m.buffer_keeps(sizes, BUFFER_MARGIN)
                first = 0
            else:
                sizes = [0] * SKIP_SHORT + [index % 3 for index in range(len(ids) - SKIP_SHORT)]
                first = SKIP_SHORT
            cycle = 0
            for index in range(first, len(ids)):
                cycle = max(cycle, 2 + TRIGGER_SPACING * index + HEADER_DELAY + link % 3)
                words = case.random_clusters(sizes[index])
                cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*ids[index]), words))
        timeline.extend(timeline.length + 8)
        case.play(timeline)
        case.drain()
    case.read_counters(links=range(0, m.LINKS, 5), kinds=(m.SKIPPED,))
    case.read(REG_EVENTS_SENT, 2 * SKIP_EVENTS)
    case.finish()
    return case


MASK_GATED_LINK = 0
MASK_STEPS = range(-2, 3)


def case_mask_timeout_255():
    """Power row P-4. With TIMEOUT at 255, link 0 is masked before eight triggers, and every event must close on it
    a few cycles after its trigger without the flag and without a TIMEOUT count. A close that waited for the timeout
    would leave the uplink quiet for over 4,000 cycles, which the bench fails. Then the mask is set with T from 2
    cycles before to 2 after the last byte of a header for the link's head, then 2 before to 2 after a trigger while
    the link idles with two events pending, and it is cleared 2 before to 2 after a trigger. Last, the link sends
    packets for events that the mask closed, which are discarded, and for two open ones."""
    case = StallCase("mask_timeout_255", 4104, "Power row P-4: LINK_MASK set and cleared with TIMEOUT at 255")
    link = MASK_GATED_LINK
    others = other_links(link)
    used = set()
    case.write(0x004, 0xFF)
    case.write(mask_address(link), 1)
    masked_events(case, range(m.LINKS), 8, used, silent=(link,))
    case.read_counters(links=(link,), kinds=(m.TIMEOUT,))
    case.write(mask_address(link), 0)
    masked_events(case, range(m.LINKS), 2, used)

    # set around a header's last byte
    for offset in MASK_STEPS:
        ids = new_ids(case.rng, used, 2)
        timeline = race_events(case, Timeline(), ids, 2, others)
        last = SWEEP_AT + SWEEP_CUT + offset
        timeline.packet(link, last - 1, m.link_bytes(m.header_word(*ids[0]), []))
        timeline.extend(SWEEP_AT + SWEEP_SPAN[-1] + 10)
        race_step(case, timeline, SWEEP_AT, link, 1, [counter_read(link, kind) for kind in (m.PROTOCOL, m.TIMEOUT)],
                  SWEEP_SPAN)
        case.write(mask_address(link), 0)

    # set around a trigger, with two events pending and the link idle
    closed = []
    for offset in MASK_STEPS:
        ids = new_ids(case.rng, used, 3)
        closed.extend(ids)
        timeline = race_events(case, Timeline(), ids[:2], 2, others)
        trigger = SWEEP_AT + SWEEP_CUT + offset
        timeline.trigger(trigger, *ids[2])
        answer(timeline, others, trigger + HEADER_DELAY, ids[2], case.random_clusters(2))
        timeline.extend(SWEEP_AT + SWEEP_SPAN[-1] + 10)
        race_step(case, timeline, SWEEP_AT, link, 1, [counter_read(link, m.TIMEOUT)], SWEEP_SPAN)
        if offset != MASK_STEPS[-1]:
            case.write(mask_address(link), 0)

    # cleared around a trigger, the link's packet for it after the span
    for offset in MASK_STEPS:
        pair = new_ids(case.rng, used, 1)[0]
        timeline = Timeline()
        trigger = SWEEP_AT + SWEEP_CUT + offset
        timeline.trigger(trigger, *pair)
        answer(timeline, others, trigger + HEADER_DELAY, pair, case.random_clusters(2))
        answer(timeline, [link], SWEEP_AT + SWEEP_SPAN[-1] + 8, pair)
        timeline.extend(SWEEP_AT + SWEEP_SPAN[-1] + 20)
        span = range(SWEEP_SPAN[0] + 2, SWEEP_SPAN[-1] + 3)
        race_step(case, timeline, SWEEP_AT, link, 0, [counter_read(link, m.PROTOCOL)], span, lead=2)
        clear_counter(case, link, m.PROTOCOL)
        case.write(mask_address(link), 1)
    case.write(mask_address(link), 0)
    late_packets(case, link, others, closed[:2], used)
    case.read_counters(links=(link,))
    case.read(REG_PENDING, 0)
    case.finish()
    return case


QUIET_UNITS = 300
AGED_UNITS = (200, 130, 64, 40, 33, 20, 10)
JUMP_TRIGGERS = 70


def case_expiry_quiet():
    """Power row P-5. With TIMEOUT at 32 and nothing pending for 300 units, one trigger comes. Links 0 to 5 stay
    silent and time out, links 6 to 11 answer just before the event's timeout window opens, and links 12 to 23 send
    their header 2 cycles after the trigger. A read of PENDING in the background after the window's end must give 0.
    Then, with TIMEOUT at 255, seven events aged 10 to 200 units wait on silent links when TIMEOUT is written to 32:
    the five older than 32 units time out at once and PENDING reads 2, and the other two follow. Last, 70 triggers
    while every link answers at once, so the expiry pointer jumps past events that the links have closed."""
    case = StallCase("expiry_quiet", 4105, "Power row P-5: a trigger after 300 quiet units, a TIMEOUT write over aged "
                                           "events, 70 triggers")
    used = set()
    case.write(0x004, m.TIMEOUT_MIN)
    quiet = Timeline()
    quiet.extend(m.UNIT_CYCLES * QUIET_UNITS)
    case.play(quiet)

    # one trigger after the quiet spell
    pair = new_ids(case.rng, used, 1)[0]
    timeline = Timeline()
    timeline.trigger(2, *pair)
    opening = 2 + m.UNIT_CYCLES * (m.TIMEOUT_MIN - 1) - m.TIMEOUT_GUARD
    answer(timeline, range(6, 12), opening - 20, pair, case.random_clusters(2))
    settle_near = m.TRIGGER_SETTLE
    m.TRIGGER_SETTLE = HEADER_DISTANCE_MIN
    try:
        answer(timeline, range(12, m.LINKS), 2 + HEADER_DISTANCE_MIN - 1, pair, case.random_clusters(1))
        for link in range(6):
            timeline.silence(link, 0, opening + 100)
        closed = 2 + m.UNIT_CYCLES * m.TIMEOUT_MIN + 40 + m.TIMEOUT_GUARD
        case.play(Stretch(timeline, 0, closed + 60))
    finally:
        m.TRIGGER_SETTLE = settle_near
    background_read(case, REG_PENDING, 0)
    rest = Timeline()
    rest.extend(80)
    case.play(rest)
    case.drain()
    case.read_counters(links=(0, 6, 12), kinds=(m.PROTOCOL, m.TIMEOUT))

    # a TIMEOUT write from 255 to 32 over events of every age
    case.write(0x004, 0xFF)
    ids = new_ids(case.rng, used, len(AGED_UNITS))
    timeline = Timeline()
    oldest = m.UNIT_CYCLES * AGED_UNITS[0]
    for units, pair in zip(AGED_UNITS, ids):
        timeline.trigger(2 + oldest - m.UNIT_CYCLES * units, *pair)
    timeline.extend(2 + oldest)
    case.play(timeline)
    case.write(0x004, m.TIMEOUT_MIN)
    wait = Timeline()
    wait.extend(120)
    case.play(wait)
    case.read(REG_PENDING, 2)
    wait = Timeline()
    wait.extend(m.UNIT_CYCLES * m.TIMEOUT_MIN + 40 + 2 * m.TIMEOUT_GUARD)
    case.play(wait)
    case.drain()
    case.read_counters(links=(0, 23), kinds=(m.TIMEOUT,))

    # 70 triggers, answered at once
    ids = new_ids(case.rng, used, JUMP_TRIGGERS)
    timeline = stream(case, Timeline(), ids, [[0] * len(ids)] * m.LINKS)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()
    case.read(REG_PENDING, 0)
    case.read(REG_TRIG_DROPPED, 0)
    case.finish()
    return case


RESET_PHASES = range(4)


def case_reset_after_read():
    """Power row P-7. Each segment passes four events, then stops the uplink and sends eight events of 6 to 9
    clusters on every link, so the readers, the status table and the output FIFO read back to back while the stream
    and output FIFOs fill. A core reset comes 3 cycles later in each of four segments, and every SRAM's read-data
    flop may hold data of a read made just before it. After each reset, fresh events must show no stale word, and
    the last segment runs the uplink through an up_ready pattern so that the FIFO reads back to back as it rises."""
    case = StallCase("reset_after_read", 4107, "Power row P-7: core resets while every read port is busy, then reads "
                                              "after the release")
    rng = case.rng
    for phase in RESET_PHASES:
        used = set()
        masked_events(case, range(m.LINKS), 4, used, start=8)
        case.ready(0)
        ids = new_ids(rng, used, 8)
        timeline = stream(case, Timeline(), ids, [[rng.randrange(6, 10) for _ in ids] for _ in range(m.LINKS)])
        cut = 2 + HEADER_DELAY + 90 + 3 * phase
        case.play(Stretch(timeline, 0, cut))
        case.reset(4, kept=4)
        case.ready(1)
        settle(case)
    ids = new_ids(rng, set(), 16)
    timeline = stream(case, Timeline(), ids, [[rng.randrange(1, 7) for _ in ids] for _ in range(m.LINKS)], start=8)
    timeline.extend(timeline.length + 8)
    in_chunks(case, timeline, READY_PATTERN, 3)
    case.drain()
    case.read(REG_EVENTS_SENT, 16)
    case.finish()
    return case


READY_LOWS = (1, 2, 3, 4, 100)
READY_HIGHS = (1, 2, 3, 4, 5)


def case_ready_phases():
    """Power row P-8. Every link streams 30 events of 3 to 5 clusters, so the output FIFO's head stays full. After
    the head has filled with up_ready low, up_ready falls for 1, 2, 3, 4 and 100 cycles, each after 1 to 5 cycles
    high, which puts the fall at every phase of the head's pop index. The bench checks that no word comes later than
    3 cycles after a fall and, through the event checks, that every word is sent once."""
    case = StallCase("ready_phases", 4108, "Power row P-8: up_ready low for 1 to 4 and 100 cycles at every phase")
    rng = case.rng
    ids = new_ids(rng, set(), 30)
    sizes = [[rng.randrange(3, 6) for _ in ids] for _ in range(m.LINKS)]
    for link in range(m.LINKS):
        assert m.buffer_keeps(sizes[link], BUFFER_MARGIN)
    timeline = stream(case, Timeline(), ids, sizes)
    schedule = [(0, 2 + HEADER_DELAY + 60)]
    for low in READY_LOWS:
        for high in READY_HIGHS:
            schedule += [(1, high), (0, low)]
    schedule.append((1, 1))
    timeline.extend(max(timeline.length, sum(cycles for _, cycles in schedule)) + 8)
    start = 0
    for level, cycles in schedule:
        case.ready(level)
        case.play(Stretch(timeline, start, start + cycles))
        start += cycles
    case.play(Stretch(timeline, start, timeline.length))
    case.drain()
    case.read(REG_EVENTS_SENT, len(ids))
    case.finish()
    return case


def case_full_stop():
    """Power row P-9. With up_ready low, every link sends 10 events of 8 clusters and then 45 empty packets, so the
    output FIFO, all eight stream FIFOs and the done queue fill and the credits run out. PENDING is not read then,
    because it counts the events whose trailers the FIFO took. After 600 cycles more up_ready rises, and every event must leave. Then 12 events pass under an up_ready pattern."""
    case = StallCase("full_stop", 4109, "Power row P-9: output FIFO, stream FIFOs and done queue full, then released")
    rng = case.rng
    used = set()
    case.ready(0)
    ids = new_ids(rng, used, 55)
    sizes = [[8] * 10 + [0] * 45 for _ in range(m.LINKS)]
    assert m.buffer_keeps(sizes[0], BUFFER_MARGIN)
    timeline = stream(case, Timeline(), ids, sizes)
    timeline.extend(timeline.length + 600)
    case.play(timeline)
    case.ready(1)
    case.drain()
    ids = new_ids(rng, used, 12)
    timeline = stream(case, Timeline(), ids, [[rng.randrange(2, 9) for _ in ids] for _ in range(m.LINKS)])
    timeline.extend(timeline.length + 8)
    in_chunks(case, timeline, READY_PATTERN, 20)
    case.drain()
    case.read(REG_PENDING, 0)
    case.read(REG_EVENTS_SENT, 67)
    case.finish()
    return case


# Raw clusters (chip, address, pattern) of a pair that the merge joins, the second key after the first
WINDOW_PAIR = ((0, 255, 0), (1, 0, 1))
WINDOW_SHAPES = ("one", "empty", "five", "flush", "gaps", "four")


def case_window_edges():
    """Power row P-10. Every link sends packets of six shapes in turn: one cluster into an empty window, a header
    alone, whose close meets an empty window, five clusters at line rate, so the window pops before the close, a
    packet that ends on a pair that the merge joins, so the close flushes a held cluster, three clusters with
    link_valid low for 5 cycles between bytes, and four clusters, which fill the window. Then every shape once more
    with the events triggered back to back."""
    case = StallCase("window_edges", 4110, "Power row P-10: a sort window and merge at their empty and full edges")
    used = set()
    for spacing in (30, 1):
        ids = new_ids(case.rng, used, 2 * len(WINDOW_SHAPES))
        timeline = Timeline()
        for index, pair in enumerate(ids):
            timeline.trigger(2 + spacing * index, *pair)
        for link in range(m.LINKS):
            cycle = 0
            for index, pair in enumerate(ids):
                shape = WINDOW_SHAPES[(index + link) % len(WINDOW_SHAPES)]
                cycle = max(cycle, 2 + spacing * index + HEADER_DELAY + link % 3)
                header = m.header_word(*pair)
                if shape == "gaps":
                    for byte in m.link_bytes(header, case.random_clusters(3)):
                        timeline.put(link, cycle, 0, byte)
                        timeline.silence(link, cycle + 1, cycle + 6)
                        cycle += 6
                    timeline.put(link, cycle, 1, m.IDLE_BYTE)
                    cycle += 1
                    continue
                count = {"one": 1, "empty": 0, "five": 5, "flush": 2, "four": 4}[shape]
                words = case.random_clusters(count)
                if shape == "flush":
                    words += [m.cluster_word(*cluster) for cluster in WINDOW_PAIR]
                cycle = timeline.packet(link, cycle, m.link_bytes(header, words))
        timeline.extend(timeline.length + 8)
        case.play(timeline)
        case.drain()
    case.finish()
    return case


RESET_READ_INSIDE = 1
RESET_READ_IN_FLIGHT = 2
RESET_READS = (
    (REG_ID, RESET_READ_INSIDE), (0x004, RESET_READ_INSIDE), (REG_REVISION, RESET_READ_INSIDE),
    (0xA00 + 0x10 * 5, RESET_READ_INSIDE), (mask_address(9), RESET_READ_INSIDE),
    (REG_ID, RESET_READ_IN_FLIGHT), (0x004, RESET_READ_IN_FLIGHT),
)


def case_apb_in_reset():
    """Power row P-13. Each segment reads a register that gives data other than 0 (ID, TIMEOUT at 0xA5, REVISION,
    link 5's PROTOCOL after a discarded packet, link 9's LINK_MASK set), and then a core reset comes with a read of
    the same register, which must end with pslverr and data 0. In five segments the read starts while rst_n is low,
    in two it is in flight when rst_n falls. After each reset the register reads its reset value."""
    case = StallCase("apb_in_reset", 4113, "Power row P-13: APB reads while the core is in reset, after reads of "
                                           "data other than 0")
    used = set()
    for address, mode in RESET_READS:
        masked_events(case, range(m.LINKS), 2, used, start=8)
        if address == 0x004:
            case.write(address, 0xA5)
            value = 0xA5
        elif address == mask_address(9):
            case.write(address, 1)
            value = 1
        elif address == 0xA00 + 0x10 * 5:
            timeline = Timeline()
            timeline.packet(5, 2, m.link_bytes(m.cluster_word(1, 2, 3), []))
            timeline.extend(timeline.length + 8)
            case.play(timeline)
            value = case.model.counter(5, m.PROTOCOL)
            assert value == 1
        else:
            value = BLOCK_ID if address == REG_ID else REVISION
        case.read(address, value)
        reset_with_read(case, 8, len(case.model.events), mode, address)
        settle(case)
        reset_value = {REG_ID: BLOCK_ID, REG_REVISION: REVISION, 0x004: m.TIMEOUT_RESET}.get(address, 0)
        case.read(address, reset_value)
    masked_events(case, range(m.LINKS), 2, set(), start=8)
    case.finish()
    return case


RESET_MEETS = 3
RESET_RELEASE = 4

# Edges of an access at which a core reset can meet it, counted from the one that first samples psel. Edges 1 to 5
# lie in the wait for the core, and the bench fails a case whose access answers too soon for them.
MEET_START = 0
MEET_ANSWER = 6
MEET_READY = 7
MEET_EDGES = (MEET_START, 1, 2, MEET_ANSWER, MEET_READY)

# Times from the fall of rst_n to the edge, in ps. None is a multiple of 3.125 ns, so at the bench's own phase of
# apb_pclk no fall meets a clk edge.
MEET_OFFSETS_PS = (200, 600, 2200, 9700)

# A read of ID and writes of a top and a partition register, each with the value it reads after the core reset
MEET_ACCESSES = ((REG_ID, False, BLOCK_ID, None), (0x004, True, 0xA5, m.TIMEOUT_RESET),
                 (mask_address(9), True, 1, 0))


def reset_meets(case, kept, address, write, data, edge, offset):
    """Core reset after the first `kept` events of the segment have left. rst_n falls `offset` ps before the given
    edge of an access, which must end with its normal answer or with pslverr (read data 0), and with its answer if
    pready was high already."""
    case.reset(8, kept)
    case.words[-1] |= ((RESET_MEETS << 44) | (address << 32) | (data << 48) | (int(write) << 80) | (edge << 81)
                       | (offset << 84))


def case_apb_reset_edges():
    """A core reset meets an APB access a short time before one of its rising apb_pclk edges: the edge that first
    samples psel, the first and second edge of the wait for the core, the edge that takes the core's answer, and the
    edge at which pready is already high. rst_n falls 0.2, 0.6, 2.2 and 9.7 ns before the edge, in a read of ID and
    in writes of TIMEOUT and of link 9's LINK_MASK. Each access must end with its normal answer or with pslverr and
    read data 0, and with its answer once pready is high. After each reset a read of ID is answered, and the written
    register reads its reset value, so a write that ended with pslverr did not land after the release."""
    case = StallCase("apb_reset_edges", 4114, "APB accesses that a core reset meets just before each of their edges")
    used = set()
    masked_events(case, range(m.LINKS), 2, used, start=8)
    for edge in MEET_EDGES:
        for offset in MEET_OFFSETS_PS:
            for address, write, data, reset_value in MEET_ACCESSES:
                reset_meets(case, len(case.model.events), address, write, data, edge, offset)
                if write:
                    case.read(address, reset_value)
    masked_events(case, range(m.LINKS), 2, set(), start=8)
    case.finish()
    return case


# Delays of apb_pclk's rising edge after clk's, in ps. None meets a clk edge.
RELEASE_LAGS_PS = (400, 1700, 2900, 4400, 5800)

# rst_n rises at the first or the fourth falling clk edge after a rising apb_pclk edge, so just after that edge or
# a few ns before the next.
RELEASE_FALLS = (1, 4)
RELEASE_EDGES = range(1, 9)

# A read first sampled at edges 1 and 2 after rst_n rises still sees the core in reset (Enns-CLU interface, Resets).
RELEASE_REFUSED = 2


def release_read(case, kept, edge, falls):
    case.reset(8, kept)
    case.words[-1] |= ((RESET_RELEASE << 44) | (REG_ID << 32) | (BLOCK_ID << 48) | (edge << 100) | (falls << 104)
                       | (int(edge <= RELEASE_REFUSED) << 108))


def case_apb_release_sweep():
    """Reads of ID that the core reset's release meets. For each delay of apb_pclk after clk, and with rst_n rising
    just after an apb_pclk edge or a few ns before the next, a read is first sampled at edge k = 1 to 8 after rst_n
    rises. Reads at k = 1 and 2 must end with pslverr and data 0, later ones with the ID."""
    case = StallCase("apb_release_sweep", 4115, "Reads of ID from the first to the eighth apb_pclk edge after the "
                                                "core reset's release")
    used = set()
    masked_events(case, range(m.LINKS), 2, used, start=8)
    for lag in RELEASE_LAGS_PS:
        case.word(OP_APB, (APB_PCLK_LAG << 44) | lag)
        for falls in RELEASE_FALLS:
            for edge in RELEASE_EDGES:
                release_read(case, len(case.model.events), edge, falls)
    case.read(REG_ID, BLOCK_ID)
    masked_events(case, range(m.LINKS), 2, set(), start=8)
    case.finish()
    return case


CASES = (case_pending_from_60, case_reset_in_window, case_reset_in_search, case_chip_order_far, case_skip_25,
         case_owed_trailers, case_close_fifo, case_long_fragments, case_flag_wrap, case_silent_300, case_bad_type,
         case_skip_63, case_unit_16, case_timeout_bit_5, case_stale_entry,
         case_d1r1_streamed, case_header_distance, case_scan_reset,
         case_room_mix64, case_room_line6, case_room_fill, case_room_reset, case_room_first_drop,
         case_stale_headers, case_chip_order_all, case_last_timeout, case_merge_edges, case_room_far, case_drop_1024,
         case_merge_boundary, case_wrap_first_hit, case_chip_order_near,
         case_stream_late, case_lane_late, case_stale_entry_36,
         case_mask_links, case_mask_pending, case_mask_resets, case_mask_registers,
         case_mask_race_trigger, case_mask_race_header, case_mask_race_skip, case_mask_race_timeout,
         case_mask_race_drop, case_mask_hold, case_mask_stale,
         case_mask_cut_flag, case_mask_cut_overflow, case_mask_mixed, case_mask_race_cut,
         case_revision_reads, case_mask_dead_stall, case_mask_cut_stall, case_mask_cut_trigger,
         case_slot_race_close, case_slot_race_mask,
         case_idle_after_end, case_room_after_idle, case_skip_40_short, case_mask_timeout_255, case_expiry_quiet,
         case_reset_after_read, case_ready_phases, case_full_stop, case_window_edges, case_apb_in_reset,
         case_apb_reset_edges, case_apb_release_sweep)



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if a committed case differs")
    args = parser.parse_args()
    stale = []
    for make in CASES:
        case = make()
        path = HERE / f"{case.name}.mem"
        text = case.text()
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
            print(f"{path.name}: {case.listed} events, {case.segment + 1} segments")
        else:
            path.write_text(text)
            print(f"wrote {path.name}: {len(case.words)} words, {case.listed} events, {case.segment + 1} segments")
    if stale:
        print("out of date: " + " ".join(stale) + " (run tests/stall_reset/make_cases.py)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

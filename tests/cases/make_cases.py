#!/usr/bin/env python3
"""Writes the testbench's replay cases (*.mem) from the reference model.

Each case holds cycle records of link bytes and triggers, APB steps, and the
events that the model expects, as 256-bit words in hex (see tb/README.rst).
Run it from anywhere; with --check it compares instead of writing.
"""

import argparse
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import clu_model as m  # noqa: E402

OP_CYCLE = 0x1
OP_GAP = 0x2
OP_WRITE = 0x3
OP_READ = 0x4
OP_DRAIN = 0x5
OP_HEADER = 0x6
OP_CLUSTER = 0x7
OP_TRAILER = 0x8
OP_END = 0xF

ALL_LINKS = (1 << m.LINKS) - 1


class Timeline:
    """Link bytes and triggers of one stretch of traffic, by cycle."""

    def __init__(self):
        self.bytes = {}
        self.triggers = {}
        self.silent = set()
        self.length = 0

    def extend(self, cycle):
        self.length = max(self.length, cycle + 1)

    def trigger(self, cycle, l0id, bcid):
        assert cycle not in self.triggers
        self.triggers[cycle] = (l0id, bcid)
        self.extend(cycle)

    def put(self, link, cycle, k, byte):
        assert (cycle, link) not in self.bytes, f"link {link} cycle {cycle} used twice"
        self.bytes[(cycle, link)] = (k, byte)
        self.extend(cycle)

    def packet(self, link, start, data, idle=True):
        """Data bytes from cycle start at line rate, then one idle. Returns the next free cycle."""
        cycle = start
        for byte in data:
            self.put(link, cycle, 0, byte)
            cycle += 1
        if idle:
            self.put(link, cycle, 1, m.IDLE_BYTE)
            cycle += 1
        return cycle

    def silence(self, link, start, end):
        for cycle in range(start, end):
            self.silent.add((cycle, link))
        self.extend(end - 1)

    def lanes(self, cycle):
        out = []
        for link in range(m.LINKS):
            if (cycle, link) in self.bytes:
                out.append(self.bytes[(cycle, link)])
            elif (cycle, link) in self.silent:
                out.append(None)
            else:
                out.append((1, m.IDLE_BYTE))
        return out


class Case:
    def __init__(self, name, seed, title):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.model = m.Model()
        self.words = []

    def word(self, op, value):
        self.words.append((op << 252) | value)

    def play(self, timeline):
        gap_mask = None
        gap_count = 0
        for cycle in range(timeline.length):
            lanes = timeline.lanes(cycle)
            trigger = timeline.triggers.get(cycle)
            self.model.step(lanes, trigger)
            plain = trigger is None and all(lane in (None, (1, m.IDLE_BYTE)) for lane in lanes)
            mask = sum(1 << link for link, lane in enumerate(lanes) if lane is not None)
            if plain and (gap_mask is None or mask == gap_mask):
                gap_mask = mask
                gap_count += 1
                continue
            if gap_count:
                self.word(OP_GAP, (gap_mask << 32) | gap_count)
                gap_mask = None
                gap_count = 0
            if plain:
                gap_mask = mask
                gap_count = 1
                continue
            self.word(OP_CYCLE, self.cycle_bits(lanes, trigger))
        if gap_count:
            self.word(OP_GAP, (gap_mask << 32) | gap_count)

    @staticmethod
    def cycle_bits(lanes, trigger):
        valid = k = data = 0
        for link, lane in enumerate(lanes):
            if lane is None:
                continue
            valid |= 1 << link
            k |= lane[0] << link
            data |= lane[1] << (8 * link)
        bits = (valid << 216) | (k << 192) | data
        if trigger is not None:
            bits |= (1 << 251) | (trigger[0] << 244) | (trigger[1] << 240)
        return bits

    def write(self, address, value):
        self.word(OP_WRITE, (address << 32) | value)
        if address == 0x004:
            self.model.write_timeout(value)
        elif 0x400 <= address < 0xA00:
            offset = address - 0x400
            self.model.write_chip_order(offset // 0x40, (offset % 0x40) // 4, value)
        elif 0xC00 <= address < 0xC00 + 0x10 * m.LINKS and address % 0x10 == 0:
            self.model.write_mask((address - 0xC00) // 0x10, value)

    def read(self, address, value):
        self.word(OP_READ, (address << 32) | value)

    def drain(self):
        self.word(OP_DRAIN, 0)

    def read_counters(self, links=range(m.LINKS), kinds=range(4)):
        for link in links:
            for kind in kinds:
                self.read(0xA00 + 0x10 * link + 4 * kind, self.model.counter(link, kind))

    def finish(self):
        unfinished = [e.index for e in self.model.events if not e.complete()]
        assert not unfinished, f"{self.name}: events {unfinished} never close"
        for event in self.model.events:
            slots = event.slots()
            self.word(OP_HEADER, slots[0])
            for slot in slots[1:-1]:
                self.word(OP_CLUSTER, slot)
            self.word(OP_TRAILER, slots[-1])
        self.word(OP_END, 0)

    def text(self):
        lines = [f"// Generated by tests/cases/make_cases.py from model/clu_model.py; do not edit.",
                 f"// {self.title}"]
        lines.extend(f"{word:064x}" for word in self.words)
        return "\n".join(lines) + "\n"

    # traffic helpers

    def random_clusters(self, count, edge=0.0, repeat=0.0):
        """Random cluster words. With repeat, some take the strip of an earlier one, so keys tie."""
        words = []
        for _ in range(count):
            if words and self.rng.random() < repeat:
                words.append((self.rng.choice(words) & ~0x7) | self.rng.randrange(8))
                continue
            if self.rng.random() < edge:
                address = self.rng.choice([0, 1, 2, 3, 252, 253, 254, 255])
            else:
                address = self.rng.randrange(256)
            words.append(m.cluster_word(self.rng.randrange(16), address, self.rng.randrange(8)))
        return words

    def descending(self, link, words):
        table = self.model.chip_order[link]
        return sorted(words, key=lambda w: m.expand(table[(w >> 11) & 0xF], w & 0x7FF).key(), reverse=True)


def new_ids(rng, used, count):
    out = []
    while len(out) < count:
        ids = (rng.randrange(128), rng.randrange(16))
        if ids not in used:
            used.add(ids)
            out.append(ids)
    return out


def case_dr01():
    """Back-to-back packets of 16 (or 20), 1 and 8 clusters, with an empty and a missing event in the drain."""
    case = Case("dr01", 101, "DR-01: back-to-back packets of 16, 1 and 8 clusters, empty and missing events in a drain")
    used = set()
    patterns = [
        [16, 1, 8, "empty", "missing", 8],
        [16, "empty", "missing", 1, 8, 8],
        [16, "missing", 1, 8, "empty", 8],
        [20, 1, 8, "empty", "missing", 8],
    ]
    for round_number in range(2):
        timeline = Timeline()
        ids = new_ids(case.rng, used, 6)
        for index, (l0id, bcid) in enumerate(ids):
            timeline.trigger(2 + 4 * index, l0id, bcid)
        for link in range(m.LINKS):
            pattern = patterns[(link + round_number) % len(patterns)]
            cycle = 30 + (link % 3)
            for index, size in enumerate(pattern):
                if size == "missing":
                    continue
                header = m.header_word(*ids[index])
                if size == "empty":
                    words = []
                elif size >= 16:
                    words = case.descending(link, case.random_clusters(size, repeat=0.15))
                else:
                    words = case.random_clusters(size, edge=0.3, repeat=0.3)
                cycle = timeline.packet(link, cycle, m.link_bytes(header, words))
        timeline.extend(timeline.length + 8)
        case.play(timeline)
        case.drain()
    case.read_counters(links=(0, 7, 14, 21), kinds=(m.SKIPPED,))
    case.finish()
    return case


def case_link_errors():
    """Every link rule that ends in a discard, a skip, a framing error or a timeout, on every link."""
    case = Case("link_errors", 202, "Link errors on every link: bad header type, headerless, unknown, stale and early "
                                    "L0IDs, skips of 1, 3 and 5 and of 6 to 56, odd byte, header in cluster position, "
                                    "dead and stalled links with timeouts in consecutive cycles")
    case.write(0x004, 5)
    case.read(0x004, m.TIMEOUT_MIN)
    used = set()
    rng = case.rng
    settle = 20

    def words(count):
        return case.random_clusters(count, edge=0.2)

    # phase A: discards, skips and framing errors, drawn for each link and event
    timeline = Timeline()
    events = 14
    spacing = 40
    ids = new_ids(rng, used, events)
    trigger_at = [2 + spacing * index for index in range(events)]
    for index, pair in enumerate(ids):
        timeline.trigger(trigger_at[index], *pair)
    for link in range(m.LINKS):
        free = 0
        index = 0
        while index < events:
            start = max(free, trigger_at[index] + settle + rng.randrange(4))
            action = rng.choices(["normal", "junk", "framing", "skip"], weights=[40, 30, 15, 15])[0]
            forced = {link % 7: "framing", link % 7 + 7: "framing", (link % 7 + 3) % 14: "stale",
                      (link % 7 + 10) % 14: "early"}.get(index)
            if forced == "framing":
                action = "framing"
            elif forced:
                action = "junk"
            if action == "skip":
                distance = rng.choice([1, 3, 5])
                if index + distance < events:
                    index += distance
                    start = max(free, trigger_at[index] + settle)
                    free = timeline.packet(link, start, m.link_bytes(m.header_word(*ids[index]), words(6)))
                    index += 1
                    continue
                action = "normal"
            if action == "junk":
                kind = forced or rng.choice(["type", "headerless", "unknown", "stale", "early"])
                if kind == "stale" and index == 0:
                    kind = "unknown"
                if kind == "early" and index + 3 >= events:
                    kind = "type"
                if kind == "type":
                    header = m.header_word(*ids[index], code=rng.choice([0b10100, 0b10111, 0b11101, 0b00101]))
                elif kind == "headerless":
                    header = words(1)[0]
                elif kind == "unknown":
                    header = m.header_word(*new_ids(rng, used, 1)[0])
                elif kind == "stale":
                    header = m.header_word(*ids[rng.randrange(index)])
                else:
                    header = m.header_word(*ids[index + 3])
                start = timeline.packet(link, start, m.link_bytes(header, words(rng.randrange(3))))
            body = words(rng.randrange(5))
            if action == "framing":
                if index == link % 7 or (index != link % 7 + 7 and rng.random() < 0.5):
                    data = m.link_bytes(m.header_word(*ids[index]), body) + [rng.randrange(256)]
                else:
                    position = rng.randrange(len(body) + 1)
                    stray = m.header_word(*ids[min(index + 1, events - 1)])
                    data = m.link_bytes(m.header_word(*ids[index]), body[:position] + [stray] + body[position:])
            else:
                data = m.link_bytes(m.header_word(*ids[index]), body)
            free = timeline.packet(link, start, data)
            index += 1
    timeline.extend(timeline.length + spacing)
    case.play(timeline)

    # phase B: three links dead for six events, and every other link stalling inside
    # a packet of 5 clusters; the last five triggers come back to back, so their
    # timeouts follow the stalled fragment's in consecutive cycles
    timeline = Timeline()
    trigger_at = [2, 62, 63, 64, 65, 66]
    ids = new_ids(rng, used, len(trigger_at))
    for index, pair in enumerate(ids):
        timeline.trigger(trigger_at[index], *pair)
    wait = trigger_at[-1] + 16 * case.model.timeout + 40 + 2 * m.TIMEOUT_GUARD + 20
    dead = (6, 13, 20)
    for link in dead:
        timeline.silence(link, 0, wait)
    for link in range(m.LINKS):
        if link in dead:
            continue
        cycle = 0
        for index in range(len(trigger_at)):
            cycle = max(cycle, trigger_at[index] + settle)
            if index == 1:
                end = timeline.packet(link, cycle, m.link_bytes(m.header_word(*ids[index]), words(5)), idle=False)
                timeline.silence(link, end, wait)
                rest = words(2)
                timeline.packet(link, wait, m.link_bytes(rest[0], rest[1:]))
                break
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*ids[index]), words(rng.randrange(4))))
    timeline.extend(wait + 10)
    case.play(timeline)

    # phase C: triggers 4 cycles apart, and each link skips 6 to 29 packets in a
    # first round and 33 to 56 in a second, with 10 clusters at line rate behind
    # the header, then sends the rest, the first of them with 3 clusters
    for base, step in ((6, 1), (33, 7)):
        timeline = Timeline()
        events = base + m.LINKS + 4
        ids = new_ids(rng, used, events)
        for index, pair in enumerate(ids):
            timeline.trigger(2 + 4 * index, *pair)
        for link in range(m.LINKS):
            first = base + (step * link) % m.LINKS
            cycle = 2 + 4 * first + settle
            cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*ids[first]), words(10)))
            for index in range(first + 1, events):
                cycle = max(cycle, 2 + 4 * index + settle)
                count = 3 if index == first + 1 else rng.randrange(3)
                cycle = timeline.packet(link, cycle, m.link_bytes(m.header_word(*ids[index]), words(count)))
        timeline.extend(timeline.length + 8)
        case.play(timeline)
        case.drain()

    # phase D: clean traffic on every link
    timeline = Timeline()
    spacing = 60
    ids = new_ids(rng, used, 3)
    for index, pair in enumerate(ids):
        timeline.trigger(2 + spacing * index, *pair)
        for link in range(m.LINKS):
            data = m.link_bytes(m.header_word(*pair), words(rng.randrange(6)))
            timeline.packet(link, 2 + spacing * index + settle, data)
    timeline.extend(timeline.length + 8)
    case.play(timeline)
    case.drain()

    case.read_counters(kinds=(m.PROTOCOL, m.SKIPPED, m.TIMEOUT))
    case.read(0x008, 0)
    case.read(0x00C, 0)
    case.read(0x010, len(case.model.events))
    case.finish()
    return case


def case_chip_order():
    """Rewritten chip-order tables with reversed chips, long fragments and merges across chips."""
    case = Case("chip_order", 303, "Chip order: rewritten tables with reversed chips, window pops and merges")
    rng = case.rng
    used = set()
    links = (7, 20)

    def rewrite():
        for link in links:
            places = rng.sample(range(16), 16)
            for chip in range(16):
                case.write(0x400 + 0x40 * link + 4 * chip, (places[chip] << 1) | rng.randrange(2))
        for link in (0, 1, 2, 3, 4, 5, 11, 15):
            for chip in range(0, 16, 5):
                case.write(0x400 + 0x40 * link + 4 * chip, (2 * chip) | 1)

    def traffic(events, size):
        timeline = Timeline()
        ids = new_ids(rng, used, events)
        spacing = 2 * size + 12
        for index, pair in enumerate(ids):
            timeline.trigger(2 + spacing * index, *pair)
            for link in range(m.LINKS):
                words = case.random_clusters(rng.randrange(size - 6, size + 1), edge=0.4, repeat=0.15)
                timeline.packet(link, 2 + spacing * index + 20, m.link_bytes(m.header_word(*pair), words))
        timeline.extend(timeline.length + 8)
        case.play(timeline)
        case.drain()

    traffic(2, 24)
    rewrite()
    traffic(3, 16)
    for link in links:
        for chip in (0, 9):
            case.read(0x400 + 0x40 * link + 4 * chip, case.model.chip_order[link][chip])
    case.finish()
    return case


CASES = (case_dr01, case_link_errors, case_chip_order)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if a committed case differs")
    args = parser.parse_args()
    stale = []
    for make in CASES:
        case = make()
        path = HERE / f"{case.name}.mem"
        text = case.text()
        events = len(case.model.events)
        clusters = sum(len(c) for e in case.model.events for c in e.clusters)
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
            print(f"{path.name}: {events} events, {clusters} clusters")
        else:
            path.write_text(text)
            print(f"wrote {path.name}: {len(case.words)} words, {events} events, {clusters} clusters")
    if stale:
        print("out of date: " + " ".join(stale) + " (run tests/cases/make_cases.py)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

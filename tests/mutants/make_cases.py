#!/usr/bin/env python3
"""Writes the replay cases for the surviving mutants and the close FIFO, in the format of tests/cases.

With --check it compares instead of writing.
"""

import argparse
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "cases"))

from make_cases import Case, Timeline, m, new_ids  # noqa: E402

TRIGGER_SPACING = 4
HEADER_DELAY = 20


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
    case = Case("chip_order_far", 404, "Chip order: writes and reads of entries 10 to 12 on links 12 to 23")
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
    case = Case("skip_25", 505, "Skips: every link misses 25 packets, then sends 5 packets of 4 clusters")
    skip_traffic(case, 30, 25, 4, set())
    case.read_counters(kinds=(m.SKIPPED,))
    case.finish()
    return case


def case_owed_trailers():
    """A skip of 40 events followed at line rate by packets of 12 clusters, so the close of event 40 comes while
    trailers of the skip are still owed, at a sequence number with bit 5 set."""
    case = Case("owed_trailers", 606, "Owed trailers: every link misses 40 packets, then sends 8 packets of 12 clusters")
    skip_traffic(case, 48, 40, 12, set())
    case.read_counters(kinds=(m.SKIPPED,))
    case.finish()
    return case


def case_close_fifo():
    """Each link fills the sort window in one event and stalls. That event and the ones triggered behind it in the
    same timeout unit then close one a cycle, which keeps SORT_WINDOW + 2 closes waiting in the close FIFO."""
    case = Case("close_fifo", 707, "Close FIFO: every link stalls on a full sort window, then timeouts one a cycle")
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


CASES = (case_chip_order_far, case_skip_25, case_owed_trailers, case_close_fifo)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if a committed case differs")
    args = parser.parse_args()
    stale = []
    for make in CASES:
        case = make()
        path = HERE / f"{case.name}.mem"
        text = case.text().replace("tests/cases/make_cases.py", "tests/mutants/make_cases.py")
        events = len(case.model.events)
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
            print(f"{path.name}: {events} events")
        else:
            path.write_text(text)
            print(f"wrote {path.name}: {len(case.words)} words, {events} events")
    if stale:
        print("out of date: " + " ".join(stale) + " (run tests/mutants/make_cases.py)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

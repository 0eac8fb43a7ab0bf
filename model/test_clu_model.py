"""Unit tests of the reference model against hand-worked examples."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import clu_model as m  # noqa: E402


def idles(count=1):
    return [[(1, m.IDLE_BYTE)] * m.LINKS for _ in range(count)]


class Harness:
    """Drives one link with a byte list while the others send idles."""

    def __init__(self, window=16, timeout=m.TIMEOUT_RESET):
        self.model = m.Model(sort_window=window, timeout=timeout)
        self.step_idle(2)

    def step_idle(self, count=1, trigger=None):
        for number in range(count):
            self.model.step([(1, m.IDLE_BYTE)] * m.LINKS, trigger if number == 0 else None)

    def trigger(self, l0id, bcid, settle=m.TRIGGER_SETTLE + 4):
        self.step_idle(settle, trigger=(l0id, bcid))

    def send(self, link, data, end=True):
        for byte in data:
            lanes = [(1, m.IDLE_BYTE)] * m.LINKS
            lanes[link] = (0, byte)
            self.model.step(lanes)
        if end:
            self.step_idle(1)


class Expander(unittest.TestCase):
    def test_forward(self):
        cluster = m.expand(2 * 3, m.cluster_word(3, 10, 0b101) & 0x7FF)
        self.assertEqual((cluster.row, cluster.strip, cluster.mask), (0, 778, 0b1011))

    def test_reversed(self):
        entry = (1 << 4) | (2 << 1) | 1
        cluster = m.expand(entry, m.cluster_word(0, 10, 0b101) & 0x7FF)
        # chip strips 10, 11 and 13 become module strips 245, 244 and 242 of slot 2
        self.assertEqual((cluster.row, cluster.strip, cluster.mask), (1, 512 + 242, 0b1101))

    def test_reversed_wraps(self):
        cluster = m.expand(1, m.cluster_word(0, 254, 0b100) & 0x7FF)
        self.assertEqual((cluster.strip, cluster.mask), (2046, 0b1001))

    def test_forward_top_slot(self):
        cluster = m.expand(0b01110, m.cluster_word(0, 255, 0) & 0x7FF)
        self.assertEqual(cluster.strip, 2047)


class SortWindow(unittest.TestCase):
    def clusters(self, strips):
        return [m.Cluster(0, strip, 1) for strip in strips]

    def test_short_fragment_sorted(self):
        out = m.sort_window(self.clusters([9, 3, 7, 1]), 16)
        self.assertEqual([c.strip for c in out], [1, 3, 7, 9])

    def test_early_pop(self):
        out = m.sort_window(self.clusters([5, 4, 3, 2, 1, 0]), 4)
        self.assertEqual([c.strip for c in out], [2, 1, 0, 3, 4, 5])

    def test_equal_keys_keep_arrival(self):
        arrivals = [m.Cluster(0, 8, 1), m.Cluster(0, 8, 3), m.Cluster(0, 2, 1)]
        out = m.sort_window(arrivals, 16)
        self.assertEqual([c.mask for c in out], [1, 1, 3])

    def test_row_first(self):
        arrivals = [m.Cluster(1, 0, 1), m.Cluster(0, 2000, 1)]
        out = m.sort_window(arrivals, 16)
        self.assertEqual([c.row for c in out], [0, 1])


class Merge(unittest.TestCase):
    def test_across_slots(self):
        out = m.merge([m.Cluster(0, 255, 0b11), m.Cluster(0, 256, 0b1)])
        self.assertEqual(out, [m.Cluster(0, 255, 0b11)])

    def test_chain(self):
        out = m.merge([m.Cluster(0, 254, 0b11), m.Cluster(0, 256, 0b1), m.Cluster(0, 257, 0b1)])
        self.assertEqual(out, [m.Cluster(0, 254, 0b1111)])

    def test_gap_too_wide(self):
        out = m.merge([m.Cluster(0, 254, 0b1), m.Cluster(0, 256, 0b1)])
        self.assertEqual(len(out), 2)

    def test_same_slot_kept(self):
        out = m.merge([m.Cluster(0, 10, 0b1), m.Cluster(0, 11, 0b1)])
        self.assertEqual(len(out), 2)

    def test_union_over_four(self):
        out = m.merge([m.Cluster(0, 254, 0b11), m.Cluster(0, 256, 0b111)])
        self.assertEqual(len(out), 2)

    def test_other_row(self):
        out = m.merge([m.Cluster(0, 255, 0b1), m.Cluster(1, 256, 0b1)])
        self.assertEqual(len(out), 2)


class LinkRules(unittest.TestCase):
    def test_match_and_empty(self):
        h = Harness()
        h.trigger(5, 1)
        h.trigger(6, 2)
        h.send(0, m.link_bytes(m.header_word(5, 1), [m.cluster_word(1, 4, 0)]))
        h.send(0, m.link_bytes(m.header_word(6, 2), []))
        first, second = h.model.events
        self.assertEqual(first.clusters[0], [m.Cluster(0, 260, 1)])
        self.assertEqual(second.clusters[0], [])
        self.assertEqual(first.flags | second.flags, 0)

    def test_skip_closes_missing(self):
        h = Harness()
        for l0id in range(4):
            h.trigger(l0id, 0)
        h.send(3, m.link_bytes(m.header_word(3, 0), [m.cluster_word(0, 9, 0)]))
        for event in h.model.events[:3]:
            self.assertTrue(event.flags & 1 << 3)
            self.assertTrue(event.closed & 1 << 3)
        self.assertEqual(h.model.events[3].clusters[3], [m.Cluster(0, 9, 1)])
        self.assertEqual(h.model.counter(3, m.SKIPPED), 1)

    def test_bad_type_and_headerless(self):
        h = Harness()
        h.trigger(1, 1)
        h.send(2, m.link_bytes(m.header_word(1, 1, code=0b10100), []))
        h.send(2, m.link_bytes(m.cluster_word(0, 1, 0), []))
        h.send(2, m.link_bytes(m.header_word(9, 9), []))
        self.assertEqual(h.model.counter(2, m.PROTOCOL), 3)
        self.assertFalse(h.model.events[0].closed & 1 << 2)

    def test_framing(self):
        h = Harness()
        h.trigger(1, 1)
        h.trigger(2, 1)
        h.send(4, m.link_bytes(m.header_word(1, 1), [m.cluster_word(0, 1, 0)]) + [0x12])
        words = [m.cluster_word(0, 7, 0), m.header_word(3, 3), m.cluster_word(0, 8, 0)]
        h.send(5, m.link_bytes(m.header_word(1, 1), words))
        first = h.model.events[0]
        self.assertTrue(first.flags & (1 << 4 | 1 << 5))
        self.assertEqual(first.clusters[4], [m.Cluster(0, 1, 1)])
        self.assertEqual(first.clusters[5], [m.Cluster(0, 7, 1)])
        self.assertEqual(h.model.counter(4, m.PROTOCOL), 1)
        self.assertEqual(h.model.counter(5, m.PROTOCOL), 1)

    def test_timeout_of_stalled_packet(self):
        h = Harness(timeout=0)
        self.assertEqual(h.model.timeout, m.TIMEOUT_MIN)
        h.trigger(1, 1)
        h.send(0, m.link_bytes(m.header_word(1, 1), [m.cluster_word(0, 1, 0)] * 2), end=False)
        for _ in range(16 * m.TIMEOUT_MIN + 60):
            h.model.step()
        event = h.model.events[0]
        self.assertTrue(event.flags & 1)
        self.assertEqual(len(event.clusters[0]), 2)
        self.assertEqual(h.model.counter(0, m.TIMEOUT), 1)

    def test_packet_in_window_is_ambiguous(self):
        h = Harness(timeout=m.TIMEOUT_MIN)
        h.trigger(1, 1)
        h.step_idle(16 * m.TIMEOUT_MIN - 40)
        with self.assertRaises(m.Ambiguous):
            h.send(0, m.link_bytes(m.header_word(1, 1), []))

    def test_idles_in_window_are_quiet(self):
        h = Harness(timeout=m.TIMEOUT_MIN)
        h.trigger(1, 1)
        h.step_idle(16 * m.TIMEOUT_MIN + 60)
        self.assertEqual(h.model.events[0].flags, (1 << m.LINKS) - 1)
        self.assertEqual(h.model.counter(7, m.TIMEOUT), 1)

    def test_header_before_settle_is_ambiguous(self):
        h = Harness()
        h.step_idle(1, trigger=(1, 1))
        with self.assertRaises(m.Ambiguous):
            h.send(0, m.link_bytes(m.header_word(1, 1), []))


class Buffer(unittest.TestCase):
    def test_fragment_words(self):
        self.assertEqual(m.fragment_words(0), 1)
        self.assertEqual(m.fragment_words(8), 10)

    def test_first_fragment_room(self):
        # 192 words for clusters and the length word while nothing is closed
        self.assertTrue(m.buffer_keeps([191]))
        self.assertFalse(m.buffer_keeps([192]))

    def test_closed_fragments_free_reserve(self):
        # 64 fragments of 2 clusters take all 256 words, because each closed one needs no more reserve
        self.assertTrue(m.buffer_keeps([2] * 64))
        self.assertFalse(m.buffer_keeps([2] * 63 + [3]))

    def test_fill_to_the_rule(self):
        # one fragment keeps 191 clusters, and the 63 empty ones behind it fill the buffer to 256 words
        self.assertEqual(m.buffer_fill([240] + [0] * 63), [191] + [0] * 63)
        # six clusters an event cost 7 words of room: 27 whole, then 2 of 6 in a room of 3
        self.assertEqual(m.buffer_fill([6] * 64), [6] * 27 + [2] + [0] * 36)

    def test_dropped_first_cluster(self):
        # a room of 1 after 150 clusters and 20 single ones: the first cluster of the next fragment needs two words,
        # and so does the second once the first is lost
        self.assertEqual(m.buffer_fill([150] + [1] * 20 + [2]), [150] + [1] * 20 + [0])
        sizes = [150] + [(index % 2) for index in range(1, 64)]
        kept = m.buffer_fill(sizes)
        self.assertEqual(sum(sizes) - sum(kept), 12)
        self.assertEqual(sum(m.fragment_words(count) for count in kept), 255)

    def test_overflow_flags_and_counts(self):
        model = m.Model(sort_window=4)
        for index in range(3):
            model.events.append(m.Event(index, index, index, 0, 0))
        model.events[0].clusters[5] = [m.Cluster(0, strip, 1) for strip in range(200)]
        model.events[1].clusters[5] = [m.Cluster(0, 7, 1)]
        model.overflow(model.events)
        self.assertEqual(len(model.events[0].clusters[5]), 191)
        self.assertEqual(model.events[0].clusters[5][-1].strip, 190)
        self.assertEqual(model.events[1].clusters[5], [])
        self.assertEqual([event.flags for event in model.events], [1 << 5, 1 << 5, 0])
        self.assertEqual(model.counter(5, m.DROPPED), 10)



class Mask(unittest.TestCase):
    def test_pending_and_later_closes_are_clean(self):
        h = Harness()
        h.trigger(1, 1)
        h.trigger(2, 1)
        h.model.write_mask(3, 1)
        h.trigger(3, 1)
        self.assertEqual([event.closed >> 3 & 1 for event in h.model.events], [1, 1, 1])
        self.assertEqual([event.flags for event in h.model.events], [0, 0, 0])
        self.assertEqual(h.model.counter(3, m.TIMEOUT), 0)

    def test_cut_flags_the_events_of_its_close(self):
        h = Harness(window=4)
        h.trigger(1, 1)
        h.trigger(2, 1)
        words = [m.cluster_word(0, address, 0) for address in (9, 3, 7)]
        h.send(6, m.link_bytes(m.header_word(1, 1), words)[:-1], end=False)
        h.model.write_mask(6, 1)
        h.send(6, [0x38], end=True)
        h.trigger(3, 1)
        first, second, third = h.model.events
        self.assertEqual([cluster.strip for cluster in first.clusters[6]], [3, 9])
        self.assertEqual([first.flags, second.flags, third.flags], [1 << 6, 1 << 6, 0])
        self.assertTrue(third.closed & 1 << 6)

    def test_cut_after_the_header_alone(self):
        h = Harness()
        h.trigger(1, 1)
        h.send(6, m.link_bytes(m.header_word(1, 1), []), end=False)
        h.model.write_mask(6, 1)
        self.assertEqual(h.model.events[0].clusters[6], [])
        self.assertEqual(h.model.events[0].flags, 1 << 6)

    def test_packet_ended_before_the_mask(self):
        h = Harness()
        h.trigger(1, 1)
        h.trigger(2, 1)
        h.send(6, m.link_bytes(m.header_word(1, 1), [m.cluster_word(0, 5, 0)]) + [0x12])
        h.model.write_mask(6, 1)
        first, second = h.model.events
        self.assertEqual([first.flags, second.flags], [1 << 6, 0])
        self.assertEqual(h.model.counter(6, m.PROTOCOL), 1)

    def test_overflow_of_a_cut_fragment(self):
        h = Harness(window=4)
        h.trigger(1, 1)
        words = [m.cluster_word(0, address % 256, 0) for address in range(195)]
        h.send(2, m.link_bytes(m.header_word(1, 1), words), end=False)
        h.model.write_mask(2, 1)
        h.model.overflow(h.model.events)
        event = h.model.events[0]
        self.assertEqual(len(event.clusters[2]), 191)
        self.assertEqual(event.flags, 1 << 2)
        self.assertEqual(h.model.counter(2, m.DROPPED), 4)

    def test_timeout_before_the_mask_keeps_its_flag(self):
        h = Harness(timeout=m.TIMEOUT_MIN)
        h.trigger(1, 1)
        h.step_idle(16 * m.TIMEOUT_MIN + 60)
        h.model.write_mask(4, 1)
        self.assertTrue(h.model.events[0].flags & 1 << 4)
        self.assertEqual(h.model.counter(4, m.TIMEOUT), 1)

if __name__ == "__main__":
    unittest.main()

#!/usr/bin/env python3
# ==============================================================================
# test_model.py: self-test of the reference model
# ==============================================================================

import os
import random
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bayard_model as bm
import gen_cases


# ==============================================================================
# Helpers
# ==============================================================================

def flat_geometry(count=1, start=100, apod=128, out_shift=8):
    """All positions and sines 0, so every delay is tau = 0 (k = 3, f = 0, p = 0)."""
    return bm.Geometry(rx_pos=[0] * 32, tx_pos=[0] * 4, beam_sin=[0] * 32,
                       apod=[[apod] * 32 for _ in range(4)], start=start, count=count,
                       phase_step=0, out_shift=out_shift)


def constant_frames(count, i, q):
    return [[(i, q)] * 32 for _ in range(count + 7)]


def ping(tx, number, frames, i=100, q=-50):
    return [bm.header_packet(tx, number)] + [bm.frame_packet([(i, q)] * 32)] * frames


def frame(number, count, extra=None):
    packets = []
    for tx in range(4):
        frames = count + 7 + (extra or {}).get(tx, 0)
        packets += ping(tx, number, frames)
    return packets


def decode(beats):
    """Split east beats into (number, W, pixels, pixel_beats, flags) tuples."""
    frames = []
    for user, last, data in beats:
        if user:
            frames.append([data & 0xFFFF, (data >> 16) & 0x3FF, []])
        elif last:
            frames[-1] += [data >> 16, data & 0xFF]
        else:
            frames[-1][2].append((bm.signed(data, 16), bm.signed(data >> 16, 16)))
    return [tuple(entry) for entry in frames]


def run(packets):
    model = bm.StreamModel()
    model.feed(packets)
    return model, decode(model.east_beats())


# ==============================================================================
# Arithmetic
# ==============================================================================

class Arithmetic(unittest.TestCase):

    def test_dist(self):
        self.assertEqual(bm.dist(10, 0, 0), 80)
        self.assertEqual(bm.dist(0, -5, 12345), 5)
        self.assertEqual(bm.dist(100, 160, 0), 815)
        self.assertEqual(bm.dist(100, 800, 16384), 0)
        self.assertEqual(bm.dist(100, 800, 32767), 0)

    def test_table(self):
        self.assertEqual((bm.COS_TABLE[0], bm.SIN_TABLE[0]), (2047, 0))
        self.assertEqual((bm.COS_TABLE[256], bm.SIN_TABLE[256]), (0, 2047))
        self.assertEqual((bm.COS_TABLE[512], bm.SIN_TABLE[512]), (-2047, 0))
        self.assertEqual((bm.COS_TABLE[240], bm.SIN_TABLE[240]), (201, 2037))

    def test_reference_delay(self):
        # ii = 1600, qi = -800, ir = 1599, qr = -800 for each element
        # I: (32 * 1599 * 128 + 128) >>> 8 = 25584, Q: (-3276800 + 128) >>> 8 = -12800
        geometry = flat_geometry()
        frames = constant_frames(1, 0, 0)
        frames[3] = [(100, -50)] * 32
        self.assertEqual(bm.beam_sum(geometry, 2, 0, 17, frames), (25584, -12800, False))

    def test_fraction_and_rotation(self):
        # rx_pos[4] = 160 at n = 100: dist 815, tau = 15, k = 3, f = 15
        geometry = flat_geometry(apod=0, out_shift=0)
        geometry.rx_pos[4] = 160
        geometry.apod[1][4] = 1
        frames = constant_frames(1, 0, 0)
        frames[3] = [(16, 0)] * 32
        frames[4] = [(32, 0)] * 32
        # ii = 16 + 15 * 32 = 496, p = 0: ir = 496 * 2047 >>> 11 = 495
        self.assertEqual(bm.beam_sum(geometry, 1, 0, 0, frames), (495, 0, False))
        # phase_step 16384: p = 240, c = 201, s = 2037, ir = 48, qr = 493
        geometry.phase_step = 16384
        self.assertEqual(bm.beam_sum(geometry, 1, 0, 0, frames), (48, 493, False))

    def test_clipped(self):
        geometry = flat_geometry(out_shift=0, apod=1)
        frames = constant_frames(1, 0, 0)
        frames[3] = [(10, 0)] * 32
        # ir = 159 per element
        self.assertEqual(bm.beam_sum(geometry, 0, 0, 0, frames), (32 * 159, 0, False))
        geometry.rx_pos[5] = 2000
        self.assertEqual(bm.beam_sum(geometry, 0, 0, 0, frames), (31 * 159, 0, True))
        geometry.rx_pos[5] = 0
        geometry.rx_pos[6] = 800
        geometry.beam_sin[0] = 16384
        self.assertEqual(bm.beam_sum(geometry, 0, 0, 0, frames), (31 * 159, 0, True))
        self.assertEqual(bm.delay(geometry, 0, 100, 0, 6), (-800, -47, 0))

    def test_saturation(self):
        geometry = flat_geometry(out_shift=0, apod=255)
        self.assertEqual(bm.beam_sum(geometry, 0, 0, 0, constant_frames(1, 2047, -2048)),
                         (32767, -32768, False))

    def test_fast_path(self):
        rng = random.Random(9)
        for _ in range(3):
            geometry = bm.Geometry(
                rx_pos=[rng.randint(-120, 120) for _ in range(32)],
                tx_pos=[rng.randint(-120, 120) for _ in range(4)],
                beam_sin=[rng.randint(-9000, 9000) for _ in range(32)],
                apod=[[rng.randint(0, 255) for _ in range(32)] for _ in range(4)],
                start=rng.randint(0, 4095), count=3,
                phase_step=rng.randint(0, 65535), out_shift=rng.randint(0, 20))
            frames = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(32)]
                      for _ in range(10)]
            for tx in range(4):
                sums = bm.ping_sums(geometry, tx, frames)
                for r in range(3):
                    for b in range(32):
                        self.assertEqual(sums[r][b], bm.beam_sum(geometry, tx, r, b, frames))

    def test_geometry_packet(self):
        geometry = flat_geometry(count=512)
        geometry.rx_pos[0] = -32768
        geometry.beam_sin[31] = -1
        parsed = bm.parse_geometry(geometry.payload())
        self.assertEqual(parsed.rx_pos[0], -32768)
        self.assertEqual(parsed.beam_sin[31], -1)
        self.assertEqual(parsed.count, 512)
        payload = geometry.payload()
        payload[197] = 513
        self.assertIsNone(bm.parse_geometry(payload))
        payload[197] = 0x0401
        self.assertEqual(bm.parse_geometry(payload).count, 1)
        self.assertIsNone(bm.parse_geometry(payload[:199]))


# ==============================================================================
# Stream rules
# ==============================================================================

class Stream(unittest.TestCase):

    def setUp(self):
        self.start = [bm.null_packet(), bm.geometry_packet(flat_geometry())]

    def test_frame(self):
        model, frames = run(self.start + frame(5, 1))
        beats = model.east_beats()
        self.assertEqual(len(beats), 34)
        self.assertEqual(beats[0], (1, 0, (1 << 26) | (1 << 16) | 5))
        self.assertEqual(beats[-1], (0, 1, 32 << 16))
        # Each ping gives (25584, -12800) and the sum saturates at the second
        self.assertEqual(frames[0][2], [(32767, -32768)] * 32)
        self.assertEqual(model.frames(), [(5, 1, 0, 34, 0)])

    def test_sample_order(self):
        geometry = flat_geometry(apod=0, out_shift=0)
        geometry.apod[0][1] = 1
        packet = [bm.TYPE_FRAME] + [0] * 64
        packet[3] = 10
        packet[4] = 0x7FF6
        packets = [bm.null_packet(), bm.geometry_packet(geometry), bm.header_packet(0, 1)]
        packets += [packet] * 8
        for tx in (1, 2, 3):
            packets += ping(tx, 1, 8, 0, 0)
        # Element 1 holds I = 10 and Q = -10, bits 15:12 ignored
        _, frames = run(packets)
        self.assertEqual(frames[0][2][0], (159, -160))

    def test_accumulation_order(self):
        geometry = flat_geometry(apod=0)
        for t in range(4):
            geometry.apod[t][0] = geometry.apod[t][1] = 255
        packets = [bm.null_packet(), bm.geometry_packet(geometry)]
        for tx, value in enumerate((1000, 1000, -1000, -1000)):
            packets += ping(tx, 3, 8, value, 0)
        # Ping sums 31859, 31859, -31861, -31861
        _, frames = run(packets)
        self.assertEqual(frames[0][2], [(-30955, 0)] * 32)

    def test_short_ping(self):
        packets = self.start + ping(0, 1, 8) + ping(1, 1, 5) + ping(2, 1, 8) + ping(3, 1, 8)
        _, frames = run(packets)
        self.assertEqual(frames[0][4], bm.FLAG_PING_SHORT)

    def test_short_padding(self):
        geometry = flat_geometry(apod=1, out_shift=0)
        packets = [bm.null_packet(), bm.geometry_packet(geometry)]
        packets += ping(0, 1, 3) + ping(1, 1, 8, 0, 0) + ping(2, 1, 8, 0, 0) + ping(3, 1, 8, 0, 0)
        _, frames = run(packets)
        self.assertEqual(frames[0][2], [(0, 0)] * 32)
        self.assertEqual(frames[0][4], bm.FLAG_PING_SHORT)

    def test_short_last_ping(self):
        packets = self.start + frame(1, 1)[:-1] + frame(2, 1)
        model, frames = run(packets)
        self.assertEqual([entry[4] for entry in frames], [bm.FLAG_PING_SHORT, 0])

    def test_long_ping(self):
        _, frames = run(self.start + frame(1, 1, {2: 2}))
        self.assertEqual(frames[0][4], bm.FLAG_PING_LONG)

    def test_long_last_ping(self):
        _, frames = run(self.start + frame(1, 1, {3: 1}) + frame(2, 1))
        self.assertEqual([entry[4] for entry in frames], [0, bm.FLAG_PING_LONG])

    def test_orphan_frames(self):
        orphan = [bm.frame_packet([(1, 1)] * 32)]
        packets = [bm.null_packet()] + orphan + self.start[1:] + frame(1, 1) + orphan + frame(2, 1)
        _, frames = run(packets)
        self.assertEqual([entry[4] for entry in frames], [0, bm.FLAG_PING_LONG])

    def test_no_tables(self):
        packets = [bm.null_packet()] + frame(1, 1) + self.start[1:] + frame(2, 1)
        _, frames = run(packets)
        self.assertEqual([(entry[0], entry[4]) for entry in frames], [(2, 0)])

    def test_out_of_order(self):
        packets = self.start + ping(0, 1, 8) + ping(2, 1, 8) + ping(3, 1, 8) + frame(2, 1)
        _, frames = run(packets)
        self.assertEqual([(entry[0], entry[4]) for entry in frames], [(2, bm.FLAG_OUT_OF_ORDER)])

    def test_restart_mid_frame(self):
        packets = self.start + ping(0, 1, 8) + ping(1, 1, 8) + frame(2, 1)
        _, frames = run(packets)
        self.assertEqual([(entry[0], entry[4]) for entry in frames], [(2, bm.FLAG_OUT_OF_ORDER)])

    def test_out_of_order_after_last_ping(self):
        packets = self.start + frame(1, 1) + ping(1, 9, 8) + frame(2, 1)
        _, frames = run(packets)
        self.assertEqual([entry[4] for entry in frames], [0, bm.FLAG_OUT_OF_ORDER])

    def test_dropped_packets(self):
        bad = [[bm.TYPE_HEADER, 1], [bm.TYPE_HEADER, 1, 1, 1], [0xB004], [0x0000, 0],
               [bm.TYPE_FRAME] + [0] * 63, [bm.TYPE_FRAME] + [0] * 65]
        for packet in bad:
            packets = self.start + ping(0, 1, 8) + [packet] + frame(1, 1)[9:]
            _, frames = run(packets)
            self.assertEqual(frames[0][4], bm.FLAG_DROPPED, packet[:3])

    def test_bad_geometry_keeps_tables(self):
        wide = flat_geometry(count=2)
        illegal = flat_geometry(count=2)
        illegal.count = 0
        for packet in (bm.geometry_packet(wide)[:100], bm.geometry_packet(wide) + [0],
                       bm.geometry_packet(illegal)):
            # The complete set before the bad packet is discarded too
            packets = self.start + ping(0, 1, 8) + [bm.geometry_packet(wide), packet]
            packets += frame(1, 1)[9:] + frame(2, 1)
            _, frames = run(packets)
            self.assertEqual([(entry[1], entry[4]) for entry in frames],
                             [(1, bm.FLAG_DROPPED), (1, 0)])

    def test_table_copy(self):
        packets = self.start + ping(0, 1, 8) + [bm.geometry_packet(flat_geometry(count=2))]
        packets += frame(1, 1)[9:] + frame(2, 2)
        _, frames = run(packets)
        self.assertEqual([(entry[0], entry[1], entry[3]) for entry in frames], [(1, 1, 32), (2, 2, 64)])

    def test_null_packets(self):
        packets = []
        for packet in self.start + frame(1, 1):
            packets += [packet, bm.null_packet()]
        _, frames = run(packets)
        self.assertEqual(frames[0][4], 0)

    def test_uncertain_drop(self):
        block = frame(1, 1)
        block.insert(28, [0xB004])
        model, frames = run(self.start + block + frame(2, 1) + frame(3, 1))
        self.assertEqual([entry[4] for entry in frames], [0, bm.FLAG_DROPPED, 0])
        self.assertEqual(model.uncertain_frames(), [1, 2])



# ==============================================================================
# Header bit 26, tables applied
# ==============================================================================

def applied(packets):
    """(frame number, W, bit 26) of every header."""
    model = bm.StreamModel()
    model.feed(packets)
    return [(data & 0xFFFF, (data >> 16) & 0x3FF, data >> 26 & 1)
            for user, _, data in model.east_beats() if user]


class TablesApplied(unittest.TestCase):

    def setUp(self):
        self.start = [bm.null_packet(), bm.geometry_packet(flat_geometry())]
        self.wide = bm.geometry_packet(flat_geometry(count=2))

    def test_copy_and_clear(self):
        packets = self.start + frame(1, 1) + frame(2, 1) + [self.wide] + frame(3, 2) + frame(4, 2)
        self.assertEqual(applied(packets), [(1, 1, 1), (2, 1, 0), (3, 2, 1), (4, 2, 0)])

    def test_set_during_frame(self):
        for at in (1, 9, 18, 27, 30):
            block = frame(2, 1)
            block.insert(at, self.wide)
            packets = self.start + frame(1, 1) + block + frame(3, 2)
            self.assertEqual(applied(packets), [(1, 1, 1), (2, 1, 0), (3, 2, 1)], at)

    def test_two_sets_between_headers(self):
        packets = self.start + frame(1, 1) + [self.wide] + self.start[1:] + frame(2, 1) + frame(3, 1)
        self.assertEqual(applied(packets), [(1, 1, 1), (2, 1, 1), (3, 1, 0)])

    def test_copy_in_frame_cut_short(self):
        for ending in (ping(3, 7, 8), ping(2, 7, 8)):
            packets = self.start + frame(1, 1) + [self.wide] + ping(0, 7, 9) + ping(1, 7, 9) + ending
            packets += frame(2, 2) + frame(3, 2)
            self.assertEqual(applied(packets), [(1, 1, 1), (2, 2, 1), (3, 2, 0)])

    def test_copy_in_frame_restarted(self):
        packets = self.start + frame(1, 1) + [self.wide] + ping(0, 7, 9) + ping(1, 7, 9)
        packets += frame(2, 2) + frame(3, 2)
        self.assertEqual(applied(packets), [(1, 1, 1), (2, 2, 1), (3, 2, 0)])

    def test_bad_set_copies_nothing(self):
        for packet in (self.wide[:100], self.wide + [0], [bm.TYPE_GEOMETRY]):
            packets = self.start + frame(1, 1) + [self.wide, packet] + frame(2, 1)
            self.assertEqual(applied(packets), [(1, 1, 1), (2, 1, 0)], len(packet))

    def test_frame_without_tables(self):
        packets = [bm.null_packet()] + frame(1, 1) + self.start[1:] + frame(2, 1) + frame(3, 1)
        self.assertEqual(applied(packets), [(2, 1, 1), (3, 1, 0)])


# ==============================================================================
# Table set behind a transmitter-0 header
# ==============================================================================

def gate_before(packets, index):
    """How the stream leads up to the header at index: idle gap, table set after a gap, or sample frame."""
    nulls = 0
    while packets[index - 1 - nulls] == bm.null_packet():
        nulls += 1
    if nulls == gen_cases.IDLE_NULLS:
        return "closed"
    if nulls == 0 and packets[index - 1][0] == bm.TYPE_GEOMETRY:
        return "loading" if gate_before(packets, index - 1) == "closed" else "other"
    if nulls == 0 and packets[index - 1][0] == bm.TYPE_FRAME:
        return "busy"
    return "other"


class HeaderGeometryCase(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.packets = gen_cases.case_header_geometry()
        cls.headers = applied(cls.packets)

    def test_every_header_copies(self):
        offsets = gen_cases.HEADER_GEOMETRY_OFFSETS
        self.assertEqual(len(self.headers), 3 * len(offsets))
        self.assertTrue(all(bit for _, _, bit in self.headers))
        widths = [width for _, width, _ in self.headers]
        self.assertTrue(all(width != later for width, later in zip(widths, widths[1:])))

    def test_offsets_and_gates(self):
        found = []
        for index, packet in enumerate(self.packets):
            if len(packet) == 3 and packet == bm.header_packet(0, packet[2]):
                behind = index + 1
                while self.packets[behind] == bm.null_packet():
                    behind += 1
                self.assertEqual(len(self.packets[behind]), bm.GEOMETRY_BEATS)
                found.append((behind - index - 1, gate_before(self.packets, index)))
        expected = [(offset, gate) for offset in gen_cases.HEADER_GEOMETRY_OFFSETS
                    for gate in ("closed", "loading", "busy")]
        self.assertEqual(found, expected)


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=1).result
    sys.exit(0 if result.wasSuccessful() else 1)

#!/usr/bin/env python3
# ==============================================================================
# core_cases.py: stimulus and expected frames for the core testbench
# ==============================================================================

import json
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bayard_model import (ELEMENTS, TYPE_FRAME, TYPE_GEOMETRY, TYPE_HEADER, TYPE_NULL,  # noqa: E402
                          StreamModel, frame_packet, geometry_packet, header_packet,
                          null_packet)
import gen_cases  # noqa: E402
from gen_cases import frame_pings, ping, random_frame, random_geometry  # noqa: E402


# ==============================================================================
# Parser stand-in
# ==============================================================================

class Parser:
    """Turns west packets into control entries and numbered element-buffer frames."""

    def __init__(self):
        self.number = 3

    def events(self, packets):
        lines = []
        for packet in packets:
            kind = packet[0] & 0xFFFF
            length = len(packet)
            if kind == TYPE_NULL and length == 1:
                continue
            if kind == TYPE_HEADER and length == 3:
                self.number = (self.number + 1) & 3
                lines.append("C %05x" % ((1 << 18) | (1 << 17) | (self.number << 8) | (packet[1] & 3)))
                lines.append("C %05x" % ((1 << 18) | (1 << 16) | (packet[2] & 0xFFFF)))
                continue
            if kind == TYPE_GEOMETRY and length > 1:
                payload = packet[1:]
                for index, beat in enumerate(payload):
                    first = 1 if index == 0 else 0
                    last = 1 if index == len(payload) - 1 else 0
                    lines.append("C %05x" % ((first << 17) | (last << 16) | (beat & 0xFFFF)))
                continue
            if kind == TYPE_FRAME and length == 65:
                words = []
                for e in range(ELEMENTS):
                    i = packet[1 + 2 * e] & 0xFFF
                    q = packet[2 + 2 * e] & 0xFFF
                    words.append("%08x" % ((self.number << 24) | (q << 12) | i))
                lines.append("F " + " ".join(words))
                continue
            lines.append("C %05x" % ((1 << 18) | (1 << 17) | (1 << 16)))
        return lines


# ==============================================================================
# Cases
# ==============================================================================

def simple(seed, count, frames=2, out_shift=11):
    rng = random.Random(seed)
    packets = [null_packet(), geometry_packet(random_geometry(rng, count, out_shift=out_shift))]
    for index in range(frames):
        packets += frame_pings(rng, 300 + index, count)
    return packets


def case_geometry_change():
    rng = random.Random(21)
    packets = [null_packet(), geometry_packet(random_geometry(rng, 8, out_shift=11))]
    packets += frame_pings(rng, 400, 8)
    packets.append(geometry_packet(random_geometry(rng, 5, out_shift=10)))
    packets += frame_pings(rng, 401, 5)
    return packets


def case_ping_errors():
    rng = random.Random(22)
    count = 6
    frames = count + 7
    packets = [null_packet()]
    packets += [frame_packet(random_frame(rng)) for _ in range(2)]
    packets.append(geometry_packet(random_geometry(rng, count, out_shift=11)))
    packets += ping(rng, 0, 500, frames) + ping(rng, 1, 500, frames - 4)
    packets += ping(rng, 2, 500, frames) + ping(rng, 3, 500, frames + 3)
    packets += ping(rng, 0, 501, frames) + ping(rng, 2, 501, frames)
    packets += ping(rng, 3, 501, frames)
    packets += frame_pings(rng, 502, count)
    packets += ping(rng, 0, 503, frames) + ping(rng, 1, 503, 0)
    packets += ping(rng, 2, 503, frames) + ping(rng, 3, 503, frames)
    packets += frame_pings(rng, 504, count)[:-1]
    packets += frame_pings(rng, 505, count)
    return packets


def case_flush(seed, count):
    rng = random.Random(seed)
    first = [null_packet(), geometry_packet(random_geometry(rng, count, out_shift=11))]
    for index in range(3):
        first += frame_pings(rng, 600 + index, count)
    second = [null_packet(), geometry_packet(random_geometry(rng, count, out_shift=11))]
    for index in range(2):
        second += frame_pings(rng, 700 + index, count)
    return [first, second]


def case_host_flush(seed, count):
    rng = random.Random(seed)
    packets = [null_packet(), geometry_packet(random_geometry(rng, count, out_shift=11))]
    for index in range(3):
        packets += frame_pings(rng, 800 + index, count)
    return [packets]


def case_throughput():
    rng = random.Random(31)
    count = 512
    packets = [null_packet(), geometry_packet(random_geometry(rng, count, start=600, out_shift=12))]
    for tx in range(4):
        packets.append(header_packet(tx, 900))
        frame = frame_packet(random_frame(rng))
        packets += [frame] * (count + 7)
    return [packets]


# Each case: segments of packets and bench settings. A flush moves the west
# side to the next segment.
CASES = {
    "w1":          ([simple(11, 1)], {}),
    "w2":          ([simple(12, 2)], {}),
    "w8":          ([simple(13, 8)], {}),
    "w8_slow":     ([simple(14, 8)], {"frame_gap": 150}),
    "geometry":    ([case_geometry_change()], {}),
    "pings":       ([case_ping_errors()], {}),
    "basic":       ([gen_cases.case_basic()], {}),
    "accept":      ([gen_cases.case_accept()], {"host_mode": 1}),
    "errors":      ([gen_cases.case_errors()], {}),
    "edges":       ([gen_cases.case_edges()], {}),
    "stall":       ([simple(15, 40)], {"host_mode": 2}),
    "stall_rand":  ([simple(16, 12)], {"host_mode": 1}),
    "fe_ping":     (case_flush(41, 8), {"flush": "fe 1 3"}),
    "fe_emit":     (case_flush(42, 8), {"flush": "fe 3 4", "host_mode": 1}),
    "host_emit":   (case_host_flush(43, 8), {"flush": "host 3 5", "host_mode": 1}),
    "throughput":  (case_throughput(), {}),
}

LANES4 = ["w1", "w2", "w8", "pings", "stall", "fe_emit", "host_emit"]


def write_case(directory, name):
    segments, settings = CASES[name]
    parser = Parser()
    lines = []
    for key, value in sorted(settings.items()):
        lines.append("K %s %s" % (key, value))
    expected = []
    for index, packets in enumerate(segments):
        if index:
            lines.append("M")
            parser = Parser()
        lines += parser.events(packets)
        model = StreamModel()
        model.feed(packets)
        expected.append({"beats": model.east_beats(), "frames": model.frames()})
    lines.append("E")
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, name + ".events"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(directory, name + ".json"), "w") as handle:
        json.dump({"settings": settings, "segments": expected}, handle)


def main():
    directory = sys.argv[1]
    names = sys.argv[2:] or list(CASES)
    for name in names:
        write_case(directory, name)


if __name__ == "__main__":
    main()

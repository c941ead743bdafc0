#!/usr/bin/env python3
# ==============================================================================
# bayard_model.py: bit-exact reference model of the beamformer
# ==============================================================================

import math
from collections import deque

# ==============================================================================
# Constants
# ==============================================================================

ELEMENTS      = 32
TRANSMITTERS  = 4
BEAMS         = 32
TAPS          = 8
MAX_CELLS     = 512

TYPE_NULL     = 0x0000
TYPE_HEADER   = 0xB001
TYPE_GEOMETRY = 0xB002
TYPE_FRAME    = 0xB003

HEADER_BEATS   = 3
GEOMETRY_BEATS = 201
FRAME_BEATS    = 65

FLAG_CUT          = 0x01
FLAG_PING_SHORT   = 0x02
FLAG_PING_LONG    = 0x04
FLAG_OUT_OF_ORDER = 0x08
FLAG_CLIPPED      = 0x10
FLAG_DROPPED      = 0x20

PIXEL_MAX = 32767
PIXEL_MIN = -32768

COS_TABLE = [math.floor(2047 * math.cos(2 * math.pi * p / 1024) + 0.5) for p in range(1024)]
SIN_TABLE = [math.floor(2047 * math.sin(2 * math.pi * p / 1024) + 0.5) for p in range(1024)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return min(PIXEL_MAX, max(PIXEL_MIN, value))


# ==============================================================================
# Geometry tables
# ==============================================================================

class Geometry:
    __slots__ = ("rx_pos", "tx_pos", "beam_sin", "apod", "start", "count",
                 "phase_step", "out_shift", "_rx_dist")

    def __init__(self, rx_pos, tx_pos, beam_sin, apod, start, count, phase_step, out_shift):
        self.rx_pos     = list(rx_pos)
        self.tx_pos     = list(tx_pos)
        self.beam_sin   = list(beam_sin)
        self.apod       = [list(row) for row in apod]
        self.start      = start
        self.count      = count
        self.phase_step = phase_step
        self.out_shift  = out_shift
        self._rx_dist   = None

    def payload(self):
        """Return the 200 payload beats that encode this table set."""
        beats = [x & 0xFFFF for x in self.rx_pos]
        beats += [x & 0xFFFF for x in self.tx_pos]
        beats += [x & 0xFFFF for x in self.beam_sin]
        for row in self.apod:
            beats += [w & 0xFF for w in row]
        beats += [self.start & 0xFFF, self.count & 0x3FF, self.phase_step & 0xFFFF,
                  self.out_shift & 0x1F]
        return beats

    def rx_distances(self):
        """dist(rx_pos[e]) for every cell, beam and element, shared by the four pings."""
        if self._rx_dist is None:
            table = []
            for r in range(self.count):
                n = self.start + r
                table.append([[dist(n, x, sine) for x in self.rx_pos] for sine in self.beam_sin])
            self._rx_dist = table
        return self._rx_dist


def parse_geometry(payload):
    if len(payload) != GEOMETRY_BEATS - 1:
        return None
    count = payload[197] & 0x3FF
    if count == 0 or count > MAX_CELLS:
        return None
    rx_pos   = [signed(x, 16) for x in payload[0:32]]
    tx_pos   = [signed(x, 16) for x in payload[32:36]]
    beam_sin = [signed(x, 16) for x in payload[36:68]]
    apod     = [[payload[68 + 32 * t + e] & 0xFF for e in range(ELEMENTS)]
                for t in range(TRANSMITTERS)]
    return Geometry(rx_pos, tx_pos, beam_sin, apod,
                    start=payload[196] & 0xFFF,
                    count=count,
                    phase_step=payload[198] & 0xFFFF,
                    out_shift=payload[199] & 0x1F)


# ==============================================================================
# Beamforming arithmetic
# ==============================================================================

def dist(n, x, beam_sin):
    rq = 8 * n
    return math.isqrt(max(0, rq * rq + x * x - ((rq * x * beam_sin) >> 13)))


def delay(geometry, tx, n, b, e, tx_dist=None, rx_dist=None):
    """Return (tau, k, f) of one element of one job."""
    sine = geometry.beam_sin[b]
    if tx_dist is None:
        tx_dist = dist(n, geometry.tx_pos[tx], sine)
    if rx_dist is None:
        rx_dist = dist(n, geometry.rx_pos[e], sine)
    tau = tx_dist + rx_dist - 16 * n
    pos = tau + 48
    return tau, pos >> 4, pos & 15


def round_sum(acc, out_shift):
    if out_shift:
        acc = (acc + (1 << (out_shift - 1))) >> out_shift
    return acc


def scale_sum(acc, out_shift):
    return saturate(round_sum(acc, out_shift))


def beam_sum(geometry, tx, r, b, frames):
    value_i, value_q, clipped = rounded_beam_sum(geometry, tx, r, b, frames)
    return saturate(value_i), saturate(value_q), clipped


def rounded_beam_sum(geometry, tx, r, b, frames):
    """Beam sum after rounding and shifting, before the 16-bit limit."""
    n = geometry.start + r
    acc_i = 0
    acc_q = 0
    clipped = False
    for e in range(ELEMENTS):
        tau, k, f = delay(geometry, tx, n, b, e)
        if k < 0 or k > 6:
            clipped = True
            continue
        i0, q0 = frames[r + k][e]
        i1, q1 = frames[r + k + 1][e]
        ii = (16 - f) * i0 + f * i1
        qi = (16 - f) * q0 + f * q1
        p = ((tau * geometry.phase_step) >> 10) & 1023
        c = COS_TABLE[p]
        s = SIN_TABLE[p]
        ir = (ii * c - qi * s) >> 11
        qr = (ii * s + qi * c) >> 11
        weight = geometry.apod[tx][e]
        acc_i += ir * weight
        acc_q += qr * weight
    return round_sum(acc_i, geometry.out_shift), round_sum(acc_q, geometry.out_shift), clipped


def ping_sums(geometry, tx, frames):
    """Beam sums of one ping, the same numbers as beam_sum for every job."""
    rx_table   = geometry.rx_distances()
    tx_x       = geometry.tx_pos[tx]
    weights    = geometry.apod[tx]
    phase_step = geometry.phase_step
    out_shift  = geometry.out_shift
    samples_i  = [[frame[e][0] for frame in frames] for e in range(ELEMENTS)]
    samples_q  = [[frame[e][1] for frame in frames] for e in range(ELEMENTS)]
    cos_table  = COS_TABLE
    sin_table  = SIN_TABLE

    cells = []
    for r in range(geometry.count):
        n = geometry.start + r
        base = 16 * n
        row = []
        for b in range(BEAMS):
            sine = geometry.beam_sin[b]
            tx_dist = dist(n, tx_x, sine) - base
            rx_row = rx_table[r][b]
            acc_i = 0
            acc_q = 0
            clipped = False
            for e in range(ELEMENTS):
                tau = tx_dist + rx_row[e]
                pos = tau + 48
                k = pos >> 4
                if k < 0 or k > 6:
                    clipped = True
                    continue
                f = pos & 15
                tap = r + k
                column = samples_i[e]
                ii = (16 - f) * column[tap] + f * column[tap + 1]
                column = samples_q[e]
                qi = (16 - f) * column[tap] + f * column[tap + 1]
                p = ((tau * phase_step) >> 10) & 1023
                c = cos_table[p]
                s = sin_table[p]
                weight = weights[e]
                acc_i += ((ii * c - qi * s) >> 11) * weight
                acc_q += ((ii * s + qi * c) >> 11) * weight
            row.append((scale_sum(acc_i, out_shift), scale_sum(acc_q, out_shift), clipped))
        cells.append(row)
    return cells


# ==============================================================================
# Stream model
# ==============================================================================

class _Ping:
    __slots__ = ("tx", "seq", "geometry", "frames")

    def __init__(self, tx, seq, geometry):
        self.tx       = tx
        self.seq      = seq
        self.geometry = geometry
        self.frames   = []


class StreamModel:
    """West packets in, east beats out, for a stream without resets."""

    def __init__(self):
        self.shadow   = None
        self.active   = None
        self.control  = deque()
        self.incoming = deque()
        self.last_seq = -1

        self.ping          = None
        self.processed_seq = -1
        self.ping_ran      = {-1: False}
        self.expected      = None
        self.flags         = 0

        self.frame_number   = None
        self.frame_cells    = 0
        self.tables_applied = False
        self.image          = None
        self.after_tx3      = None
        self.next_uncertain = False

        self.beats   = []
        self.records = []

    # --------------------------------------------------------------------------
    # Parser
    # --------------------------------------------------------------------------

    def feed(self, packets):
        for packet in packets:
            self._parse(packet)
            self._run()

    def _parse(self, packet):
        kind = packet[0] & 0xFFFF
        length = len(packet)
        if kind == TYPE_NULL and length == 1:
            return
        if kind == TYPE_HEADER and length == HEADER_BEATS:
            self.last_seq += 1
            self.control.append(("header", packet[1] & 3, packet[2] & 0xFFFF, self.last_seq))
            return
        if kind == TYPE_GEOMETRY:
            geometry = parse_geometry(packet[1:]) if length == GEOMETRY_BEATS else None
            if geometry is None:
                self.control.append(("geometry_drop",))
            else:
                self.control.append(("geometry", geometry))
            return
        if kind == TYPE_FRAME and length == FRAME_BEATS:
            samples = [(signed(packet[1 + 2 * e], 12), signed(packet[2 + 2 * e], 12))
                       for e in range(ELEMENTS)]
            self.incoming.append((self.last_seq, samples))
            return
        self.control.append(("drop",))

    # --------------------------------------------------------------------------
    # Core
    # --------------------------------------------------------------------------

    def _run(self):
        # Control entries are read only between pings, so a packet dropped behind
        # a transmitter-3 header is counted with the later of its two frames.
        while True:
            if self.ping is not None:
                if not self.incoming:
                    return
                seq, samples = self.incoming[0]
                if seq == self.ping.seq:
                    self.incoming.popleft()
                    self.ping.frames.append(samples)
                    if len(self.ping.frames) == self.ping.geometry.count + 7:
                        self._finish_ping()
                elif seq > self.ping.seq:
                    self._pad_ping()
                    self._finish_ping()
                else:
                    self._discard_frame()
                continue

            if self.incoming and self.incoming[0][0] <= self.processed_seq:
                self._discard_frame()
                continue
            if not self.control:
                return
            self._control(self.control.popleft())

    def _discard_frame(self):
        seq, _ = self.incoming.popleft()
        if self.ping_ran.get(seq, False):
            self.flags |= FLAG_PING_LONG

    def _pad_ping(self):
        zero = [(0, 0)] * ELEMENTS
        while len(self.ping.frames) < self.ping.geometry.count + 7:
            self.ping.frames.append(zero)
        self.flags |= FLAG_PING_SHORT

    def _control(self, entry):
        kind = entry[0]
        if kind == "geometry":
            self.shadow = entry[1]
        elif kind == "geometry_drop":
            self.shadow = None
            self._dropped()
        elif kind == "drop":
            self._dropped()
        else:
            self.after_tx3 = None
            self._header(*entry[1:])

    def _dropped(self):
        self.flags |= FLAG_DROPPED
        if self.after_tx3 is not None:
            self.after_tx3[4] = 1
            self.next_uncertain = True

    def _header(self, tx, number, seq):
        self.processed_seq = seq
        self.ping_ran[seq] = False
        # A copy empties the shadow set, so a later ping with transmitter 0
        # copies nothing until the next complete geometry packet
        if tx == 0 and self.shadow is not None:
            self.active = self.shadow
            self.shadow = None
            self.tables_applied = True
        if self.active is None:
            return

        if tx == 0:
            if self.expected not in (None, 0):
                self.flags |= FLAG_OUT_OF_ORDER
            self.frame_number = number
            self.frame_cells  = self.active.count
        elif tx != self.expected:
            if self.expected is not None:
                self.flags |= FLAG_OUT_OF_ORDER
                self.expected = 0
            return

        self.ping_ran[seq] = True
        self.ping = _Ping(tx, seq, self.active)
        if tx == 3:
            record = [self.frame_number, self.frame_cells, len(self.beats),
                      self.frame_cells * BEAMS + 2, 0]
            self.records.append(record)
            self.after_tx3 = record
            self.beats.append((1, 0, (self.tables_applied << 26) | (self.frame_cells << 16) | self.frame_number))
            self.tables_applied = False

    def _finish_ping(self):
        ping = self.ping
        self.ping = None
        sums = ping_sums(ping.geometry, ping.tx, ping.frames)
        if any(job[2] for row in sums for job in row):
            self.flags |= FLAG_CLIPPED

        if ping.tx == 0:
            self.image = [[(job[0], job[1]) for job in row] for row in sums]
        else:
            self.image = [[(saturate(old[0] + job[0]), saturate(old[1] + job[1]))
                           for old, job in zip(old_row, row)]
                          for old_row, row in zip(self.image, sums)]

        if ping.tx < 3:
            self.expected = ping.tx + 1
            return

        for row in self.image:
            for i, q in row:
                self.beats.append((0, 0, ((q & 0xFFFF) << 16) | (i & 0xFFFF)))
        pixel_beats = self.frame_cells * BEAMS
        self.beats.append((0, 1, ((pixel_beats & 0xFFFF) << 16) | self.flags))
        if self.next_uncertain:
            self.records[-1][4] = 1
            self.next_uncertain = False
        self.flags = 0
        self.expected = 0
        self.image = None

    # --------------------------------------------------------------------------
    # Results
    # --------------------------------------------------------------------------

    def east_beats(self):
        return list(self.beats)

    def frames(self):
        """(frame number, W, header index, beats, flags uncertain) of every frame sent."""
        return [tuple(record) for record in self.records]

    def uncertain_frames(self):
        return [record[0] for record in self.records if record[4]]


# ==============================================================================
# Packet builders
# ==============================================================================

def null_packet():
    return [TYPE_NULL]


def header_packet(tx, number):
    return [TYPE_HEADER, tx & 3, number & 0xFFFF]


def geometry_packet(geometry):
    return [TYPE_GEOMETRY] + geometry.payload()


def frame_packet(samples):
    beats = [TYPE_FRAME]
    for i, q in samples:
        beats += [i & 0xFFF, q & 0xFFF]
    return beats


if __name__ == "__main__":
    import os
    import runpy
    runpy.run_path(os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_cases.py"),
                   run_name="__main__")

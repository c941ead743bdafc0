#!/usr/bin/env python3
# =============================================================================
# lane_model.py: beamforming arithmetic reference and lane stimulus
# =============================================================================
"""Reference of the beamforming arithmetic and stimulus for the lane testbench.

Writes hex files for the testbench into the folder given as the first
argument. The pipeline delays are read from rtl/bayard_pkg.sv.
"""

import collections
import math
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
SIDE_BITS = 5
COVERAGE = collections.Counter()


# =============================================================================
# Arithmetic
# =============================================================================
def carrier(phase):
    angle = 2.0 * math.pi * phase / 1024
    cosine = math.floor(2047 * math.cos(angle) + 0.5)
    sine = math.floor(2047 * math.sin(angle) + 0.5)
    return cosine, sine


def terms(n, x):
    rq = 8 * n
    return rq * rq + x * x, rq * x


def distance(a_term, b_term, beam_sin):
    radicand = a_term - ((b_term * beam_sin) >> 13)
    if radicand < 0:
        COVERAGE["negative radicands"] += 1
    if radicand >= (1 << 34) - (1 << 20):
        COVERAGE["radicands near 2^34"] += 1
    return math.isqrt(max(0, radicand))


def contribution(element, phase_step):
    """Return (ci, cq, clipped) of one element."""
    tau = element["tx"] + distance(element["a"], element["b"], element["sin"]) - element["nq"]
    pos = tau + 48
    k = pos >> 4
    f = pos & 15
    COVERAGE[f"k={k}" if -1 <= k <= 7 else "k outside"] += 1
    if k < 0 or k > 6:
        return 0, 0, True
    taps = element["taps"]
    ii = (16 - f) * taps[k][0] + f * taps[k + 1][0]
    qi = (16 - f) * taps[k][1] + f * taps[k + 1][1]
    p = ((tau * phase_step) >> 10) & 1023
    c, s = carrier(p)
    ir = (ii * c - qi * s) >> 11
    qr = (ii * s + qi * c) >> 11
    return ir * element["apod"], qr * element["apod"], False


def scale(acc, out_shift):
    if out_shift == 0:
        v = acc
    else:
        v = (acc + (1 << (out_shift - 1))) >> out_shift
    if not -32768 <= v <= 32767:
        COVERAGE["saturated sums"] += 1
    return min(32767, max(-32768, v))


def beam_sum(job, phase_step, out_shift):
    acc_i = 0
    acc_q = 0
    clipped = False
    for element in job:
        ci, cq, clip = contribution(element, phase_step)
        acc_i += ci
        acc_q += cq
        clipped = clipped or clip
    return scale(acc_i, out_shift), scale(acc_q, out_shift), clipped


# =============================================================================
# Stimulus
# =============================================================================
def package_delays():
    text = (ROOT / "rtl" / "bayard_pkg.sv").read_text()
    delays = {}
    for name in ("ELEMENT_TERMS_DELAY", "TX_DISTANCE_DELAY", "LANE_TAP_DELAY", "LANE_SUM_DELAY"):
        match = re.search(rf"localparam int {name}\s*=\s*(\d+);", text)
        if match is None:
            sys.exit(f"{name} not found in bayard_pkg.sv")
        delays[name] = int(match.group(1))
    return delays


def sample(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice((-2048, 2047))
    return rng.randint(-2048, 2047)


def random_taps(rng):
    return [(sample(rng), sample(rng)) for _ in range(8)]


def random_apod(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice((0, 1, 255))
    return rng.randint(0, 255)


def random_sin(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice((-32768, 32767, 0, -1, 1))
    return rng.randint(-32768, 32767)


def job_random(rng):
    """Full-range operands, mostly clipped."""
    sin = random_sin(rng)
    tx = rng.randint(0, (1 << 17) - 1)
    nq = rng.randint(0, (1 << 17) - 1)
    job = []
    for _ in range(32):
        job.append({
            "a": rng.randint(0, (1 << 33) - 1),
            "b": rng.randint(-(1 << 31), (1 << 31) - 1),
            "sin": sin, "tx": tx, "nq": nq,
        })
    return job


def job_geometry(rng):
    """Operands of a real array."""
    n = rng.randint(0, 4095 + 511)
    sin = rng.randint(-16384, 16384)
    spread = rng.choice((16, 256, 2048, 32767))
    tx_pos = rng.randint(-spread, spread)
    a_tx, b_tx = terms(n, tx_pos)
    tx = distance(a_tx, b_tx, sin)
    if tx > (1 << 17) - 1:
        tx = (1 << 17) - 1
    job = []
    for _ in range(32):
        a, b = terms(n, rng.randint(-spread, min(spread, 32767)))
        job.append({"a": a, "b": b, "sin": sin, "tx": tx, "nq": 16 * n})
    return job


def operands_for(rng, radicand, sin):
    """Return (a, b) with a - ((b sin) >>> 13) = radicand, or None."""
    low = -(1 << 31)
    high = (1 << 31) - 1
    for _ in range(16):
        if sin == 0:
            b = rng.randint(low, high)
        else:
            steer = rng.randint(-radicand, (1 << 33) - 1 - radicand)
            b = min(high, max(low, (steer << 13) // sin))
        a = radicand + ((b * sin) >> 13)
        if 0 <= a < (1 << 33):
            return a, b
    if radicand < (1 << 33):
        return radicand, 0
    return None


def job_targeted(rng, extreme):
    """Delays placed around the window edges and square-root corners."""
    limit = (1 << 17) - 1
    if extreme:
        sin = -32768
        anchor = rng.choice((limit, limit - 1, 1 << 16, 92681, 92682))
        base = -anchor
    else:
        sin = random_sin(rng)
        base = -rng.randint(100, 92000)
    tx = rng.randint(0, limit + base)
    nq = tx - base
    job = []
    while len(job) < 32:
        if rng.random() < 0.3:
            tau = rng.choice((-49, -48, -33, -32, -17, -16, 47, 48, 62, 63, 64, 65, 80))
        else:
            tau = rng.randint(-70, 85)
        root = tau - base
        if extreme and rng.random() < 0.3:
            root = limit - rng.randint(0, 2)
        if not 0 <= root <= limit:
            continue
        choice = rng.random()
        if choice < 0.3:
            radicand = root * root
        elif choice < 0.6:
            radicand = (root + 1) * (root + 1) - 1
        else:
            radicand = rng.randint(root * root, (root + 1) * (root + 1) - 1)
        radicand = min(radicand, (1 << 34) - 5)
        operands = operands_for(rng, radicand, sin)
        if operands is None:
            continue
        a, b = operands
        job.append({"a": a, "b": b, "sin": sin, "tx": tx, "nq": nq})
    return job


def job_corner(rng):
    """Largest radicands, negative radicands and operand limits."""
    sin = rng.choice((-32768, 32767))
    tx = rng.randint(0, (1 << 17) - 1)
    nq = rng.randint(0, (1 << 17) - 1)
    corners = [
        ((1 << 33) - 1, (1 << 31) - 1),
        ((1 << 33) - 1, -(1 << 31)),
        (0, (1 << 31) - 1),
        (0, -(1 << 31)),
        (0, 0),
        ((1 << 33) - 1, 0),
    ]
    job = []
    for index in range(32):
        a, b = corners[index % len(corners)]
        job.append({"a": a, "b": b, "sin": sin, "tx": tx, "nq": nq})
    return job


def make_job(rng, kind):
    if kind == "random":
        job = job_random(rng)
    elif kind == "geometry":
        job = job_geometry(rng)
    elif kind == "targeted":
        job = job_targeted(rng, False)
    elif kind == "extreme":
        job = job_targeted(rng, True)
    else:
        job = job_corner(rng)
    loud = rng.random() < 0.3
    for element in job:
        element["apod"] = 255 if loud else random_apod(rng)
        if loud:
            element["taps"] = [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(8)]
        else:
            element["taps"] = random_taps(rng)
    return job


def hex_word(fields, digits):
    value = 0
    for width, field in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return f"{value:0{digits}x}"


def lane_stimulus(rng, delays):
    """Return (operand lines, tap lines, expected lines)."""
    operands = []
    taps = []
    expected = []
    kinds = ("random", "geometry", "targeted", "extreme", "corner")
    shifts = [0, 31, 1, 2, 5, 8, 11, 13, 16, 20, 30] + [rng.randint(0, 31) for _ in range(9)]
    steps = [0, 1, 65535, 32768] + [rng.randint(0, 65535) for _ in range(16)]

    def idle(phase_step, out_shift):
        operands.append(hex_word([
            (1, 0), (1, rng.randint(0, 1)), (1, rng.randint(0, 1)),
            (5, out_shift), (16, phase_step), (8, rng.randint(0, 255)),
            (17, rng.getrandbits(17)), (16, rng.getrandbits(16)),
            (17, rng.getrandbits(17)), (32, rng.getrandbits(32)),
            (33, rng.getrandbits(33))], 38))
        taps.append(f"{rng.getrandbits(192):048x}")

    for group in range(len(shifts)):
        out_shift = shifts[group]
        phase_step = steps[group]
        gaps_inside = group % 4 == 3
        for _ in range(rng.randint(24, 40)):
            job = make_job(rng, rng.choice(kinds))
            for index, element in enumerate(job):
                while gaps_inside and rng.random() < 0.1:
                    idle(phase_step, out_shift)
                operands.append(hex_word([
                    (1, 1), (1, int(index == 0)), (1, int(index == 31)),
                    (5, out_shift), (16, phase_step), (8, element["apod"]),
                    (17, element["tx"]), (16, element["sin"]), (17, element["nq"]),
                    (32, element["b"]), (33, element["a"])], 38))
                word = 0
                for j in reversed(range(8)):
                    i_sample, q_sample = element["taps"][j]
                    word = (word << 24) | ((q_sample & 0xFFF) << 12) | (i_sample & 0xFFF)
                taps.append(f"{word:048x}")
            sum_i, sum_q, clipped = beam_sum(job, phase_step, out_shift)
            due = len(operands) - 1 + delays["LANE_SUM_DELAY"]
            expected.append(hex_word([(32, due), (1, int(clipped)), (16, sum_i), (16, sum_q)], 17))
            while rng.random() < 0.2:
                idle(phase_step, out_shift)

        # The tables change only while the lane is empty
        for _ in range(delays["LANE_SUM_DELAY"] + 2):
            idle(phase_step, out_shift)
    return operands, taps, expected


def terms_stimulus(rng):
    inputs = []
    outputs = []
    for index in range(3000):
        valid = int(rng.random() < 0.8)
        side = rng.getrandbits(SIDE_BITS)
        if index < 8:
            n = (0, 8191, 8191, 0, 8191, 1, 4606, 8191)[index]
            x = (0, -32768, 32767, -32768, 0, -1, 32767, -1)[index]
        else:
            n = rng.randint(0, 8191)
            x = rng.randint(-32768, 32767)
        a, b = terms(n, x)
        inputs.append(hex_word([(1, valid), (SIDE_BITS, side), (13, n), (16, x)], 9))
        outputs.append(hex_word([(1, valid), (SIDE_BITS, side), (33, a), (32, b)], 18))
    return inputs, outputs


def tx_stimulus(rng):
    inputs = []
    outputs = []
    for index in range(3000):
        valid = int(rng.random() < 0.8)
        side = rng.getrandbits(SIDE_BITS)
        if index < 16:
            n = rng.choice((0, 8191))
            x = rng.choice((-32768, 32767, 0))
            sin = rng.choice((-32768, 32767, 0))
        else:
            n = rng.randint(0, 8191)
            x = rng.randint(-32768, 32767)
            sin = random_sin(rng)
        a, b = terms(n, x)
        dist = distance(a, b, sin)
        inputs.append(hex_word([(1, valid), (SIDE_BITS, side), (13, n), (16, x), (16, sin)], 13))
        outputs.append(hex_word([(1, valid), (SIDE_BITS, side), (17, dist)], 6))
    return inputs, outputs


def write(folder, name, lines):
    (folder / name).write_text("\n".join(lines) + "\n")


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    delays = package_delays()

    operands, taps, expected = lane_stimulus(rng, delays)
    write(folder, "lane_operands.hex", operands)
    write(folder, "lane_taps.hex", taps)
    write(folder, "lane_expected.hex", expected)

    inputs, outputs = terms_stimulus(rng)
    write(folder, "terms_inputs.hex", inputs)
    write(folder, "terms_expected.hex", outputs)

    inputs, outputs = tx_stimulus(rng)
    write(folder, "tx_inputs.hex", inputs)
    write(folder, "tx_expected.hex", outputs)

    write(folder, "carrier_expected.hex",
          [hex_word([(12, c), (12, s)], 6) for c, s in map(carrier, range(1024))])

    counts = [len(operands), len(expected), len(inputs)]
    write(folder, "counts.hex", [f"{count:08x}" for count in counts])

    print(f"lane: {len(operands)} cycles, {len(expected)} jobs")
    print("coverage: " + ", ".join(f"{name} {count}" for name, count in sorted(COVERAGE.items())))


if __name__ == "__main__":
    main()

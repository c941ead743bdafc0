#!/usr/bin/env python3
# ==============================================================================
# check_core.py: compares the core testbench's east stream with the model
# ==============================================================================

import json
import sys

FLAG_CUT       = 0x01
FLAG_DROPPED   = 0x20
TABLES_APPLIED = 1 << 26


def split_frames(beats):
    """Group (kind, data, part) beats into frames of header, pixels and trailer."""
    frames = []
    current = None
    for kind, data, part in beats:
        if kind == "H":
            current = {"header": data, "pixels": [], "trailer": None, "part": part}
            frames.append(current)
        elif current is None:
            frames.append({"header": None, "pixels": [], "trailer": data, "part": part})
        elif kind == "P":
            current["pixels"].append(data)
        elif kind == "T":
            current["trailer"] = data
            current = None
    return frames


def model_frames(segment):
    beats = []
    for user, last, data in segment["beats"]:
        beats.append(("H" if user else "T" if last else "P", data, 0))
    frames = split_frames(beats)
    for frame, record in zip(frames, segment["frames"]):
        frame["uncertain"] = bool(record[4])
    return frames


def compare_frame(name, got, want, allow, errors):
    # The first header after a host flush carries bit 26, which the model
    # without resets does not give
    header = want["header"] | (TABLES_APPLIED if got.get("after_host") else 0)
    if got["header"] != header:
        errors.append("%s: header %08x, expected %08x" % (name, got["header"], header))
        return
    trailer = got["trailer"]
    if trailer is None:
        errors.append("%s: no trailer" % name)
        return
    flags = trailer & 0xFF
    count = trailer >> 16
    if flags & FLAG_CUT:
        if count != len(got["pixels"]) and count != 0:
            errors.append("%s: cut trailer counts %d, %d sent" % (name, count, len(got["pixels"])))
        if got["pixels"] != want["pixels"][:len(got["pixels"])]:
            errors.append("%s: cut frame pixels differ from the model" % name)
        return
    if got["pixels"] != want["pixels"]:
        first = next(i for i, (a, b) in enumerate(zip(got["pixels"] + [None] * 99999, want["pixels"]))
                     if a != b)
        errors.append("%s: %d pixels, expected %d, first difference at beat %d"
                      % (name, len(got["pixels"]), len(want["pixels"]), first))
        return
    want_flags = want["trailer"] & 0xFF
    mask = allow | (FLAG_DROPPED if want.get("uncertain") else 0)
    if (flags | mask) != (want_flags | mask) or count != (want["trailer"] >> 16):
        errors.append("%s: trailer %08x, expected %08x" % (name, trailer, want["trailer"]))


def main():
    case, dump_path = sys.argv[1], sys.argv[2]
    name = case.rsplit("/", 1)[-1].rsplit(".", 1)[0]
    with open(case) as handle:
        expected = json.load(handle)
    beats = []
    part = 0
    host_cut = [False]
    host_due = False
    after_host = []
    starts = []
    cycles = 0
    credit = 0
    ignored = []
    with open(dump_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "FE":
                part += 1
                host_cut.append(False)
            elif words[0] == "HOST":
                host_cut[-1] = True
                host_due = True
            elif words[0] in ("H", "P", "T"):
                if words[0] == "H":
                    after_host.append(host_due)
                    host_due = False
                beats.append((words[0], int(words[1], 16), part))
            elif words[0] == "I":
                ignored.append(int(words[1], 16))
            elif words[0] == "S":
                starts.append((int(words[1]), int(words[2])))
            elif words[0] == "CYCLES":
                cycles = int(words[1])
            elif words[0] == "CREDIT":
                credit = int(words[1])

    errors = []
    segments = expected["segments"]
    all_frames = split_frames(beats)
    headers = iter(after_host)
    for frame in all_frames:
        frame["after_host"] = frame["header"] is not None and next(headers)
    for frame in all_frames:
        if frame["header"] is None:
            errors.append("%s: trailer %08x with no frame open" % (name, frame["trailer"]))
    parts = [[f for f in all_frames if f["part"] == index and f["header"] is not None]
             for index in range(part + 1)]
    if len(parts) != len(segments):
        errors.append("%d stream parts, %d segments" % (len(parts), len(segments)))
    frames_checked = 0
    for index, (got, segment) in enumerate(zip(parts, segments)):
        want = model_frames(segment)
        cut_ahead = index + 1 < len(parts)
        allow = FLAG_DROPPED if index > 0 else 0
        position = 0
        for number, frame in enumerate(got):
            label = "%s part %d frame %d" % (name, index, number)
            if position >= len(want):
                errors.append("%s: beyond the model's %d frames" % (label, len(want)))
                break
            cut = frame["trailer"] is not None and frame["trailer"] & FLAG_CUT
            if not cut and frame["trailer"] is None and cut_ahead and number == len(got) - 1:
                errors.append("%s: open at the flush with no trailer" % label)
            compare_frame(label, frame, want[position], allow if number == 0 else 0, errors)
            frames_checked += 1
            position += 1
        if not cut_ahead and not host_cut[index] and position != len(want):
            errors.append("%s part %d: %d frames, model %d" % (name, index, position, len(want)))
        if host_cut[index]:
            if not any(t & FLAG_CUT and t >> 16 == 0 for t in ignored):
                errors.append("%s: no cut trailer from the core after the host flush" % name)

    # Cycles a ping, from the starts of the throughput case's pings
    rate = ""
    if name == "throughput" and len(starts) >= 4:
        cells = segments[0]["frames"][0][1]
        span = starts[3][0] - starts[0][0]
        per_ping = span / 3.0
        rate = ", %.1f cycles a ping of %d cells, %.0f cells/s at 90 MHz" % (
            per_ping, cells, cells * 90e6 / per_ping)

    for error in errors[:20]:
        print("FAIL " + error)
    status = "passed" if not errors else "failed"
    waits = ", %d cycles waiting for output credit" % credit if credit else ""
    print("%-12s %s, %d frames, %d cycles%s%s" % (name, status, frames_checked, cycles, waits, rate))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()

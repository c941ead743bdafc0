#!/usr/bin/env python3
# ==============================================================================
# check_route.py: routed-stage slack and router DRC of bayard_bf
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

HEADER = ["scene", "setup_wns", "hold_wns", "gate_setup", "gate_hold", "gates"]
MODES = ("shift", "capture")
CORNERS = ("slow", "fast")


class CannotRun(Exception):
    pass


def read_scenes(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != HEADER:
        raise CannotRun("%s: no scene table at the top" % path)
    scenes = {}
    for line in lines[1:]:
        if not line.strip():
            break
        words = line.split()
        if len(words) != len(HEADER):
            raise CannotRun("%s: unparsed line %r" % (path, line))
        try:
            scenes[words[0]] = {name: float(value) for name, value in zip(HEADER[1:], words[1:])}
        except ValueError:
            raise CannotRun("%s: unparsed line %r" % (path, line))
    wanted = list(CORNERS) + ["%s_%s" % (mode, corner) for mode in MODES for corner in CORNERS]
    missing = [scene for scene in wanted if scene not in scenes]
    if missing:
        raise CannotRun("%s: no figures for %s" % (path, ", ".join(missing)))
    return scenes


def read_pending(path):
    keys = set()
    if Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Hold the routed stage to zero slack and no router DRC.")
    parser.add_argument("--timing", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        scenes = read_scenes(args.timing)
        if not Path(args.drc).is_file():
            raise CannotRun("cannot read %s" % args.drc)
        violations = len(re.findall(r"violation type", Path(args.drc).read_text(), re.IGNORECASE))
    except (CannotRun, OSError) as error:
        print("check_route: cannot run: %s" % error)
        return 2

    pending = read_pending(args.pending)
    failures = 0
    print("%-14s %10s %10s %s" % ("scene", "setup_wns", "hold_wns", "result"))
    for name, figures in scenes.items():
        misses = [kind for kind in ("setup", "hold") if figures["%s_wns" % kind] < 0.0]
        listed = [kind for kind in misses if "route_%s_%s" % (name, kind) in pending]
        result = "ok" if not misses else ("MISS, listed" if len(listed) == len(misses) else "MISS")
        failures += len(misses) - len(listed)
        print("%-14s %10.3f %10.3f %s" % (name, figures["setup_wns"], figures["hold_wns"], result))
    drc_listed = "route_drc" in pending
    print("router DRC violations %d%s" % (violations, ", listed" if violations and drc_listed else ""))
    if violations and not drc_listed:
        failures += 1
    print("check_route: %s" % ("PASS" if not failures else "FAIL, %d misses" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

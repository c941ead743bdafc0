#!/usr/bin/env python3
# ==============================================================================
# bench_negative.py: bench runs that must end in BENCH FAIL
# ==============================================================================

import argparse
import concurrent.futures
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

TIME_LIMIT = 600
VERDICT    = re.compile(r"^(BENCH |%Error)")


class CannotRun(Exception):
    pass


# ==============================================================================
# Run list
# ==============================================================================

def read_runs(path, faults, period):
    if not path.is_file():
        raise CannotRun("%s cannot be read" % path)
    runs = []
    kept_for_other_periods = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = [field.strip() for field in text.split("|")]
        if len(fields) not in (3, 4) or not all(fields):
            raise CannotRun("%s line %d is not VARIANT | PLUSARGS | MESSAGE [| PERIOD]" % (path, number))
        variant, plusargs, message = fields[:3]
        if len(fields) == 4:
            try:
                only = float(fields[3])
            except ValueError:
                raise CannotRun("%s line %d: period %s is no number" % (path, number, fields[3]))
            if variant != "rtl" and variant not in faults:
                raise CannotRun("%s line %d names %s, which has no fault patch" % (path, number, variant))
            if abs(only - float(period)) > 1e-6:
                kept_for_other_periods.add(variant)
                continue
        if variant != "rtl" and variant not in faults:
            raise CannotRun("%s line %d names %s, which has no fault patch" % (path, number, variant))
        if re.search(r"\+(cases|period_ns)=", plusargs):
            raise CannotRun("%s line %d sets +cases or +period_ns, which the runner sets" % (path, number))
        runs.append((variant, plusargs, message))
    if not runs:
        raise CannotRun("%s lists no run" % path)
    unused = sorted(set(faults) - {run[0] for run in runs} - kept_for_other_periods)
    if unused:
        raise CannotRun("no run for fault %s" % ", ".join(unused))
    return runs


# ==============================================================================
# One run
# ==============================================================================

def log_name(variant, plusargs):
    return variant + re.sub(r"[^A-Za-z0-9_=.-]", "_", " " + plusargs).replace(" ", "_") + ".log"


def run_one(run, options):
    variant, plusargs, message = run
    if variant == "rtl":
        bench = options.bench
        cases = Path("tests/cases")
    else:
        bench = options.folder / variant / "bench"
        cases = options.folder / variant / "src" / "tests" / "cases"
    log = options.folder / "logs" / log_name(variant, plusargs)
    command = [str(bench)] + shlex.split(plusargs) + ["+cases=%s" % cases, "+period_ns=%s" % options.period]

    verdict = None
    try:
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT, check=False)
    except subprocess.TimeoutExpired:
        verdict = "no verdict within %d s" % TIME_LIMIT
    except OSError as error:
        verdict = "no verdict, %s" % error
    if verdict is None:
        for line in log.read_text(errors="replace").splitlines():
            if VERDICT.match(line):
                verdict = line.strip()
                break
        else:
            verdict = "no verdict"

    passed = verdict.startswith("BENCH FAIL") and message in verdict
    if passed:
        return "pass: %s %s fails as expected: %s" % (variant, plusargs, verdict), True
    return "FAIL: %s %s ended with: %s (log %s)" % (variant, plusargs, verdict, log), False


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", type=Path, required=True)
    parser.add_argument("--faults", type=Path, required=True)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    try:
        faults = sorted(patch.stem for patch in options.faults.glob("*.patch"))
        runs = read_runs(options.list, faults, options.period)
    except CannotRun as error:
        print("bench-negative: FAIL, %s" % error)
        return 1

    (options.folder / "logs").mkdir(parents=True, exist_ok=True)
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda run: run_one(run, options), runs))

    for line, _ in results:
        print(line)
    failures = sum(1 for _, passed in results if not passed)
    print("%d of %d runs ended in BENCH FAIL with their message (%d faults), %.0f s"
          % (len(runs) - failures, len(runs), len(faults), time.time() - start))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

# ==============================================================================
# release_differences.py: listed differences between two releases' views
# ==============================================================================

import re
from pathlib import Path

VIEWS = ("lef", "liberty", "sdc")
CHANGES = ("changed", "added", "removed")


class ListError(Exception):
    pass


# A bus range in the pin column, scan_in[0:15], stands for each of its bits.
def expand(name):
    bus = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if not bus:
        return [name]
    low, high = sorted((int(bus.group(2)), int(bus.group(3))))
    return ["%s[%d]" % (bus.group(1), index) for index in range(low, high + 1)]


# One difference a line: view, pin, figure, layer ("-" for none) and change.
# The constraints (sdc) give the port, clock or path, the command and its
# switches joined by slashes, and the constraint file's name.
def read_expected(path):
    path = Path(path)
    if not path.is_file():
        raise ListError("cannot read %s" % path)
    entries = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 5 or words[0] not in VIEWS or words[4] not in CHANGES:
            raise ListError("%s line %d: not 'view pin figure layer change': %s" % (path, number, line.strip()))
        for pin in expand(words[1]):
            entry = (words[0], pin) + tuple(words[2:])
            if entry in entries:
                raise ListError("%s line %d: listed twice: %s" % (path, number, line.strip()))
            entries.add(entry)
    return entries


def entry_text(entry, view=True):
    kind, pin, figure, layer, change = entry
    return " ".join(([kind] if view else []) + [pin, figure] + ([] if layer == "-" else [layer]) + [change])


# Differences found, keyed as the list's entries, against those listed for
# the view: (expected ones found, unexpected ones, listed ones not found).
def match(listed, view, found):
    listed = {entry for entry in listed if entry[0] == view}
    expected = sorted(key for key in found if key in listed)
    unexpected = sorted(key for key in found if key not in listed)
    missing = sorted(listed - set(found))
    return expected, unexpected, missing

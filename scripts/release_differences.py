# ==============================================================================
# release_differences.py: listed differences between two releases' views
# ==============================================================================

from pathlib import Path

VIEWS = ("lef", "liberty")
CHANGES = ("changed", "added", "removed")


class ListError(Exception):
    pass


# One difference a line: view, pin, figure, layer ("-" for none) and change.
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
        entry = tuple(words)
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

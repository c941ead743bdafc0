#!/usr/bin/env python3
# ==============================================================================
# liberty_variant.py: a timing model with one planted fault
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

from compare_liberty import CannotRun, read_liberty


def find_pin(group, name):
    for child in group.groups:
        if child.kind in ("pin", "bus") and name in child.names:
            return child
        found = find_pin(child, name)
        if found:
            return found
    return None


def find_arc(root, pin_name, timing_type, index):
    pin = find_pin(root, pin_name)
    if pin is None:
        raise CannotRun("no pin %s" % pin_name)
    arcs = [arc for arc in pin.children("timing") if arc.value("timing_type", "combinational") == timing_type]
    if len(arcs) < index:
        raise CannotRun("pin %s has %d %s arcs, not %d" % (pin_name, len(arcs), timing_type, index))
    return arcs[index - 1]


def main():
    parser = argparse.ArgumentParser(
        description="Write a timing model with one arc removed or retyped, or one pin's capacitance moved.")
    parser.add_argument("model")
    parser.add_argument("-o", "--output", required=True)
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--drop-arc", nargs=3, metavar=("PIN", "TYPE", "INDEX"),
                        help="remove the INDEX-th timing group of PIN with this timing_type")
    change.add_argument("--timing-type", nargs=4, metavar=("PIN", "TYPE", "INDEX", "NEW"),
                        help="give the INDEX-th timing group of PIN with this timing_type another one")
    change.add_argument("--capacitance", nargs=2, metavar=("PIN", "PF"),
                        help="add PF to each capacitance attribute of PIN")
    change.add_argument("--truncate", type=int, metavar="LINES", help="keep only the first LINES lines")
    args = parser.parse_args()

    try:
        root = read_liberty(args.model)
    except CannotRun as error:
        print("liberty_variant: %s" % error)
        return 2
    lines = Path(args.model).read_text().splitlines(keepends=True)

    try:
        if args.drop_arc:
            pin, timing_type, index = args.drop_arc
            arc = find_arc(root, pin, timing_type, int(index))
            if not re.match(r"\s*timing\s*\(", lines[arc.line - 1]) or lines[arc.end_line - 1].strip() != "}":
                raise CannotRun("the timing group of %s on line %d shares its lines" % (pin, arc.line))
            del lines[arc.line - 1:arc.end_line]
        elif args.timing_type:
            pin, timing_type, index, new_type = args.timing_type
            arc = find_arc(root, pin, timing_type, int(index))
            line = arc.value_line("timing_type") - 1
            lines[line], count = re.subn(r"(timing_type\s*:\s*)%s\b" % timing_type, r"\g<1>" + new_type, lines[line])
            if count != 1:
                raise CannotRun("line %d holds no timing_type %s" % (line + 1, timing_type))
        elif args.capacitance:
            name, delta = args.capacitance
            pin = find_pin(root, name)
            if pin is None:
                raise CannotRun("no pin %s" % name)
            changed = 0
            for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
                line = pin.value_line(attribute)
                if line is None:
                    continue
                value = float(pin.value(attribute)) + float(delta)
                lines[line - 1], count = re.subn(r"(\b%s\s*:\s*)[-+\d.eE]+" % attribute,
                                                 r"\g<1>%.6g" % value, lines[line - 1])
                changed += count
            if not changed:
                raise CannotRun("pin %s has no capacitance" % name)
        else:
            lines = lines[:args.truncate]
    except CannotRun as error:
        print("liberty_variant: %s" % error)
        return 2

    Path(args.output).write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

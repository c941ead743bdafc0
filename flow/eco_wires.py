#!/usr/bin/env python3
# ==============================================================================
# eco_wires.py: wires of the metal-only ECO's nets in the DEF
# ==============================================================================
"""Trim the wires of the nets that the ECO splits, and splice the routes of
the scratch session back into the full layout.

    eco_wires.py trim   JOBS CONNECTED.def TRIMMED.def REPORT
    eco_wires.py splice JOBS TRIMMED.def ROUTED.def FINAL.def REPORT
    eco_wires.py compare JOBS BASE.def FINAL.def REPORT
"""

import os
import re
import sys
from collections import defaultdict

# Bottom and top metal of each cut layer's vias, by via name prefix
VIA_LAYERS = {
    "Via1": ("Metal1", "Metal2"),
    "Via2": ("Metal2", "Metal3"),
    "Via3": ("Metal3", "Metal4"),
    "Via4": ("Metal4", "Metal5"),
    "TopVia1": ("Metal5", "TopMetal1"),
    "TopVia2": ("TopMetal1", "TopMetal2"),
}


class CannotRun(Exception):
    pass


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix + "_") or name == prefix:
            return layers
    raise CannotRun("unknown via %s" % name)


# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

def read_jobs(path):
    jobs = {"whole": [], "cut": [], "break": [], "stub": [], "pin": {}, "left": {}, "width": {}, "via": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if not fields or not fields[0]:
                continue
            kind = fields[0]
            if kind == "whole" and len(fields) == 2:
                jobs["whole"].append(fields[1])
            elif kind == "cut" and len(fields) >= 4:
                jobs["cut"].append((fields[1], fields[2], fields[3:]))
            elif kind == "break" and len(fields) == 5:
                jobs["break"].append((fields[1], fields[2], int(fields[3]), int(fields[4])))
            elif kind == "stub" and len(fields) == 6:
                jobs["stub"].append(tuple(fields[1:]))
            elif kind == "width" and len(fields) == 3:
                jobs["width"][fields[1]] = int(fields[2])
            elif kind == "via" and len(fields) == 7:
                jobs["via"].setdefault(fields[1], []).append(
                    (fields[2], tuple(int(value) for value in fields[3:7])))
            elif kind in ("pin", "left") and len(fields) == 8:
                jobs[kind].setdefault(fields[1], []).append(
                    (fields[2], tuple(int(value) for value in fields[3:7]), fields[7]))
            else:
                raise CannotRun("%s:%d: cannot read %r" % (path, number, line.rstrip()))
    return jobs


# ------------------------------------------------------------------------------
# DEF nets
# ------------------------------------------------------------------------------

NET_START = re.compile(r"^    - (\S+)")


def split_def(path):
    """Lines before NETS, the nets as {name: [lines]} in order, lines after."""
    with open(path) as handle:
        lines = handle.readlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        raise CannotRun("%s has no NETS section" % path)
    nets = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if match:
            current = match.group(1)
            if current in nets:
                raise CannotRun("net %s twice in %s" % (current, path))
            nets[current] = [line]
            order.append(current)
        elif current is None:
            raise CannotRun("%s: text before the first net: %r" % (path, line))
        else:
            nets[current].append(line)
    return lines[:start + 1], nets, order, lines[end:]


def net_parts(lines):
    """Head lines (name, connections, properties) and routing elements."""
    text = "".join(lines).rstrip()
    if not text.endswith(";"):
        raise CannotRun("net does not end with ';': %s" % text[:80])
    text = text[:-1]
    # Routing that the ECO's steps do not handle stops them.
    unhandled = re.search(r"\+ (FIXED|COVER|SHIELD|NOSHIELD)\b|NONDEFAULTRULE|TAPER", text)
    if unhandled:
        raise CannotRun("%s in net %s is not handled" % (unhandled.group(0), text.split()[1]))
    match = re.search(r"\+ ROUTED ", text)
    if not match:
        return text, []
    head = text[:match.start()]
    tail = text[match.end():]
    # Properties after the routing, such as + USE, stay with the head.
    extra = re.search(r"\s\+ (?!ROUTED)\w+", tail)
    if extra:
        head = head + " " + tail[extra.start():].strip()
        tail = tail[:extra.start()]
    elements = [part.strip() for part in re.split(r"\s+NEW\s+", " " + tail.strip()) if part.strip()]
    return head, [parse_element(element) for element in elements]


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def parse_element(text):
    tokens = text.split(None, 1)
    layer = tokens[0]
    rest = tokens[1] if len(tokens) > 1 else ""
    element = {"text": text, "layer": layer, "points": [], "via": None, "rect": None}
    previous = None
    position = 0
    rest = rest.strip()
    while position < len(rest):
        chunk = rest[position:]
        match = POINT.match(chunk)
        if match:
            if match.group(3) is not None:
                raise CannotRun("an extension value is not handled: %r" % text)
            x, y = match.group(1), match.group(2)
            if x == "*":
                x = previous[0]
            if y == "*":
                y = previous[1]
            previous = (int(x), int(y))
            element["points"].append(previous)
            position += match.end()
        elif chunk.startswith("RECT"):
            rect = re.match(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", chunk)
            if not rect:
                raise CannotRun("cannot read %r" % text)
            element["rect"] = tuple(int(value) for value in rect.groups())
            position += rect.end()
        else:
            name = re.match(r"(\S+)", chunk).group(1)
            if name in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                raise CannotRun("routing keyword %s not handled in %r" % (name, text))
            if element["via"] is not None:
                raise CannotRun("two vias in %r" % text)
            via_layers(name)
            element["via"] = name
            position += len(name)
        while position < len(rest) and rest[position].isspace():
            position += 1
    if not element["points"]:
        raise CannotRun("no point in %r" % text)
    return element


def element_nodes(element):
    """(layer, x, y) nodes that an element touches."""
    nodes = [(element["layer"], x, y) for x, y in element["points"]]
    if element["via"]:
        x, y = element["points"][-1]
        bottom, top = via_layers(element["via"])
        nodes.append((bottom, x, y))
        nodes.append((top, x, y))
    return nodes


def element_edges(element):
    """Pairs of nodes joined by the element's segments and via."""
    edges = []
    points = element["points"]
    for a, b in zip(points, points[1:]):
        edges.append(((element["layer"],) + a, (element["layer"],) + b))
    if element["via"]:
        x, y = points[-1]
        bottom, top = via_layers(element["via"])
        edges.append(((element["layer"], x, y), (bottom, x, y)))
        edges.append(((bottom, x, y), (top, x, y)))
    return edges


def on_segment(node, a, b):
    if node[0] != a[0]:
        return False
    x, y = node[1], node[2]
    if a[1] == b[1] == x:
        return min(a[2], b[2]) <= y <= max(a[2], b[2])
    if a[2] == b[2] == y:
        return min(a[1], b[1]) <= x <= max(a[1], b[1])
    return False


def element_shapes(element, jobs):
    """Rectangles (layer, box) of an element: segments with their half
    width beyond each end, patches, and the via's own boxes."""
    shapes = []
    layer = element["layer"]
    points = element["points"]
    if len(points) > 1:
        if layer not in jobs["width"]:
            raise CannotRun("no wire width of %s" % layer)
        half = jobs["width"][layer] // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            shapes.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
    if element["rect"] is not None:
        x, y = points[0]
        dx0, dy0, dx1, dy1 = element["rect"]
        shapes.append((layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
    if element["via"]:
        if element["via"] not in jobs["via"]:
            raise CannotRun("no geometry of via %s" % element["via"])
        x, y = points[-1]
        for via_layer, (a0, b0, a1, b1) in jobs["via"][element["via"]]:
            shapes.append((via_layer, (x + a0, y + b0, x + a1, y + b1)))
    return shapes


def overlaps(shape, other):
    (layer, (a0, b0, a1, b1)), (other_layer, (c0, d0, c1, d1)) = shape, other
    return layer == other_layer and a0 <= c1 and c0 <= a1 and b0 <= d1 and d0 <= b1


def joined(elements, part, groups):
    """Whether the kept elements join every terminal group in one piece."""
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    kept = [elements[index] for index in sorted(part)]
    for a, b, _ in wire_edges(kept):
        parent[find(a)] = find(b)
    roots = set()
    for group in groups:
        reached = {find(node) for node in group if node in parent}
        if not reached:
            return False
        roots |= reached
    return len(roots) == 1


def in_box(node, layer, box, margin=0):
    return (node[0] == layer and box[0] - margin <= node[1] <= box[2] + margin
            and box[1] - margin <= node[2] <= box[3] + margin)


def terminal_nodes(elements, terminal, pins):
    """Wire nodes that land on a terminal: a pin's shapes or an anchor point."""
    if terminal.startswith("ANCHOR/"):
        _, layer, x, y = terminal.split("/")
        shapes = [(layer, (int(x), int(y), int(x), int(y)))]
    else:
        if terminal not in pins:
            raise CannotRun("no geometry for pin %s" % terminal)
        shapes = [(layer, box) for layer, box, _ in pins[terminal]]
    found = set()
    for element in elements:
        for node in element_nodes(element):
            if any(in_box(node, layer, box) for layer, box in shapes):
                found.add(node)
    return found


def wire_edges(elements):
    """Edges between wire nodes, each with its element, segments split where
    another node lies on them."""
    nodes = set()
    for element in elements:
        nodes.update(element_nodes(element))
    edges = []
    for index, element in enumerate(elements):
        if element["rect"] is not None and not element["via"] and len(element["points"]) == 1:
            continue
        for a, b in element_edges(element):
            if a == b:
                continue
            if a[0] != b[0]:
                edges.append((a, b, index))
                continue
            inner = sorted((node for node in nodes if node not in (a, b) and on_segment(node, a, b)),
                           key=lambda node: abs(node[1] - a[1]) + abs(node[2] - a[2]))
            chain = [a] + inner + [b]
            for first, second in zip(chain, chain[1:]):
                edges.append((first, second, index))
    return edges


def steiner_part(elements, terminals):
    """Elements on the paths between the terminals: wire nodes of degree one
    that hold no terminal are pruned until none is left."""
    if len([group for group in terminals if group]) < 2:
        return set()
    anchored = set().union(*terminals)
    edges = set(range(len(wire_edges(elements))))
    listed = wire_edges(elements)
    changed = True
    while changed:
        changed = False
        degree = defaultdict(int)
        for edge in edges:
            a, b, _ = listed[edge]
            degree[a] += 1
            degree[b] += 1
        for edge in list(edges):
            a, b, _ = listed[edge]
            if (degree[a] == 1 and a not in anchored) or (degree[b] == 1 and b not in anchored):
                edges.discard(edge)
                changed = True
    kept_nodes = set()
    keep = set()
    for edge in edges:
        a, b, index = listed[edge]
        keep.add(index)
        kept_nodes.update((a, b))
    # A patch stays where its node stays.
    for index, element in enumerate(elements):
        if element["rect"] is not None and not element["via"] and len(element["points"]) == 1:
            if (element["layer"],) + element["points"][0] in kept_nodes:
                keep.add(index)
    return keep


def element_text(element, first):
    return ("      + ROUTED " if first else "      NEW ") + element["text"]


def net_lines(head, elements):
    head = head.rstrip()
    if not elements:
        return [head + " ;\n"]
    lines = [head + "\n"]
    for index, element in enumerate(elements):
        lines.append(element_text(element, index == 0) + "\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


# ------------------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------------------

def trim(jobs_path, source, target, report_path):
    jobs = read_jobs(jobs_path)
    before, nets, order, after = split_def(source)
    report = []
    removed = defaultdict(list)
    given = defaultdict(list)
    whole = list(jobs["whole"])

    cuts = defaultdict(list)
    for old, owner, terminals in jobs["cut"]:
        cuts[old].append((owner, terminals))
    breaks = defaultdict(list)
    for old, via, x, y in jobs["break"]:
        breaks[old].append((via, x, y))

    for old, owners in cuts.items():
        if old not in nets:
            raise CannotRun("no net %s to cut" % old)
        head, elements = net_parts(nets[old])
        for via, x, y in breaks.get(old, []):
            hits = [i for i, e in enumerate(elements) if e["via"] == via and e["points"][-1] == (x, y)
                    and len(e["points"]) == 1]
            if len(hits) != 1:
                raise CannotRun("net %s has %d vias %s at %d %d" % (old, len(hits), via, x, y))
            removed[old].append(elements[hits[0]])
            elements = [e for i, e in enumerate(elements) if i != hits[0]]
        kept = set()
        for owner, terminals in owners:
            groups = [terminal_nodes(elements, terminal, jobs["pin"]) for terminal in terminals]
            for terminal, group in zip(terminals, groups):
                if not group and len(terminals) > 1:
                    raise CannotRun("net %s: no wire reaches %s" % (old, terminal))
            part = steiner_part(elements, groups)
            # A kept wire on a pin that left the net, or on a pin that joined
            # it later, would short that pin to this wire.
            left = [(terminal, shapes) for terminal, shapes in jobs["left"].items()
                    if any(net == old for _, _, net in shapes)]
            crossing = sorted({terminal for terminal, pin_shapes in left for index in part
                               for shape in element_shapes(elements[index], jobs)
                               for layer, box, _ in pin_shapes if overlaps(shape, (layer, box))})
            if crossing and re.match(r"spare_\d+_tie", old):
                report.append("%s: wires pass over %s, routed whole" % (old, ", ".join(crossing)))
                whole.append(owner)
                part = set()
            elif crossing:
                raise CannotRun("net %s: the wires kept for %s touch %s" % (old, owner, ", ".join(crossing)))
            if part and not joined(elements, part, groups):
                raise CannotRun("net %s: the wires kept for %s do not join all of %s" % (old, owner, ", ".join(terminals)))
            if part & kept:
                raise CannotRun("net %s: owners share wires" % old)
            kept |= part
            given[owner].extend(elements[i] for i in sorted(part))
            report.append("%s: %d of %d wire elements to %s" % (old, len(part), len(elements), owner))
        for index, element in enumerate(elements):
            if index not in kept:
                removed[old].append(element)
        nets[old] = net_lines(head, [])

    for owner, elements in given.items():
        if owner not in nets:
            raise CannotRun("no net %s to take wires" % owner)
        head, existing = net_parts(nets[owner])
        nets[owner] = net_lines(head, existing + elements)

    with open(target, "w") as handle:
        handle.writelines(before)
        for name in order:
            handle.writelines(nets[name])
        handle.writelines(after)

    with open(os.path.join(os.path.dirname(target), "eco_whole.txt"), "w") as handle:
        for name in whole:
            handle.write(name + "\n")

    with open(report_path, "w") as handle:
        handle.write("Wires split\n")
        for line in report:
            handle.write("  %s\n" % line)
        handle.write("\nWire elements removed\n")
        for old, elements in removed.items():
            for element in elements:
                handle.write("  %s  %s\n" % (old, element["text"]))


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

def splice(jobs_path, trimmed, routed, target, report_path):
    jobs = read_jobs(jobs_path)
    before, nets, order, after = split_def(trimmed)
    _, routed_nets, _, _ = split_def(routed)

    stub_nets = {}
    for stub in jobs["stub"]:
        name = stub[0]
        stub_nets.setdefault(name, "eco_stub_%d" % len(stub_nets))

    with open(os.path.join(os.path.dirname(trimmed), "eco_whole.txt")) as handle:
        whole = [line.strip() for line in handle if line.strip()]
    added = {}
    for name in whole:
        if name not in routed_nets:
            raise CannotRun("net %s was not routed" % name)
        _, elements = net_parts(routed_nets[name])
        head, existing = net_parts(nets[name])
        if existing:
            raise CannotRun("net %s routed whole still has wires" % name)
        nets[name] = net_lines(head, elements)
        added[name] = elements
    for name, stub in stub_nets.items():
        if stub not in routed_nets:
            raise CannotRun("stub %s of %s was not routed" % (stub, name))
        _, elements = net_parts(routed_nets[stub])
        if not elements:
            raise CannotRun("stub %s of %s has no wires" % (stub, name))
        head, existing = net_parts(nets[name])
        nets[name] = net_lines(head, existing + elements)
        added[name] = elements

    with open(target, "w") as handle:
        handle.writelines(before)
        for name in order:
            handle.writelines(nets[name])
        handle.writelines(after)

    with open(report_path, "w") as handle:
        handle.write("Wire elements added\n")
        for name, elements in added.items():
            for element in elements:
                handle.write("  %s  %s\n" % (name, element["text"]))


# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------

def element_layers(element):
    layers = [element["layer"]] if not (element["via"] and len(element["points"]) == 1) else []
    if element["via"]:
        layers.append(element["via"].split("_")[0])
    return layers


def compare(jobs_path, base, final, report_path):
    """The ECO's layout against its base: every section but the nets equal,
    and only the ECO's own nets changed."""
    jobs = read_jobs(jobs_path)
    allowed = set(jobs["whole"]) | {stub[0] for stub in jobs["stub"]} | {cut[0] for cut in jobs["cut"]} \
        | {cut[1] for cut in jobs["cut"]}
    with open(os.path.join(os.path.dirname(final), "eco_whole.txt")) as handle:
        allowed |= {line.strip() for line in handle if line.strip()}
    base_before, base_nets, base_order, base_after = split_def(base)
    final_before, final_nets, final_order, final_after = split_def(final)
    misses = []

    def without_count(lines):
        return [line for line in lines if not line.startswith("NETS ")]

    if without_count(base_before) != without_count(final_before):
        misses.append("sections ahead of the nets differ")
    if base_after != final_after:
        misses.append("sections after the nets differ")

    added = defaultdict(int)
    removed = defaultdict(int)
    rerouted = []
    joined = []
    for name in final_order:
        if name not in base_nets:
            if name not in allowed:
                misses.append("new net %s is not the ECO's" % name)
            head, elements = net_parts(final_nets[name])
            for element in elements:
                for layer in element_layers(element):
                    added[layer] += 1
            rerouted.append(name)
            continue
        if base_nets[name] == final_nets[name]:
            continue
        if name not in allowed:
            misses.append("net %s changed but is not the ECO's" % name)
        base_head, base_elements = net_parts(base_nets[name])
        final_head, final_elements = net_parts(final_nets[name])
        if base_head != final_head:
            joined.append(name)
        old = defaultdict(int)
        for element in base_elements:
            old[element["text"]] += 1
        new = defaultdict(int)
        for element in final_elements:
            new[element["text"]] += 1
        changed = False
        for element in base_elements:
            if new[element["text"]] > 0:
                new[element["text"]] -= 1
            else:
                changed = True
                for layer in element_layers(element):
                    removed[layer] += 1
        for element in final_elements:
            if old[element["text"]] > 0:
                old[element["text"]] -= 1
            else:
                changed = True
                for layer in element_layers(element):
                    added[layer] += 1
        if changed:
            rerouted.append(name)
    for name in base_order:
        if name not in final_nets:
            misses.append("net %s removed" % name)

    # Each ECO net changed only as its job allows: a net that only gains a
    # stub keeps every wire it had, and a split net loses exactly the wires
    # that the trim step reported removed.
    with open(os.path.join(os.path.dirname(final), "eco_whole.txt")) as handle:
        whole = {line.strip() for line in handle if line.strip()}
    cut_owners = defaultdict(set)
    for old, owner, _ in jobs["cut"]:
        cut_owners[old].add(owner)
    owners = set().union(*cut_owners.values()) if cut_owners else set()
    trimmed = defaultdict(lambda: defaultdict(int))
    with open(os.path.join(os.path.dirname(final), "trim.rpt")) as handle:
        listed = False
        for line in handle:
            if line.startswith("Wire elements removed"):
                listed = True
                continue
            if listed and line.strip():
                name, text = line.strip().split("  ", 1)
                trimmed[name][text] += 1

    def texts(nets, names):
        count = defaultdict(int)
        for name in names:
            if name in nets:
                for element in net_parts(nets[name])[1]:
                    count[element["text"]] += 1
        return count

    for name in {stub[0] for stub in jobs["stub"]} - set(cut_owners) - owners - whole:
        kept = texts(final_nets, [name])
        lost = [text for text, count in texts(base_nets, [name]).items() if kept[text] < count]
        if lost:
            misses.append("stub net %s lost %d of its wires, first %s" % (name, len(lost), lost[0]))
    for old, names in cut_owners.items():
        if old in whole or names & whole:
            continue
        kept = texts(final_nets, {old} | names)
        gone = defaultdict(int)
        for text, count in texts(base_nets, [old]).items():
            if kept[text] < count:
                gone[text] = count - kept[text]
        if dict(gone) != dict(trimmed[old]):
            misses.append("split net %s lost other wires than the trim step removed" % old)

    # Masks follow the shapes, whichever net owns them: a wire handed to a
    # new net changes none.
    added = defaultdict(int)
    removed = defaultdict(int)
    shapes = defaultdict(int)
    for name in set(rerouted) | set(joined):
        if name in base_nets:
            for element in net_parts(base_nets[name])[1]:
                shapes[element["text"]] -= 1
        for element in net_parts(final_nets[name])[1]:
            shapes[element["text"]] += 1
    for text, count in shapes.items():
        if count == 0:
            continue
        for layer in element_layers(parse_element(text)):
            if count > 0:
                added[layer] += count
            else:
                removed[layer] -= count

    with open(report_path, "w") as handle:
        handle.write("nets_connections_changed  %d\n" % len(joined))
        handle.write("nets_rerouted             %d\n" % len(rerouted))
        handle.write("masks_changed             %s\n" % " ".join(sorted(set(added) | set(removed))))
        handle.write("\nShapes added and removed by layer\n")
        for layer in sorted(set(added) | set(removed)):
            handle.write("  %-10s %5d added %5d removed\n" % (layer, added[layer], removed[layer]))
        handle.write("\nNets rerouted\n")
        for name in rerouted:
            handle.write("  %s\n" % name)
        handle.write("\nFaults\n")
        for miss in misses:
            handle.write("  %s\n" % miss)
        handle.write("verdict %s\n" % ("FAIL" if misses else "PASS"))
    if misses:
        raise CannotRun("; ".join(misses[:5]))


def main(argv):
    try:
        if len(argv) == 6 and argv[1] == "trim":
            trim(*argv[2:])
        elif len(argv) == 7 and argv[1] == "splice":
            splice(*argv[2:])
        elif len(argv) == 6 and argv[1] == "compare":
            compare(*argv[2:])
        else:
            print(__doc__)
            return 2
    except CannotRun as error:
        print("eco_wires: %s" % error, file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

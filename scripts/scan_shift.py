#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py: scan chain trace and shift simulation of bayard_bf
# ==============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CHAINS = 16
OUTPUT_PINS_OF_MACROS = re.compile(r"_DOUT")


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def group_body(text, start):
    """Text between the brace that opens at or after start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise CannotRun("unbalanced Liberty group")


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def read_liberty(path, wanted):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        name = match.group(1)
        if name not in wanted:
            continue
        body = group_body(text, match.end())
        cell = {"pins": {}, "ff": None, "gate": attribute(body, "clock_gating_integrated_cell")}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
            pin_body = group_body(body, pin.end())
            cell["pins"][pin.group(1)] = (
                attribute(pin_body, "direction"),
                attribute(pin_body, "function") or attribute(pin_body, "state_function"),
            )
        ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
        if ff:
            ff_body = group_body(body, ff.end())
            cell["ff"] = {
                "state": ff.group(1),
                "inverse": ff.group(2),
                "clock": attribute(ff_body, "clocked_on"),
                "next": attribute(ff_body, "next_state"),
                "clear": attribute(ff_body, "clear"),
                "preset": attribute(ff_body, "preset"),
            }
        if re.search(r"\blatch\s*\(", body) and not cell["gate"]:
            raise CannotRun("latch cell %s has no model here" % name)
        cells[name] = cell
    return cells


def parse_expression(expression):
    """Liberty Boolean expression as a tree of tuples: ("not", a),
    ("and", a, b), ("or", a, b), ("xor", a, b), a pin name, 0 or 1."""
    tokens = re.findall(r"\w+|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            result = either()
            if take() != ")":
                raise CannotRun("unbalanced expression %r" % expression)
        elif token in ("0", "1"):
            result = int(token)
        elif re.fullmatch(r"\w+", token or ""):
            result = token
        else:
            raise CannotRun("cannot read expression %r" % expression)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def both():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, primary())
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = ("xor", result, both())
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, exclusive())
        return result

    result = either()
    if peek() is not None:
        raise CannotRun("cannot read expression %r" % expression)
    return result


def verilog_expression(expression):
    """Liberty Boolean expression as a parenthesized Verilog expression."""
    operators = {"and": "&", "or": "|", "xor": "^"}

    def text(tree):
        if isinstance(tree, int):
            return "1'b%d" % tree
        if isinstance(tree, str):
            return tree
        if tree[0] == "not":
            return "(~%s)" % text(tree[1])
        return "(%s %s %s)" % (text(tree[1]), operators[tree[0]], text(tree[2]))

    return text(parse_expression(expression))


def cell_model(name, cell):
    """Verilog model of one cell. Flops and the clock gate update by
    nonblocking assignment, so a zero-delay clock tree of several depths
    shifts without races. An unknown clock, clear or preset makes the state
    unknown wherever the two outcomes differ."""
    ports = []
    lines = []
    for pin, (direction, _) in cell["pins"].items():
        if direction == "input":
            ports.append("input wire %s" % pin)
        elif direction == "output":
            ports.append("output wire %s" % pin)
    ff = cell["ff"]
    if ff:
        state, inverse = ff["state"], ff["inverse"]
        clear = verilog_expression(ff["clear"]) if ff["clear"] else "1'b0"
        preset = verilog_expression(ff["preset"]) if ff["preset"] else "1'b0"
        following = verilog_expression(ff["next"])
        # The clock block keeps the usual shape of a flop with an
        # asynchronous clear. An unknown clear or preset enters through the
        # data and, between edges, through the two blocks after it.
        lines += [
            "  reg %s;" % state,
            "  wire %s = ~%s;" % (inverse, state),
            "  wire clear_on = %s;" % clear,
            "  wire preset_on = %s;" % preset,
            "  wire clear_sure = clear_on === 1'b1;",
            "  wire preset_sure = preset_on === 1'b1;",
            "  wire clear_open = clear_on !== 1'b0 && !clear_sure;",
            "  wire preset_open = preset_on !== 1'b0 && !preset_sure;",
            "  wire data = (%s & ~clear_on) | preset_on;" % following,
            "  always @(posedge %s or posedge clear_sure or posedge preset_sure)" % verilog_expression(ff["clock"]),
            "    if (clear_sure) %s <= 1'b0;" % state,
            "    else if (preset_sure) %s <= 1'b1;" % state,
            "    else if (%s === 1'b1) %s <= data;" % (verilog_expression(ff["clock"]), state),
            "    else if (data !== %s) %s <= 1'bx;" % (state, state),
            "  always @(posedge clear_open)",
            "    if (%s !== 1'b0) %s <= 1'bx;" % (state, state),
            "  always @(posedge preset_open)",
            "    if (%s !== 1'b1) %s <= 1'bx;" % (state, state),
        ]
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            raise CannotRun("clock gate %s of kind %s has no model here" % (name, cell["gate"]))
        enable = " | ".join(p for p in ("GATE", "SCE") if p in cell["pins"])
        lines += [
            "  reg int_GATE;",
            "  always @(CLK or %s)" % enable.replace(" | ", " or "),
            "    if (CLK === 1'b0) int_GATE <= %s;" % enable,
            "    else if (CLK !== 1'b1 && int_GATE !== (%s)) int_GATE <= 1'bx;" % enable,
        ]
    for pin, (direction, function) in cell["pins"].items():
        if direction == "output":
            if function is None:
                raise CannotRun("output %s of %s has no function" % (pin, name))
            lines.append("  assign %s = %s;" % (pin, verilog_expression(function)))
    return "module %s (%s);\n%s\nendmodule\n" % (name, ", ".join(ports), "\n".join(lines))


def write_cell_models(instances, cells, path):
    models = []
    for master in sorted({master for master, _, _ in instances}):
        if master.startswith("RM_IHPSG13_"):
            continue
        if master not in cells:
            raise CannotRun("cell %s is in neither the Liberty file nor the macros" % master)
        models.append(cell_model(master, cells[master]))
    path.write_text("`timescale 1ns/1ps\n" + "\n".join(models))
    return path


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+bayard_bf\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CannotRun("no module bayard_bf in %s" % path)
    instances = []
    for statement in module.group(1).split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "reg"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", match.group(3)):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{} \n").split(",")]
                for offset, bit in enumerate(bits):
                    connections["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            elif net:
                connections[pin] = plain(net)
        instances.append((match.group(1), plain(match.group(2)), connections))
    if not instances:
        raise CannotRun("no instances read from %s" % path)
    return instances


def connectivity(instances, cells):
    """Driver and loads of each net, as (instance index, pin)."""
    drivers = {}
    loads = defaultdict(list)
    for index, (master, _, connections) in enumerate(instances):
        pins = cells.get(master, {}).get("pins", {})
        for pin, net in connections.items():
            direction = pins.get(pin, ("output" if OUTPUT_PINS_OF_MACROS.search(pin) else "input",))[0]
            if direction == "output":
                drivers[net] = (index, pin)
            else:
                loads[net].append((index, pin))
    return drivers, loads


def chain_trace(instances, cells, eco=None):
    """Chains from each scan_in bit, the number of scan flops, and the misses
    of the ECO's scan cells when eco (from read_eco_settings) is given."""
    drivers, loads = connectivity(instances, cells)
    scan_inputs, listed_muxes, misses = (eco_scan_inputs(eco, instances, cells, drivers, loads) if eco
                                         else ({}, set(), []))
    reached = []

    clock_of_net = {}

    def clock_port(net):
        visited = []
        port = None
        for _ in range(64):
            if net in clock_of_net:
                port = clock_of_net[net]
                break
            visited.append(net)
            if net not in drivers:
                port = re.sub(r"\[\d+\]$", "", net)
                break
            index, _ = drivers[net]
            master, _, connections = instances[index]
            follow = None
            if master.startswith("sg13g2_mux2_"):
                follow = "A0"
            elif re.match(r"sg13g2_s?lgcp_", master):
                follow = "CLK"
            elif re.match(r"sg13g2_(buf|inv)_\d+$", master):
                follow = "A"
            if follow is None or follow not in connections:
                port = "(%s)" % master
                break
            net = connections[follow]
        for seen in visited:
            clock_of_net[seen] = port
        return port

    def scan_loads(net):
        found, queue, seen = [], [(net, False)], set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inverted))
            for index, pin in loads.get(net, ()):
                master, _, connections = instances[index]
                if index in listed_muxes:
                    if (index, pin) in scan_inputs:
                        found.append(("flop", scan_inputs[(index, pin)], inverted))
                    elif pin != "A1":
                        reached.append((index, pin))
                elif master.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(("flop", index, inverted))
                elif re.match(r"sg13g2_(buf|inv|dlygate\w+)_\d+$", master):
                    for out in ("X", "Y"):
                        if out in connections:
                            queue.append((connections[out], inverted != (out == "Y")))
        return found

    # Each chain lists its flops from scan_in on, each with whether the path
    # into its SCD inverts, and whether the path out to scan_out does.
    chains = []
    for bit in range(CHAINS):
        net = "scan_in[%d]" % bit
        length, clocks, end, flops, inverted_out = 0, [], "open", [], False
        while True:
            found = scan_loads(net)
            for index, pin in reached:
                misses.append("chain %d reaches %s at %s, its %s input, after %d flops; the scan data must enter "
                              "at A1" % (bit, instances[index][1], pin,
                                         "select" if pin == "S" else "functional", length))
            reached.clear()
            if len(found) != 1:
                end = "%d loads after %d" % (len(found), length)
                break
            kind, target, inverted = found[0]
            if kind == "port":
                end, inverted_out = target, inverted
                break
            flops.append((target, inverted))
            length += 1
            master, _, connections = instances[target]
            clock = clock_port(connections.get("CLK", ""))
            if clock not in clocks:
                clocks.append(clock)
            net = connections.get("Q")
            if net is None or length > 100000:
                end = "open after %d" % length
                break
        chains.append({"length": length, "clocks": clocks, "end": end, "flops": flops,
                       "inverted_out": inverted_out})
    scan_flops = sum(1 for master, _, _ in instances if master.startswith("sg13g2_sdf"))

    # An accepted scan cell's flop counts as a scan flop and must be chained.
    chained = {index for chain in chains for index, _ in chain["flops"]}
    for flop in sorted(set(scan_inputs.values())):
        scan_flops += 1
        if flop not in chained:
            misses.append("scan cell flop %s is in no chain" % instances[flop][1])
    return chains, scan_flops, misses


# ------------------------------------------------------------------------------
# ECO scan cells
# ------------------------------------------------------------------------------

def tcl_words(text):
    """Words of a Tcl list, with the braces of grouped words taken off."""
    words, word, depth, grouped = [], "", 0, False
    for character in text:
        if depth == 0 and character.isspace():
            if word or grouped:
                words.append(word)
            word, grouped = "", False
            continue
        if character == "{":
            depth += 1
            if depth == 1:
                grouped = True
                continue
        elif character == "}":
            depth -= 1
            if depth < 0:
                raise CannotRun("unbalanced braces in %r" % text)
            if depth == 0:
                continue
        word += character
    if depth:
        raise CannotRun("unbalanced braces in %r" % text)
    if word or grouped:
        words.append(word)
    return words


def tcl_setting(text, name, path):
    match = re.search(r"^set %s\s+\{" % name, text, re.M)
    if not match:
        raise CannotRun("no %s in %s" % (name, path))
    depth = 1
    for position in range(match.end(), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return tcl_words(text[match.end():position])
    raise CannotRun("unbalanced braces in %s of %s" % (name, path))


def read_eco_settings(path):
    """Spares that the ECO uses, its scan cells as (mux, flop) and the RTL
    register of each new flop, from the ECO's settings."""
    if not Path(path).is_file():
        raise CannotRun("cannot read %s" % path)
    text = Path(path).read_text()
    scan_cells = []
    for entry in tcl_setting(text, "eco_scan_cells", path):
        words = tcl_words(entry)
        roles = dict(zip(words[0::2], words[1::2]))
        if len(words) != 4 or sorted(roles) != ["flop", "mux"]:
            raise CannotRun("scan cell %r of %s is not {mux NAME flop NAME}" % (entry, path))
        scan_cells.append((roles["mux"], roles["flop"]))
    registers = tcl_setting(text, "eco_registers", path)
    if len(registers) % 2:
        raise CannotRun("eco_registers of %s is not a list of flop and register pairs" % path)
    return {"path": path, "cells": tcl_setting(text, "eco_cells", path), "scan_cells": scan_cells,
            "registers": dict(zip(registers[0::2], registers[1::2]))}


SCAN_ENABLE = "scan_en"


def scan_enable_origin(net, instances, drivers, inputs):
    """Empty when scan_en drives net through buffers, delay cells and an even
    number of inverters, else where the net comes from instead."""
    inverted = False
    for _ in range(256):
        if net == SCAN_ENABLE:
            return "scan_en inverted" if inverted else ""
        if re.sub(r"\[\d+\]$", "", net) in inputs:
            return "net %s, from port %s" % (net, net)
        if net not in drivers:
            return "net %s, which no cell in the netlist drives" % net
        master, name, connections = instances[drivers[net][0]]
        if not re.match(r"sg13g2_(buf|inv|dlygate\w+)_\d+$", master) or "A" not in connections:
            return "net %s, driven by %s (%s)" % (net, name, master)
        inverted ^= master.startswith("sg13g2_inv_")
        net = connections["A"]
    return "net %s, over 256 stages from any port" % net


def eco_scan_inputs(eco, instances, cells, drivers, loads):
    """Scan input pins of the ECO's scan flops, {(mux index, "A1"): flop
    index}, for each listed scan cell that passes its role check, the
    indices of the listed muxes, and a miss for each check that fails. The
    mux must take its select from scan_en and drive the flop's D alone. The
    trace then holds it to the scan data on A1."""
    index_of = {name: index for index, (_, name, _) in enumerate(instances)}
    accepted, listed, misses = {}, set(), []
    for mux, flop in eco["scan_cells"]:
        problems = []
        for name in (mux, flop):
            if name not in eco["cells"]:
                problems.append("%s is not among the ECO's cells" % name)
            if name not in index_of:
                problems.append("no cell %s in the netlist" % name)
        if problems:
            misses += ["scan cell %s: %s" % (mux, problem) for problem in problems]
            continue
        mux_index, flop_index = index_of[mux], index_of[flop]
        listed.add(mux_index)
        mux_master, _, mux_pins = instances[mux_index]
        flop_master, _, flop_pins = instances[flop_index]
        if not mux_master.startswith("sg13g2_mux2_"):
            problems.append("%s is a %s, not a 2:1 mux" % (mux, mux_master))
        cell = cells.get(flop_master, {})
        if not cell.get("ff") or flop_master.startswith("sg13g2_sdf"):
            problems.append("%s is a %s, not a flop without a scan input" % (flop, flop_master))
        missing = [pin for pin in ("A0", "A1", "S", "X") if pin not in mux_pins]
        missing += [pin for pin in ("D", "CLK", "Q") if pin not in flop_pins]
        if missing:
            problems.append("pins %s open" % " ".join(missing))
        if not problems:
            output = mux_pins["X"]
            others = [(instances[index][1], pin) for index, pin in loads.get(output, ())
                      if (index, pin) != (flop_index, "D")]
            if flop_pins["D"] != output:
                problems.append("D of %s is on %s, not on X of %s" % (flop, flop_pins["D"], mux))
            elif others or re.fullmatch(r"scan_out\[\d+\]", output):
                problems.append("X drives %s besides D of %s" % (
                    ", ".join("%s/%s" % other for other in others[:3]) or output, flop))
            origin = scan_enable_origin(mux_pins["S"], instances, drivers, eco.get("inputs", set()))
            if origin:
                problems.append("select S on %s, not on the scan_en tree" % origin)
            if mux_pins["A0"] == mux_pins["A1"]:
                problems.append("A0 and A1 both on %s" % mux_pins["A0"])
        if problems:
            misses += ["scan cell %s: %s" % (mux, problem) for problem in problems]
        else:
            accepted[(mux_index, "A1")] = flop_index
    return accepted, listed, misses


def planned_domains(settings):
    text = Path(settings).read_text()
    match = re.search(r"^set scan_chains\s+\{(.*)\}\s*$", text, re.M)
    if not match:
        raise CannotRun("no scan_chains in %s" % settings)
    words = re.findall(r"\{[^}]*\}|\S+", match.group(1))
    domains = {}
    for clock, bits in zip(words[0::2], words[1::2]):
        for bit in bits.strip("{}").split():
            domains[int(bit)] = clock
    return domains


def report_lengths(path):
    lengths = {}
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(\d+)\s+(\w+)\s+(\d+)\s+\d+\s*$", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def common_arguments(parser, bench):
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chain-report")
    parser.add_argument("--bench", default=bench)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", help="simulator command and its options")
    parser.add_argument("--macro-models", default="", help="simulator words for the SRAM models")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--eco-settings", help="settings of a metal-only ECO, whose scan cells are learned")


def read_inputs(args):
    """Work folder, netlist instances, their Liberty cells and the ECO's
    settings, or None."""
    for path in (args.netlist, args.liberty, args.settings, args.bench):
        if not Path(path).is_file():
            raise CannotRun("cannot read %s" % path)
    eco = read_eco_settings(args.eco_settings) if args.eco_settings else None
    if eco:
        eco["inputs"] = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;",
                                       Path(args.netlist).read_text(), re.M))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    instances = read_netlist(args.netlist)
    cells = read_liberty(args.liberty, {master for master, _, _ in instances})
    return work, instances, cells, eco


def eco_lines(eco, chains, instances):
    """Where each listed scan cell stands in the chains, for the log."""
    place = {}
    for bit, chain in enumerate(chains):
        for position, (index, _) in enumerate(chain["flops"]):
            place[instances[index][1]] = (bit, position + 1, chain["length"])
    lines = ["ECO settings %s, scan cells listed %d, spares listed %d" % (
        eco["path"], len(eco["scan_cells"]), len(eco["cells"]))]
    for mux, flop in eco["scan_cells"]:
        if flop in place:
            lines.append("scan cell %s and %s, chain %d, flop %d of %d" % ((mux, flop) + place[flop]))
        else:
            lines.append("scan cell %s and %s, in no chain" % (mux, flop))
    return lines


def simulate(args, words, log_path, done):
    """Simulator log text and wall seconds of one run of args.bench."""
    if not args.simulator:
        raise CannotRun("no simulator command given")
    command = shlex.split(args.simulator) + shlex.split(args.macro_models) + [
        "+incdir+%s" % Path(args.bench).parent, args.bench] + words
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun("simulation timed out after %d s, log %s" % (args.timeout, log_path))
    except FileNotFoundError as error:
        raise CannotRun("simulator not found: %s" % error)
    output = Path(log_path).read_text()
    if result.returncode != 0 or done not in output:
        raise CannotRun("simulation failed (exit %d), log %s" % (result.returncode, log_path))
    return output, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    common_arguments(parser, "scripts/scan_shift.sv")
    args = parser.parse_args()
    work, instances, cells, eco = read_inputs(args)
    model_file = write_cell_models(instances, cells, work / "cell_models.v")

    # Chains in the netlist
    chains, scan_flops, eco_misses = chain_trace(instances, cells, eco)
    if eco:
        for line in eco_lines(eco, chains, instances) + eco_misses:
            print("scan_shift: %s" % line)
        if eco_misses:
            print("scan_shift: FAIL, %s, with no shift simulated" % args.netlist)
            return 1
    domains = planned_domains(args.settings)
    reported = report_lengths(args.chain_report)
    longest = max(chain["length"] for chain in chains)
    flush = longest + 20
    pattern = longest + 200

    # Shift simulation
    log_path = work / "simulation.log"
    output, _ = simulate(args, ["--top", "scan_shift_tb", str(model_file), args.netlist,
                                "+flush=%d" % flush, "+pattern=%d" % pattern], log_path, "scan_shift: done")
    measured = {}
    for match in re.finditer(r"scan_shift: chain (\d+) length (-?\d+) mismatches (\d+) unknown (\d+)", output):
        measured[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
    if sorted(measured) != list(range(CHAINS)):
        raise CannotRun("simulation log lacks chain results, log %s" % log_path)

    # Verdict
    failed = 0
    print("%-6s %-10s %8s %8s %8s %10s %8s  %-16s %s" % (
        "chain", "domain", "netlist", "report", "shifted", "mismatches", "unknown", "end", "result"))
    print("-" * 96)
    for bit, chain in enumerate(chains):
        length, mismatches, unknown = measured[bit]
        planned = domains.get(bit, "?")
        problems = []
        if chain["end"] != "scan_out[%d]" % bit:
            problems.append("end")
        if chain["clocks"] != [planned]:
            problems.append("domain")
        if bit in reported and reported[bit] != chain["length"]:
            problems.append("report")
        if length != chain["length"]:
            problems.append("length")
        if mismatches or unknown:
            problems.append("pattern")
        failed += bool(problems)
        print("%-6d %-10s %8d %8s %8d %10d %8d  %-16s %s" % (
            bit, "+".join(chain["clocks"]) or "-", chain["length"], reported.get(bit, "-"), length,
            mismatches, unknown, chain["end"], "MISS " + ",".join(problems) if problems else "ok"))
    print("-" * 96)
    chained = sum(chain["length"] for chain in chains)
    print("scan flops %d, in chains %d, flush %d and pattern %d cycles" % (scan_flops, chained, flush, pattern))
    if chained != scan_flops:
        failed += 1
        print("scan_shift: %d scan flops are in no chain" % (scan_flops - chained))
    if failed:
        print("scan_shift: FAIL, %s" % args.netlist)
        return 1
    print("scan_shift: PASS, %s" % args.netlist)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError) as error:
        print("scan_shift: cannot run: %s" % error, file=sys.stderr)
        sys.exit(2)

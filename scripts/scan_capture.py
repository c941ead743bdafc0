#!/usr/bin/env python3
# ==============================================================================
# scan_capture.py: scan capture simulation and unknown-value sources of bayard_bf
# ==============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

from scan_shift import (CHAINS, OUTPUT_PINS_OF_MACROS, CannotRun, chain_trace, common_arguments, eco_lines,
                        parse_expression, plain, read_inputs, report_lengths, simulate, write_cell_models)

# The reset pins are no source of unknowns: the bench holds them high from
# load to unload, as the scan procedure does, so no run forces them.
RESET_PINS = ("core_rst_n", "fe_rst_n", "host_rst_n")
SOURCES = ("memory", "synchronizer")
TITLES = {
    "memory":       "SRAM outputs",
    "synchronizer": "synchronizer first stages",
    "several":      "several allowed sources",
}
OPEN_RESET_NET = "capture_open_reset"
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w+)_\d+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")

# Bench pins at the capture edge
CAPTURE_PINS = dict(
    [("scan_mode", 1), ("scan_en", 0), ("scan_clk", 0), ("core_clk", 0), ("fe_clk", 0), ("host_clk", 0),
     ("fe_tvalid", 0), ("fe_tlast", 0), ("host_tready", 0)]
    + [(pin, 1) for pin in RESET_PINS]
    + [("fe_tdata[%d]" % bit, 0) for bit in range(16)]
    + [("scan_in[%d]" % bit, 0) for bit in range(CHAINS)])

# Simulation runs: name, sources forced, forced values inverted
RUNS = (
    ("none",          (),                 False),
    ("memory",        ("memory",),        False),
    ("synchronizer",  ("synchronizer",),  False),
    ("all",           SOURCES,            False),
    ("all, inverted", SOURCES,            True),
)


# ------------------------------------------------------------------------------
# Three-valued logic, None for unknown
# ------------------------------------------------------------------------------

def conjunction(first, second):
    return 0 if 0 in (first, second) else (1 if first == second == 1 else None)


def disjunction(first, second):
    return 1 if 1 in (first, second) else (0 if first == second == 0 else None)


def evaluate(tree, values):
    if isinstance(tree, int):
        return tree
    if isinstance(tree, str):
        return values.get(tree)
    first = evaluate(tree[1], values)
    if tree[0] == "not":
        return None if first is None else 1 - first
    second = evaluate(tree[2], values)
    if tree[0] == "and":
        return conjunction(first, second)
    if tree[0] == "or":
        return disjunction(first, second)
    return None if None in (first, second) else first ^ second


def both(first, second):
    return first if first == second else None


def settle(state, clear, preset):
    """Flop state under its clear and preset, as the cell models have it."""
    if clear == 1:
        return 0
    if preset == 1:
        return 1
    if clear is None and state != 0:
        state = None
    if preset is None and state != 1:
        state = None
    return state


# ------------------------------------------------------------------------------
# Netlist evaluation at the capture edge
# ------------------------------------------------------------------------------

class Netlist:

    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.trees = {}
        self.drivers = {}
        self.driver_count = {}
        for index, (master, _, connections) in enumerate(instances):
            pins = cells.get(master, {}).get("pins", {})
            for pin, net in connections.items():
                macro_output = master not in cells and OUTPUT_PINS_OF_MACROS.search(pin)
                if macro_output or pins.get(pin, ("",))[0] == "output":
                    self.drivers[net] = (index, pin)
                    self.driver_count[net] = self.driver_count.get(net, 0) + 1

    def tree(self, text):
        if text not in self.trees:
            self.trees[text] = parse_expression(text)
        return self.trees[text]

    def pin_values(self, index, value):
        master, _, connections = self.instances[index]
        return {pin: value(connections[pin]) if pin in connections else None
                for pin, (direction, _) in self.cells[master]["pins"].items() if direction == "input"}

    def flop_outputs(self, index, state):
        master, _, connections = self.instances[index]
        cell = self.cells[master]
        inverse = None if state is None else 1 - state
        values = {cell["ff"]["state"]: state, cell["ff"]["inverse"]: inverse}
        return {connections[pin]: evaluate(self.tree(function), values)
                for pin, (direction, function) in cell["pins"].items()
                if direction == "output" and pin in connections}

    def evaluator(self, fixed):
        """Value of any net, with the nets in fixed as given, flops and
        macros not in fixed unknown, and the combinational cells between."""
        known = dict(fixed)
        active = set()

        def value(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in known:
                    stack.pop()
                    continue
                driver = self.drivers.get(top)
                cell = self.cells.get(self.instances[driver[0]][0]) if driver else None
                if cell is None or cell["ff"]:
                    known[top] = None
                    stack.pop()
                    continue
                index, pin = driver
                connections = self.instances[index][2]
                inputs = [connections[name] for name, (direction, _) in cell["pins"].items()
                          if direction == "input" and name in connections]
                missing = [each for each in inputs if each not in known]
                if missing:
                    if top in active or any(each in active for each in missing):
                        raise CannotRun("combinational loop through %s" % top)
                    active.add(top)
                    stack.extend(missing)
                    continue
                active.discard(top)
                pins = {name: known[connections[name]] if name in connections else None
                        for name, (direction, _) in cell["pins"].items() if direction == "input"}
                known[top] = evaluate(self.tree(cell["pins"][pin][1]), pins)
                stack.pop()
            return known[net]

        return value

    def source_behind(self, net, sources):
        """Net of sources that drives net through buffers, inverters and
        delay cells only, or None."""
        for _ in range(64):
            if net in sources:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master, _, connections = self.instances[driver[0]]
            if not PASS_THROUGH.match(master):
                return None
            net = connections.get("A")
        return None

    def buffered_from(self, net):
        """Net before the buffers and delay cells that drive net."""
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                break
            master, _, connections = self.instances[driver[0]]
            if not BUFFER.match(master) or "A" not in connections:
                break
            net = connections["A"]
        return net

    def gate_before(self, net):
        """Clock gate that drives net through buffers and delay cells, or None."""
        driver = self.drivers.get(self.buffered_from(net))
        if driver is None or not re.match(r"sg13g2_s?lgcp_", self.instances[driver[0]][0]):
            return None
        return driver[0]

    def tied(self, net):
        """True when a tie cell is the only driver of net."""
        driver = self.drivers.get(net)
        return (driver is not None and self.driver_count[net] == 1
                and bool(TIE.match(self.instances[driver[0]][0])))

    def clock_edge(self, net, value):
        """1 when the capture pulse of scan_clk reaches net as a rising edge,
        0 when a closed clock gate stops it, None when unknown or when the
        path does not lead back to scan_clk without inversion."""
        edge = 1
        for _ in range(256):
            if net == "scan_clk":
                return edge
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master, _, connections = self.instances[driver[0]]
            if re.match(r"sg13g2_(buf|dlygate\w+)_\d+$", master):
                net = connections.get("A")
            elif master.startswith("sg13g2_mux2_"):
                select = value(connections.get("S", ""))
                if select is None:
                    return None
                net = connections.get("A1" if select else "A0")
            elif re.match(r"sg13g2_s?lgcp_", master):
                enable = 0
                for pin in ("GATE", "SCE"):
                    if pin in connections:
                        enable = disjunction(enable, value(connections[pin]))
                edge = conjunction(edge, enable)
                net = connections.get("CLK")
            else:
                return None
            if net is None:
                return None
        return None


# ------------------------------------------------------------------------------
# Netlist facts
# ------------------------------------------------------------------------------

def settings_value(settings, name):
    match = re.search(r"^set %s\s+\{(.*)\}\s*$" % name, Path(settings).read_text(), re.M)
    if not match:
        raise CannotRun("no %s in %s" % (name, settings))
    return match.group(1)


def vector_names(path):
    text = Path(path).read_text()
    return set(re.findall(r"^\s*(?:input|output|wire)\s*\[\d+:\d+\]\s*(\w+)\s*;", text, re.M))


def verilog_net(net, vectors):
    """Verilog name of a net of the top module, escaped where it must be."""
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if re.fullmatch(r"[A-Za-z_]\w*", net) or (bit and bit.group(1) in vectors):
        return net
    return "\\%s " % net


def reference(net, vectors):
    """Hierarchical Verilog name of a net of the top module."""
    return "dut.%s" % verilog_net(net, vectors)


def write_rewired_copy(source, target, rewires, new_wire=None):
    """Copy of the netlist with each (instance, pin, net) of rewires
    connected as given, and new_wire declared when named."""
    vectors = vector_names(source)
    wanted = {}
    for instance, pin, net in rewires:
        wanted.setdefault(instance, []).append((pin, verilog_net(net, vectors)))
    statements = Path(source).read_text().split(";")
    for number, statement in enumerate(statements):
        match = re.match(r"\s*\w+\s+(\\\S+|\w+)\s*\(", statement)
        if not match or plain(match.group(1)) not in wanted:
            continue
        for pin, net in wanted.pop(plain(match.group(1))):
            statement, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)" % pin,
                                       lambda _: ".%s(%s)" % (pin, net), statement)
            if count != 1:
                raise CannotRun("instance %s has no %s pin" % (plain(match.group(1)), pin))
        statements[number] = statement
    if wanted:
        raise CannotRun("no instance %s in %s" % (min(wanted), source))
    text = ";".join(statements)
    if new_wire:
        first_wire = text.index("\n wire ")
        text = text[:first_wire] + "\n wire %s;" % new_wire + text[first_wire:]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def unload_samples(output):
    samples = {}
    for match in re.finditer(r"^scan_capture: unload (\d+) ([01xzXZ]{%d})$" % CHAINS, output, re.M):
        samples[int(match.group(1))] = match.group(2)
    return samples


def main():
    parser = argparse.ArgumentParser()
    common_arguments(parser, "scripts/scan_capture.sv")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--open-reset", metavar="COPY",
                        help="write a copy of the netlist with one flop's RESET_B on an undriven net, and stop")
    parser.add_argument("--open-reset-flop", help="that flop; the middle flop of chain 2 by default")
    parser.add_argument("--live-spare-clock", metavar="COPY",
                        help="write a copy of the netlist with the first spare flop's clock on a chain flop's "
                             "clock net, and stop")
    parser.add_argument("--memory-enable", metavar="COPY",
                        help="write a copy of the netlist whose largest register group gate takes its "
                             "enable from an SRAM output bit, and stop")
    args = parser.parse_args()
    work, instances, cells, eco = read_inputs(args)

    # Chains and flops
    chains, _, eco_misses = chain_trace(instances, cells, eco)
    if eco:
        for line in eco_lines(eco, chains, instances) + eco_misses:
            print("scan_capture: %s" % line)
        if eco_misses:
            print("scan_capture: FAIL, %s, with no capture simulated" % args.netlist)
            return 1
    for bit, chain in enumerate(chains):
        if chain["end"] != "scan_out[%d]" % bit:
            raise CannotRun("chain %d ends at %s, not at scan_out[%d]" % (bit, chain["end"], bit))

    if args.open_reset:
        chain = chains[2]["flops"]
        flop = args.open_reset_flop or instances[chain[len(chain) // 2][0]][1]
        write_rewired_copy(args.netlist, args.open_reset, [(flop, "RESET_B", OPEN_RESET_NET)], OPEN_RESET_NET)
        print("scan_capture: RESET_B of %s left undriven in %s" % (flop, args.open_reset))
        return 0

    exempt = re.compile(settings_value(args.settings, "scan_skip"))
    spare_name = re.compile(settings_value(args.settings, "spare_pattern"))
    netlist = Netlist(instances, cells)
    chained = {index for chain in chains for index, _ in chain["flops"]}
    flops = [index for index, (master, _, _) in enumerate(instances)
             if master in cells and cells[master]["ff"]]
    outside = [index for index in flops if index not in chained]
    spare_named = [index for index in outside if spare_name.search(instances[index][1])]
    spares = [index for index in spare_named if netlist.tied(instances[index][2].get("CLK", ""))]
    live_spares = [index for index in spare_named if index not in spares]
    synchronizers = [index for index in outside
                     if index not in spare_named and exempt.search(instances[index][1])]
    strays = [index for index in outside if index not in spare_named and index not in synchronizers]
    reported = report_lengths(args.chain_report)
    if reported and any(reported.get(bit) != chain["length"] for bit, chain in enumerate(chains)):
        raise CannotRun("chain lengths differ from the chain report %s" % args.chain_report)

    # Bad copy with a spare flop on a live clock
    if args.live_spare_clock:
        if not spare_named:
            raise CannotRun("no flop named as a spare cell in %s" % args.netlist)
        spare = min(instances[index][1] for index in spare_named)
        clock = instances[chains[2]["flops"][0][0]][2]["CLK"]
        write_rewired_copy(args.netlist, args.live_spare_clock, [(spare, "CLK", clock)])
        print("scan_capture: CLK of %s on %s in %s" % (spare, clock, args.live_spare_clock))
        return 0

    # Nets of the allowed sources
    memory_nets = sorted(net for net, (index, _) in netlist.drivers.items()
                         if instances[index][0] not in cells)
    synchronizer_nets = sorted(net for index in synchronizers
                               for net in netlist.flop_outputs(index, None))
    forced_nets = memory_nets + synchronizer_nets

    # Ceiling of allowed unknowns
    # One capture pulse moves an allowed source's unknown one flop deep, into
    # the chain flops whose functional input is a bit of that source. More
    # unknowns mean that a source reaches further, through logic, a clock
    # gate enable or a reset, and a pattern generator would mask that many
    # more flops. The check fails above the count of those flops.
    fed = {}
    memory_set, synchronizer_set = set(memory_nets), set(synchronizer_nets)
    for index in chained:
        data = instances[index][2].get("D")
        if data is None:
            raise CannotRun("chain flop %s has no D pin" % instances[index][1])
        if netlist.source_behind(data, memory_set):
            fed[index] = "memory"
        elif netlist.source_behind(data, synchronizer_set):
            fed[index] = "synchronizer"
    ceiling = len(fed)

    # Bad copy with a group gate enabled by an SRAM bit
    if args.memory_enable:
        capture_value = netlist.evaluator(dict(CAPTURE_PINS))
        groups = {}
        for index in chained:
            gate = netlist.gate_before(instances[index][2].get("CLK", ""))
            if gate is None or "GATE" not in instances[gate][2]:
                continue
            if capture_value(instances[gate][2].get("SCE", "")) != 0:
                continue
            # A group gate and its clones share a name up to a numbered suffix.
            group = re.sub(r"_\d+$", "", instances[gate][1])
            gates, count = groups.get(group, (set(), 0))
            groups[group] = (gates | {gate}, count + 1)
        if not groups or not memory_nets:
            raise CannotRun("no register group gate or no SRAM output in %s" % args.netlist)
        group = max(groups, key=lambda name: groups[name][1])
        gates, count = groups[group]
        write_rewired_copy(args.netlist, args.memory_enable,
                           [(instances[gate][1], "GATE", memory_nets[0]) for gate in sorted(gates)])
        print("scan_capture: GATE of %s, %d cells before %d chain flops, on %s in %s"
              % (group, len(gates), count, memory_nets[0], args.memory_enable))
        return 0

    random_bits = random.Random(args.seed)
    forced_values = [random_bits.randint(0, 1) for _ in forced_nets]

    # Pattern: each chain's flop at distance d from scan_in takes the bit of
    # cycle cycles - d, with the inversions of the scan path on the way.
    cycles = max(chain["length"] for chain in chains)
    pattern = [[random_bits.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    loaded = {}
    for bit, chain in enumerate(chains):
        inverted = False
        for position, (index, inverts) in enumerate(chain["flops"]):
            inverted ^= inverts
            loaded[index] = pattern[cycles - 1 - position][bit] ^ inverted
    (work / "pattern.hex").write_text("".join(
        "%04x\n" % sum(bits[bit] << bit for bit in range(CHAINS)) for bits in pattern))
    (work / "forced_a.txt").write_text("".join("%d\n" % value for value in forced_values))
    (work / "forced_b.txt").write_text("".join("%d\n" % (1 - value) for value in forced_values))

    # Force statements of the bench
    vectors = vector_names(args.netlist)
    lines = ["localparam int CYCLES = %d;" % cycles,
             "localparam int FORCED = %d;" % max(len(forced_nets), 1),
             "logic forced_values [FORCED];",
             "",
             "task apply_forces(input bit memory, input bit synchronizer);"]
    for source, nets, offset in (("memory", memory_nets, 0),
                                 ("synchronizer", synchronizer_nets, len(memory_nets))):
        lines.append("  if (%s) begin" % source)
        lines += ["    force %s = forced_values[%d];" % (reference(net, vectors), offset + number)
                  for number, net in enumerate(nets)]
        lines.append("  end")
    lines += ["endtask", ""]
    (work / "capture_forces.svh").write_text("\n".join(lines))
    model_file = write_cell_models(instances, cells, work / "cell_models.v")

    # Simulations
    observed = {}
    seconds = {}
    for name, sources, inverted in RUNS:
        tag = name.replace(", ", "_")
        words = ["--top", "scan_capture_tb", "+incdir+%s" % work, str(model_file), args.netlist,
                 "+pattern=%s" % (work / "pattern.hex"),
                 "+force_values=%s" % (work / ("forced_b.txt" if inverted else "forced_a.txt"))]
        output, seconds[name] = simulate(args, words + ["+force_%s" % source for source in sources],
                                         work / ("simulation_%s.log" % tag), "scan_capture: done")
        samples = unload_samples(output)
        if sorted(samples) != list(range(cycles)):
            raise CannotRun("run %s unloaded %d of %d cycles, log %s"
                            % (name, len(samples), cycles, work / ("simulation_%s.log" % tag)))
        values = {}
        for bit, chain in enumerate(chains):
            inverted_out = chain["inverted_out"]
            for position in range(len(chain["flops"]) - 1, -1, -1):
                index, inverts = chain["flops"][position]
                character = samples[len(chain["flops"]) - 1 - position][CHAINS - 1 - bit]
                values[index] = int(character) ^ inverted_out if character in "01" else None
                inverted_out ^= inverts
        observed[name] = values

    # Expected capture values, computed from the netlist for each run
    checked = {}
    mismatched = {}
    undefined_reset = []
    captures = holds = 0
    for name, sources, inverted in RUNS:
        fixed = dict(CAPTURE_PINS)
        for net, value in zip(forced_nets, forced_values):
            source = "memory" if net in memory_nets else "synchronizer"
            if source in sources:
                fixed[net] = 1 - value if inverted else value
        unknown_state = netlist.evaluator(fixed)
        controls = {}
        for index in chained:
            ff = cells[instances[index][0]]["ff"]
            pins = netlist.pin_values(index, unknown_state)
            controls[index] = tuple(evaluate(netlist.tree(ff[kind]), pins) if ff[kind] else 0
                                    for kind in ("clear", "preset"))
            fixed.update(netlist.flop_outputs(index, settle(loaded[index], *controls[index])))
        value = netlist.evaluator(fixed)
        checked[name] = mismatched[name] = 0
        for index in chained:
            master, flop, connections = instances[index]
            ff = cells[master]["ff"]
            clear, preset = controls[index]
            before = settle(loaded[index], clear, preset)
            following = evaluate(netlist.tree(ff["next"]), netlist.pin_values(index, value))
            edge = netlist.clock_edge(connections.get("CLK", ""), value)
            after = following if edge == 1 else before if edge == 0 else both(following, before)
            expected = settle(after, clear, preset)
            if name == "none":
                captures += edge == 1
                holds += edge == 0
            if name == "all" and (clear != 0 or preset != 0):
                undefined_reset.append(flop)
            if expected is not None:
                checked[name] += 1
                mismatched[name] += observed[name][index] != expected

    # Sources of each unknown
    unknown = {source: 0 for source in TITLES}
    unexplained = []
    for index in sorted(chained):
        forced_unknown = [name for name, sources, _ in RUNS if sources and observed[name][index] is None]
        if observed["none"][index] is None:
            if observed["all"][index] is None or observed["all, inverted"][index] is None:
                unexplained.append(index)
                continue
            known_with = [source for source in SOURCES if observed[source][index] is not None]
            unknown[known_with[0] if len(known_with) == 1 else "several"] += 1
        elif forced_unknown:
            unexplained.append(index)

    # Verdict
    flops_in_chains = len(chained)
    known = sum(observed["none"][index] is not None for index in chained)
    allowed = sum(unknown.values())
    rows = [("flops in chains", flops_in_chains),
            ("known after capture", known)]
    rows += [("unknown, from %s" % TITLES[source], unknown[source]) for source in TITLES]
    rows += [("unknown, from reset pins", "none, the pins are held high"),
             ("allowed unknown, ceiling", "%d, %d" % (allowed, ceiling)),
             ("  chain flops fed by SRAM outputs", sum(kind == "memory" for kind in fed.values())),
             ("  chain flops fed by synchronizers", sum(kind == "synchronizer" for kind in fed.values())),
             ("unexplained unknown", len(unexplained)),
             ("capture from scan_clk, expected", captures),
             ("held by a closed clock gate, expected", holds),
             ("values checked, no source forced", "%d, %d differ" % (checked["none"], mismatched["none"])),
             ("values checked, all sources forced", "%d, %d differ" % (checked["all"], mismatched["all"])),
             ("values checked, forced inverted", "%d, %d differ"
              % (checked["all, inverted"], mismatched["all, inverted"])),
             ("flops with a reset unknown", len(undefined_reset)),
             ("non-scan flops, synchronizer", len(synchronizers)),
             ("non-scan flops, other", len(strays)),
             ("spare flops, clock tied", len(spares)),
             ("spare-named flops, clock live", len(live_spares)),
             ("pattern seed", args.seed),
             ("simulation time, %d runs" % len(RUNS), "%.1f s" % sum(seconds.values()))]
    print("scan_capture: %s" % args.netlist)
    for title, figure in rows:
        print("  %-40s %s" % (title, figure))
    print("  %s" % ", ".join("%s %.1f s" % (name, seconds[name]) for name, _, _ in RUNS))

    misses = []
    if unexplained:
        misses.append("%d unexplained unknown, first %s" % (
            len(unexplained), " ".join(instances[index][1] for index in unexplained[:5])))
    if allowed > ceiling:
        misses.append("%d allowed unknowns exceed the ceiling of %d chain flops fed by an allowed source" % (
            allowed, ceiling))
    if undefined_reset:
        misses.append("reset unknown at %d flops with every allowed source known: %s" % (
            len(undefined_reset), " ".join(undefined_reset[:5])))
    for name, _, _ in RUNS:
        if mismatched[name]:
            misses.append("%d capture values differ from the expected ones in run %s" % (mismatched[name], name))
    if strays:
        misses.append("%d non-scan flops are neither synchronizer stages nor spares, first %s" % (
            len(strays), instances[strays[0]][1]))
    if live_spares:
        misses.append("%d flops named as spare cells have a clock that no tie cell holds, first %s" % (
            len(live_spares), instances[live_spares[0]][1]))
    for miss in misses:
        print("scan_capture: %s" % miss)
    if misses:
        print("scan_capture: FAIL, %s" % args.netlist)
        return 1
    print("scan_capture: PASS, %s" % args.netlist)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError) as error:
        print("scan_capture: cannot run: %s" % error, file=sys.stderr)
        sys.exit(2)

"""Functional patch between the routed netlist and a resynthesized one.

Both netlists are simulated with the same random register states, macro outputs and inputs.
A register of the new netlist whose next state has no equal in the routed netlist is changed,
and its fan-in cone is copied back only to nets whose value exists there. The result is a
Tcl file of edits for OpenROAD and a JSON summary.
"""

import argparse
import glob
import gzip
import json
import os
import re
import sys

import numpy as np

WORDS = 256
PREFIX = "eco_bayer"


# cell functions from Liberty

def liberty_cells(directory):
    cells = {}
    for path in sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
            inputs, outputs = [], {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                segment = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', segment)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    head = segment.split("timing")[0]
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[match.group(1)] = {"sequential": sequential, "inputs": inputs, "outputs": outputs}
    return cells


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"\b1\b", "ONES", text)
    text = re.sub(r"\b0\b", "ZEROS", text)
    return text.strip()


# netlist reader

def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    header_end = text.find(");")
    body = text[header_end + 2:]
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(\[(\d+):(\d+)\])?\s*([^;]+);", body):
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        master, name, pins = match.group(1), match.group(2), match.group(3)
        if master in ("wire", "input", "output", "module", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", pins):
            nets = split_bus(pin.group(2))
            if len(nets) == 1:
                if nets[0]:
                    connections[pin.group(1)] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    connections[f"{pin.group(1)}[{len(nets) - 1 - offset}]"] = net
        instances[net_name(name)] = (master, connections)
    return instances, ports


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def net_name(net):
    # An escaped identifier keeps its brackets in OpenDB's names as \[ and \].
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].replace("[", "\\[").replace("]", "\\]")
    return net


# simulation

class Netlist:
    def __init__(self, path, cells):
        self.instances, self.ports = read_netlist(path)
        self.cells = cells
        self.alias = {}
        self.drivers = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            for pin, net in connections.items():
                net = net_name(net)
                if cell and pin in cell["outputs"] or (cell is None and pin_is_macro_output(pin)):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        cell = self.cells.get(self.instances[name][0])
        return cell is not None and cell["sequential"] and "D" in self.instances[name][1]

    def simulate(self, sources, overrides=None, presets=None):
        values = {"1'b1": sources.ones, "1'b0": sources.zeros}
        if presets:
            values.update(presets)
        for port, direction in self.ports.items():
            if direction == "input":
                values[port] = sources.get("port:" + port)
        for name, (master, connections) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                for pin, net in connections.items():
                    if pin_is_macro_output(pin):
                        values[net_name(net)] = sources.get(f"macro:{name}/{pin}")
            elif cell["sequential"]:
                register = register_name(name)
                state = sources.get("reg:" + self.alias.get(register, register))
                for pin, net in connections.items():
                    if pin == "QN":
                        values[net_name(net)] = ~state
                    elif pin == "Q":
                        values[net_name(net)] = state
        compiled = {}
        order = []
        done = set(values)
        for start in list(self.drivers):
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in done or net not in self.drivers:
                    continue
                name, pin = self.drivers[net]
                if self.cells.get(self.instances[name][0]) is None:
                    continue
                if self.cells[self.instances[name][0]]["sequential"]:
                    continue
                done.add(net)
                stack.append((net, True))
                for input_pin, input_net in self.instances[name][1].items():
                    input_net = net_name(input_net)
                    if input_pin != pin and input_net not in done:
                        stack.append((input_net, False))
        constants = {"ONES": sources.ones, "ZEROS": sources.zeros}
        for net in order:
            name, pin = self.drivers[net]
            master, connections = self.instances[name]
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile(python_expression(self.cells[master]["outputs"][pin]), master, "eval")
            inputs = {p: values.get(net_name(n), sources.zeros) for p, n in connections.items() if p != pin}
            if overrides:
                for p in inputs:
                    if (name, p) in overrides:
                        inputs[p] = overrides[(name, p)]
            values[net] = eval(compiled[key], constants, {"v": inputs})
        self.order = {net: index for index, net in enumerate(order)}
        self.compiled = compiled
        self.constants = constants
        return values

    def evaluate(self, name, values, sources):
        master, connections = self.instances[name]
        for pin, function in self.cells[master]["outputs"].items():
            if pin in connections:
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile(python_expression(function), master, "eval")
                inputs = {p: values.get(net_name(n), sources.zeros) for p, n in connections.items() if p != pin}
                return net_name(connections[pin]), eval(self.compiled[key], self.constants, {"v": inputs})
        return None, None

    def gate(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return None
        cell = self.cells.get(self.instances[driver[0]][0])
        if cell is None or cell["sequential"]:
            return None
        return driver[0]

    def fanin(self, net, depth=None):
        found = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop(0)
            name = self.gate(current)
            if name is None or (depth is not None and found[current] >= depth):
                continue
            for pin, input_net in self.instances[name][1].items():
                input_net = net_name(input_net)
                if pin != self.drivers[current][1] and input_net not in found:
                    found[input_net] = found[current] + 1
                    queue.append(input_net)
        return found


def netlist_from(instances, ports, cells):
    netlist = Netlist.__new__(Netlist)
    netlist.cells = cells
    netlist.alias = {}
    netlist.ports = ports
    netlist.instances = instances
    netlist.drivers = {}
    netlist.loads = {}
    for name, (master, connections) in instances.items():
        cell = cells.get(master)
        for pin, net in connections.items():
            net = net_name(net)
            if cell and pin in cell["outputs"] or (cell is None and pin_is_macro_output(pin)):
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    return netlist


def pin_is_macro_output(pin):
    return re.match(r"(rd_out|rdata_out)\[", pin) is not None


class Sources:
    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.values = {}
        self.ones = np.full(WORDS, np.uint64(2 ** 64 - 1))
        self.zeros = np.zeros(WORDS, np.uint64)

    def get(self, key):
        # A third of the words are uniform, a third mostly zeros and a third mostly ones (four
        # draws ANDed or ORed), for every source alike. Uniform states alone saturate wide
        # arithmetic: a pixel's clip then gives all its bits one value in nearly every pattern,
        # and its bits could not be told apart.
        if key not in self.values:
            draws = self.random.integers(0, 2 ** 64, size=(4, WORDS), dtype=np.uint64)
            value = draws[0].copy()
            low = np.arange(WORDS) % 3 == 1
            high = np.arange(WORDS) % 3 == 2
            value[low] = draws[0][low] & draws[1][low] & draws[2][low] & draws[3][low]
            value[high] = draws[0][high] | draws[1][high] | draws[2][high] | draws[3][high]
            self.values[key] = value
        return self.values[key]


def popcount(signature):
    return int(sum(bin(int(word)).count("1") for word in signature))


def balanced(signature):
    ones = int(sum(bin(int(word)).count("1") for word in signature))
    return 16 <= ones <= 64 * WORDS - 16


# patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("synthesized")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", nargs="*", default=["test_scan_en", "test_mode"])
    parser.add_argument("--selftest", action="store_true", help="leave one edit out; the own check must fail")
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    routed = Netlist(arguments.routed, cells)
    synthesized = Netlist(arguments.synthesized, cells)
    sources = Sources(arguments.seed)
    # scan held off, as in functional mode
    for port in arguments.hold:
        sources.values["port:" + port] = sources.zeros
    routed_values = routed.simulate(sources)
    new_values = synthesized.simulate(sources)

    # Registers that synthesis left unnamed are numbered, and the numbers move with any change.
    # Such a register takes the name of the routed one whose next state it equals, and the
    # simulation is repeated until no more pair up.
    routed_registers = {register_name(n): n for n in routed.instances if routed.is_register(n)}
    while True:
        new_registers = {register_name(n): n for n in synthesized.instances if synthesized.is_register(n)}
        old_unmatched = {}
        for register, name in routed_registers.items():
            if register not in new_registers and register not in synthesized.alias.values():
                value = routed_values[net_name(routed.instances[name][1]["D"])]
                old_unmatched.setdefault(value.tobytes(), []).append(register)
        paired = 0
        for register, name in sorted(new_registers.items()):
            if register in routed_registers or register in synthesized.alias:
                continue
            value = new_values[net_name(synthesized.instances[name][1]["D"])]
            candidates = old_unmatched.get(value.tobytes(), [])
            if len(candidates) == 1:
                synthesized.alias[register] = candidates.pop()
                paired += 1
        if paired == 0:
            # a register that synthesis cloned or merged otherwise takes the name of its twin
            every_old = {}
            for register, name in routed_registers.items():
                value = routed_values[net_name(routed.instances[name][1]["D"])]
                every_old.setdefault(value.tobytes(), []).append(register)
            for register, name in sorted(new_registers.items()):
                if register in routed_registers or register in synthesized.alias:
                    continue
                value = new_values[net_name(synthesized.instances[name][1]["D"])]
                twins = every_old.get(value.tobytes(), [])
                if len(twins) == 1:
                    synthesized.alias[register] = twins[0]
                    paired += 1
        if paired == 0:
            break
        new_values = synthesized.simulate(sources)

    # logic depth of every routed net from the registers and inputs
    net_depth = {}
    for net in sorted(routed.order, key=routed.order.get):
        name = routed.gate(net)
        inputs = [net_name(n) for p, n in routed.instances[name][1].items() if p != routed.drivers[net][1]]
        net_depth[net] = 1 + max((net_depth.get(n, 0) for n in inputs), default=0)

    # routed nets by value; clock, scan and constant nets are never taken
    known = {}
    for net, value in sorted(routed_values.items()):
        if net.startswith(("clknet", "clkbuf", "test_")) or net in ("1'b1", "1'b0"):
            continue
        known.setdefault(value.tobytes(), []).append(net)

    # registers of both netlists by name
    changed = []
    added = []
    for name in sorted(synthesized.instances):
        if not synthesized.is_register(name):
            continue
        register = register_name(name)
        register = synthesized.alias.get(register, register)
        data = net_name(synthesized.instances[name][1]["D"])
        if register not in routed_registers:
            added.append((register, name, data))
            continue
        old = routed_registers[register]
        old_data = net_name(routed.instances[old][1]["D"])
        if not np.array_equal(new_values.get(data), routed_values.get(old_data)):
            changed.append((register, name, data, old))

    # other endpoints: clock gate enables, macro inputs and output ports
    pins_changed = []
    for name, (master, connections) in sorted(synthesized.instances.items()):
        cell = cells.get(master)
        if cell is not None and (not cell["sequential"] or "D" in connections):
            continue
        if name not in routed.instances:
            raise SystemExit(f"{name} is not in the routed netlist")
        routed_connections = routed.instances[name][1]
        for pin, net in sorted(connections.items()):
            if pin in ("CLK", "clk") or (cell is None and pin_is_macro_output(pin)):
                continue
            if cell is not None and pin not in cell["inputs"]:
                continue
            new_value = new_values.get(net_name(net))
            old_value = routed_values.get(net_name(routed_connections.get(pin, "")))
            if new_value is None or old_value is None:
                raise SystemExit(f"{name}/{pin} has no value")
            if not np.array_equal(new_value, old_value):
                pins_changed.append((name, pin, net_name(net)))
    for port, direction in sorted(synthesized.ports.items()):
        if direction == "output" and not np.array_equal(new_values.get(port), routed_values.get(port)):
            raise SystemExit(f"output {port} changed; the patch handles registers, clock gates and macros only")

    # routed registers that the new netlist no longer has
    synthesized_registers = {synthesized.alias.get(register_name(n), register_name(n))
                             for n in synthesized.instances if synthesized.is_register(n)}
    dropped = sorted(r for r in routed_registers if r not in synthesized_registers)

    # cone copy back to known values
    new_register_nets = {}
    for register, name, data in added:
        for pin, net in synthesized.instances[name][1].items():
            if pin in ("QN", "Q"):
                new_register_nets[net_name(net)] = (register, pin)
    copied = {}
    mapping = {}
    new_nets = []

    # A net is either new or one of the routed nets that carry its value; eco.tcl takes the
    # candidate whose driver lies nearest the cell.
    anchor = [None]

    def new_net():
        name = f"{PREFIX}_net_{len(new_nets)}"
        new_nets.append(name)
        return [name]

    def resolve(net):
        if net in mapping:
            return mapping[net]
        if net in ("1'b1", "1'b0"):
            mapping[net] = [net]
            return mapping[net]
        if net in new_register_nets:
            mapping[net] = new_net()
            return mapping[net]
        value = new_values[net]
        candidates = known.get(value.tobytes())
        driver = synthesized.drivers.get(net)
        leaf = driver is None or cells.get(synthesized.instances[driver[0]][0]) is None \
            or cells[synthesized.instances[driver[0]][0]]["sequential"]
        if candidates and (leaf or balanced(value)):
            # Of nets with one value, only the shallowest and their buffered copies are offered,
            # so that a copy never starts deep inside routed logic.
            shallowest = min(net_depth.get(c, 0) for c in candidates)
            candidates = [c for c in candidates if net_depth.get(c, 0) <= shallowest + 2]
            mapping[net] = candidates
            return candidates
        complement = known.get((~value).tobytes())
        if complement and balanced(value):
            mapping[net] = new_net()
            copied[f"inverter:{net}"] = ("INVx1_ASAP7_75t_L", "Y", mapping[net], {"A": complement}, anchor[0])
            return mapping[net]
        if leaf:
            raise SystemExit(f"no routed net carries the value of {net}")
        name, pin = driver
        master, connections = synthesized.instances[name]
        mapping[net] = new_net()
        inputs = {p: resolve(net_name(n)) for p, n in connections.items() if p != pin}
        copied[name] = (master, pin, mapping[net], inputs, anchor[0])
        return mapping[net]

    # Rectification by substitution
    # Where the change is a routed net Y taking another value under a condition, the edit is one
    # mux: Y's loads on the way to the changed register read s ? Z : Y, where s is a new net
    # near the new registers and Z a routed net (or Y inverted). The conditions and the other
    # values are searched by simulation, and the whole patched netlist is simulated again before
    # any substitution is taken.
    new_sources = set()
    for register, name, data in added:
        for pin, net in synthesized.instances[name][1].items():
            if pin in ("QN", "Q"):
                new_sources.add(net_name(net))
    conditions = {}
    frontier = set(new_sources)
    for level in range(4):
        reached = set()
        for net in frontier:
            for load, pin in synthesized.loads.get(net, []):
                cell = cells.get(synthesized.instances[load][0])
                if cell is None or cell["sequential"]:
                    continue
                for output_pin in cell["outputs"]:
                    if output_pin in synthesized.instances[load][1]:
                        reached.add(net_name(synthesized.instances[load][1][output_pin]))
        for net in sorted(reached | frontier):
            value = new_values[net]
            if balanced(value):
                conditions.setdefault(value.tobytes(), (net, value))
        frontier = reached
    condition_list = list(conditions.values())

    cones = {}
    pool = {}
    for register, name, data, old in changed:
        cones[old] = routed.fanin(net_name(routed.instances[old][1]["D"]), depth=6)
        for net in cones[old]:
            if net in routed_values and not net.startswith(("clknet", "clkbuf")):
                pool[net] = routed_values[net]
    pool_names = sorted(pool)
    pool_matrix = np.array([pool[n] for n in pool_names])

    full_cones = {}

    def full_cone(old):
        if old not in full_cones:
            full_cones[old] = routed.fanin(net_name(routed.instances[old][1]["D"]))
        return full_cones[old]

    def cofactors(old, target, forced):
        values = dict(routed_values)
        full = full_cone(old)
        cone = set()
        queue = [target]
        while queue:
            net = queue.pop()
            for load, pin in routed.loads.get(net, []):
                master = routed.instances[load][0]
                cell = cells.get(master)
                if cell is None or cell["sequential"]:
                    continue
                for output_pin, output_net in routed.instances[load][1].items():
                    output_net = net_name(output_net)
                    if output_pin in cell["outputs"] and output_net in full and load not in cone:
                        cone.add(load)
                        queue.append(output_net)
        gates = sorted(cone, key=lambda g: routed.order.get(net_name(routed.instances[g][1][routed_output(g)]), 0))
        results = []
        for value in forced:
            values[target] = value
            for gate_name in gates:
                out, result = routed.evaluate(gate_name, values, sources)
                values[out] = result
            results.append(values[net_name(routed.instances[old][1]["D"])])
        return results

    def routed_output(name):
        master, connections = routed.instances[name]
        for pin in cells[master]["outputs"]:
            if pin in connections:
                return pin
        return None

    # endpoints that a routed net reaches through logic
    changed_olds = {old for *_, old in changed}
    endpoint_memo = {}

    def endpoints(net):
        if net in endpoint_memo:
            return endpoint_memo[net]
        found = set()
        seen = {net}
        queue = [net]
        while queue:
            current = queue.pop()
            if routed.ports.get(current) == "output":
                found.add("port:" + current)
            for load, pin in routed.loads.get(current, []):
                master, connections = routed.instances[load]
                cell = cells.get(master)
                if cell is None:
                    found.add(f"macro:{load}")
                elif cell["sequential"]:
                    found.add(load if pin == "D" else f"{load}/{pin}")
                else:
                    for output_pin in cell["outputs"]:
                        output = connections.get(output_pin)
                        if output is not None and net_name(output) not in seen:
                            seen.add(net_name(output))
                            queue.append(net_name(output))
        endpoint_memo[net] = found
        return found

    substitutions = {}
    options = {}
    for register, name, data, old in changed:
        d_new = new_values[data]
        by_depth = sorted(cones[old].items(), key=lambda item: (item[1], item[0]))
        for target, depth in by_depth:
            if depth == 0 or target not in routed_values or target.startswith(("clknet", "clkbuf")):
                continue
            d0, d1 = cofactors(old, target, [sources.zeros, sources.ones])
            differs = d0 ^ d1
            if not differs.any() or ((d0 ^ d_new) & ~differs).any():
                continue
            required = ~(d_new ^ d1)
            present = routed_values[target]
            choice = None
            for condition, condition_value in condition_list:
                for inverted in (False, True):
                    select = ~condition_value if inverted else condition_value
                    if ((present ^ required) & differs & ~select).any():
                        continue
                    # A value that matters in few patterns would let an unrelated net pass as Z.
                    taken = differs & select
                    if popcount(taken) < 64:
                        continue
                    if not (((~present) ^ required) & taken).any():
                        choice = (condition, inverted, "invert")
                        break
                    misses = ((pool_matrix ^ required) & taken).any(axis=1)
                    hits = np.flatnonzero(~misses)
                    if len(hits):
                        choice = (condition, inverted, pool_names[hits[0]])
                        break
                    misses = ((~pool_matrix ^ required) & taken).any(axis=1)
                    hits = np.flatnonzero(~misses)
                    if len(hits):
                        choice = (condition, inverted, "~" + pool_names[hits[0]])
                        break
                if choice:
                    break
            if choice:
                loads = [(load, pin) for load, pin in routed.loads.get(target, [])
                         if cells.get(routed.instances[load][0]) is not None
                         and net_name(routed.instances[load][1][routed_output(load)]) in full_cone(old)]
                # A mux on loads that also lead to a register, pin or output that does not change
                # would change that too.
                if any(not endpoints(net_name(routed.instances[load][1][routed_output(load)])) <= changed_olds
                       for load, pin in loads):
                    continue
                options.setdefault(old, []).append((target, choice, loads))
                if len(options[old]) == 4:
                    break
        if old in options:
            substitutions[old] = [options[old].pop(0)]

    # a second set of patterns, which no edit is chosen on: each is taken only if it holds there too
    held_sources = Sources(arguments.seed + 2)
    for port in arguments.hold:
        held_sources.values["port:" + port] = held_sources.zeros
    held = (held_sources, synthesized.simulate(held_sources))
    held_routed = routed.simulate(held_sources)
    routed.simulate(sources)

    def pair_holds(data, old, partner, choice):
        condition, inverted, gate = choice
        select = ~held[1][condition] if inverted else held[1][condition]
        for net, net_inverted in gate or ():
            select = select & (~held_routed[net] if net_inverted else held_routed[net])
        own = held_routed[net_name(routed.instances[old][1]["D"])]
        other = held_routed[net_name(routed.instances[partner][1]["D"])]
        return np.array_equal(held[1][data], (select & other) | (~select & own))

    def pair_candidates(required, differs, local, local_matrix, shallow, shallow_matrix):
        both = np.concatenate([shallow_matrix, ~shallow_matrix])
        names = [(n, False) for n in shallow] + [(n, True) for n in shallow]
        for condition, condition_value in condition_list:
            for inverted in (False, True):
                select = ~condition_value if inverted else condition_value
                if not ((select ^ required) & differs).any():
                    yield (condition, inverted, None)
                    continue
                if (required & ~select).any():
                    continue
                care = differs & select
                for gate_inverted in (False, True):
                    matrix = ~local_matrix if gate_inverted else local_matrix
                    for hit in np.flatnonzero(~((matrix ^ required) & care).any(axis=1)):
                        yield (condition, inverted, ((local[hit], gate_inverted),))
                # two routed nets of the shallow cone: the first must hold wherever S does
                covers = np.flatnonzero(~((required & care) & ~both).any(axis=1))
                for first in covers:
                    within = care & both[first]
                    for hit in np.flatnonzero(~((both ^ required) & within).any(axis=1)):
                        if hit != first:
                            yield (condition, inverted, (names[first], names[hit]))

    # Rectification by a partner register
    # Where a register's new next state is, under a select S, the routed next state of another
    # changed register (a pixel that changes datapaths), the edit is one mux at its D pin,
    # S ? D(partner) : D(own). S is a net of the new netlist near the new registers, alone or
    # ANDed with a routed net of the register's fan-in cone. Both D nets keep their drivers, so the
    # routed logic is unchanged, and S is required only where the two D values differ: there, in
    # half or more of the patterns, it must be exact.
    routed_d = {old: routed_values[net_name(routed.instances[old][1]["D"])] for *_, old in changed}
    pairs_found = 0
    for register, name, data, old in changed:
        d_new = new_values[data]
        d_own = routed_d[old]
        if np.array_equal(d_new, d_own):
            continue
        local = [n for n in sorted(cones[old], key=lambda n: (cones[old][n], n))
                 if n in routed_values and not n.startswith(("clknet", "clkbuf", "test_"))]
        local_matrix = np.array([routed_values[n] for n in local])
        shallow = [n for n in local if cones[old][n] <= 4]
        shallow_matrix = np.array([routed_values[n] for n in shallow])
        found = None
        for partner in sorted(routed_d):
            if partner == old:
                continue
            d_partner = routed_d[partner]
            differs = d_own ^ d_partner
            if popcount(differs) < 64 * WORDS // 16 or ((d_new ^ d_own) & ~differs).any():
                continue
            required = ~(d_new ^ d_partner) & differs
            tried = 0
            for choice in pair_candidates(required, differs, local, local_matrix, shallow, shallow_matrix):
                tried += 1
                if pair_holds(data, old, partner, choice):
                    found = choice
                    break
                if tried == 200:
                    break
            if found:
                d_net = net_name(routed.instances[old][1]["D"])
                partner_net = net_name(routed.instances[partner][1]["D"])
                substitutions[old] = [(d_net, (found[0], found[1], partner_net, found[2]), [(old, "D")])]
                options.pop(old, None)
                pairs_found += 1
                break
    print(f"netlist patch: {pairs_found} registers by a partner register")

    changed_names = {r for r, *_ in changed}

    twins = {}
    for name in synthesized.instances:
        if synthesized.is_register(name):
            twins[synthesized.alias.get(register_name(name), register_name(name))] = name

    def mux_value(target, condition, inverted, other, gate=None):
        select = ~new_values[condition] if inverted else new_values[condition]
        for net, net_inverted in gate or ():
            select = select & (~routed_values[net] if net_inverted else routed_values[net])
        present = routed_values[target]
        if other == "invert":
            other_value = ~present
        elif other.startswith("~"):
            other_value = ~routed_values[other[1:]]
        else:
            other_value = routed_values[other]
        return (select & other_value) | (~select & present)

    last_patched = [routed_values]

    # The substitutions are checked on the routed netlist with their muxes in place, so that a
    # mux's other input or a load that another substitution changes takes its changed value.
    # Each select is the new netlist's net, preset from its simulation.
    def substituted(substitutions, new_set):
        instances = {name: (master, dict(connections)) for name, (master, connections) in routed.instances.items()}
        presets = {}
        outputs = {}
        for old, (target, choice, loads) in \
                [(old, entry) for old, entries in substitutions.items() for entry in entries]:
            condition, inverted, other = choice[:3]
            gate = choice[3] if len(choice) > 3 else None
            key = (target,) + tuple(choice)
            if key not in outputs:
                index = len(outputs)
                select = f"__select_{index}"
                presets[select] = ~new_set[condition] if inverted else new_set[condition]
                if gate:
                    # the select ANDed with routed nets, which the other edits may change
                    terms = [f"__condition_{index}"]
                    for number, (net, net_inverted) in enumerate(gate):
                        if net_inverted:
                            instances[f"__gate_inverse_{index}_{number}"] = ("INVx1_ASAP7_75t_L",
                                                                              {"A": net, "Y": f"__gate_inverse_{index}_{number}"})
                            net = f"__gate_inverse_{index}_{number}"
                        terms.append(net)
                    presets[terms[0]] = presets.pop(select)
                    master = "AND2x2_ASAP7_75t_L" if len(terms) == 2 else "AND3x1_ASAP7_75t_L"
                    connections = dict(zip("ABC", terms))
                    connections["Y"] = select
                    instances[f"__and_{index}"] = (master, connections)
                output = f"__mux_{index}"
                if other == "invert":
                    instances[f"__xor_{index}"] = ("XOR2x2_ASAP7_75t_L", {"A": select, "B": target, "Y": output})
                else:
                    source = other
                    if other.startswith("~"):
                        source = f"__other_{index}"
                        instances[f"__other_{index}"] = ("INVx1_ASAP7_75t_L", {"A": other[1:], "Y": source})
                    instances[f"__inverse_{index}"] = ("INVx1_ASAP7_75t_L", {"A": select, "Y": f"__inverse_{index}"})
                    instances[f"__ao22_{index}"] = ("AO22x1_ASAP7_75t_L", {"A1": select, "A2": source,
                                                                          "B1": f"__inverse_{index}", "B2": target,
                                                                          "Y": output})
                outputs[key] = output
            for load, pin in loads:
                instances[load][1][pin] = outputs[key]
        return netlist_from(instances, routed.ports, cells), presets

    def check_substitutions(substitutions, trial_fixed=(), patterns=None):
        pattern_sources, new_set = patterns or (sources, new_values)
        netlist, presets = substituted(substitutions, new_set)
        patched_values = netlist.simulate(pattern_sources, presets=presets)
        cone_copied = {old for *_, old in changed if old not in substitutions and old not in trial_fixed}
        failed = []
        for register, name in sorted(routed_registers.items()):
            if name in cone_copied or register not in twins:
                continue
            expected = new_set[net_name(synthesized.instances[twins[register]][1]["D"])]
            if not np.array_equal(patched_values[net_name(netlist.instances[name][1]["D"])], expected):
                failed.append(name)
        if patterns is None:
            last_patched[0] = patched_values
        return failed

    unmatched = [r for r, n, d, old in changed if old not in substitutions]
    print(f"netlist patch: no substitution found for {len(unmatched)} registers: {unmatched[:8]}")

    # whole netlist again, with the substitutions; a register that disagrees loses its own
    # A register may already be right through a substitution of another register on its path,
    # in which case its own would apply the change twice.
    fixed_by_others = []
    while substitutions:
        failed = check_substitutions(substitutions)
        if not failed:
            # the same on the held-out patterns
            failed = check_substitutions(substitutions, patterns=held)
            if not failed:
                break
            print(f"netlist patch: {len(failed)} registers disagree on the second patterns: {failed[:5]}")
            for name in failed:
                if name not in substitutions:
                    raise SystemExit(f"{name} disagrees without a substitution of its own")
                if options.get(name):
                    substitutions[name] = [options[name].pop(0)]
                else:
                    del substitutions[name]
            continue
        print(f"netlist patch: {len(failed)} registers disagree with their substitution: {failed[:5]}")
        trial = {old: entry for old, entry in substitutions.items() if old not in failed}
        if not check_substitutions(trial, failed) and not check_substitutions(trial, failed, held):
            fixed_by_others.extend(failed)
            substitutions = trial
            break
        for name in failed:
            if name not in substitutions:
                raise SystemExit(f"{name} disagrees without a substitution of its own")
            if options.get(name):
                substitutions[name] = [options[name].pop(0)]
            else:
                del substitutions[name]

    reconnect = []
    reconnect_pins = []
    cone_sizes = {}
    muxes = {}
    inverses = {}
    load_moves = []

    # Cone copies and the muxes' selects stop only at nets that the substitutions leave as they
    # were. A net behind a substitution's mux no longer carries the value it was matched on. A
    # copy that stopped there stood in series with the routed adder (-346.7 ps in run B-12's first
    # ECO layout), and selects taken there gave 37 wrong register bits in its fourth.
    if substitutions:
        check_substitutions(substitutions)
        moved = {net for net, value in last_patched[0].items()
                 if net in routed_values and not np.array_equal(value, routed_values[net])}
        for key in list(known):
            kept = [net for net in known[key] if net not in moved]
            if kept:
                known[key] = kept
            else:
                del known[key]
        print(f"netlist patch: {len(moved)} routed nets change value under the substitutions")

    # muxes first, then the cone copies
    gated_selects = {}

    def inverse_of(condition, select, owner):
        if condition not in inverses:
            inverses[condition] = new_net()
            copied[f"select:{condition}"] = ("INVx1_ASAP7_75t_L", "Y", inverses[condition], {"A": select}, owner)
        return inverses[condition]

    def mux_edit(old, target, choice, loads):
        condition, inverted, other = choice[:3]
        gate = choice[3] if len(choice) > 3 else None
        key = (target,) + tuple(choice)
        if key not in muxes:
            anchor[0] = old
            select = resolve(condition)
            output = new_net()
            cell = f"mux:{len(muxes)}"
            if other == "invert":
                master = "XNOR2x2_ASAP7_75t_L" if inverted else "XOR2x2_ASAP7_75t_L"
                copied[cell] = (master, "Y", output, {"A": select, "B": [target]}, old)
            else:
                if gate:
                    select_key = f"{condition}:{inverted}:{gate}"
                    if select_key not in gated_selects:
                        terms = [inverse_of(condition, select, old) if inverted else select]
                        for net, net_inverted in gate:
                            if net_inverted:
                                if f"gate:{net}" not in copied:
                                    copied[f"gate:{net}"] = ("INVx1_ASAP7_75t_L", "Y", new_net(), {"A": [net]}, old)
                                terms.append(copied[f"gate:{net}"][2])
                            else:
                                terms.append([net])
                        on = new_net()
                        master = "AND2x2_ASAP7_75t_L" if len(terms) == 2 else "AND3x1_ASAP7_75t_L"
                        copied[f"gated:{select_key}"] = (master, "Y", on, dict(zip("ABC", terms)), old)
                        off = new_net()
                        copied[f"gated:{select_key}:inverse"] = ("INVx1_ASAP7_75t_L", "Y", off, {"A": on}, old)
                        gated_selects[select_key] = (on, off)
                    on, off = gated_selects[select_key]
                else:
                    inverse = inverse_of(condition, select, old)
                    on, off = (inverse, select) if inverted else (select, inverse)
                if other.startswith("~"):
                    source = new_net()
                    copied[f"{cell}:other"] = ("INVx1_ASAP7_75t_L", "Y", source, {"A": [other[1:]]}, old)
                else:
                    source = [other]
                copied[cell] = ("AO22x1_ASAP7_75t_L", "Y", output,
                                {"A1": on, "A2": source, "B1": off, "B2": [target]}, old)
            muxes[key] = output
            known.setdefault(mux_value(target, *choice).tobytes(), []).insert(0, output[0])
        for load in loads:
            if (load, muxes[key]) not in load_moves:
                load_moves.append((load, muxes[key]))

    for register, name, data, old in changed:
        if old not in substitutions:
            continue
        for target, choice, loads in substitutions[old]:
            mux_edit(old, target, choice, loads)
        cone_sizes[register] = 0

    for register, name, data, old in changed:
        if old in substitutions or old in fixed_by_others:
            continue
        before = len(copied)
        anchor[0] = old
        reconnect.append((old, resolve(data)))
        cone_sizes[register] = len(copied) - before

    for name, pin, net in pins_changed:
        anchor[0] = name
        reconnect_pins.append((name, pin, resolve(net)))
    flops = []
    for register, name, data in added:
        anchor[0] = name
        output = None
        for pin, net in synthesized.instances[name][1].items():
            if pin in ("QN", "Q"):
                output = (pin, resolve(net_name(net)))
        flops.append((name, synthesized.instances[name][0], resolve(data), output))

    # Tcl edits
    def tcl_list(items):
        return "{" + " ".join("{%s}" % item for item in items) + "}"

    lines = []
    for index, (name, (master, pin, output, inputs, owner)) in enumerate(sorted(copied.items())):
        cell = f"{PREFIX}_{index}"
        pins = " ".join(f"{p} {tcl_list(n)}" for p, n in sorted(inputs.items()))
        lines.append(f"eco_cell {cell} {master} {{{owner}}} {{{pins}}} {pin} {output[0]}")
    for name, master, data, output in flops:
        lines.append(f"eco_flop {{{name}}} {master} {tcl_list(data)} {output[0]} {output[1][0]}")
    for old, data in reconnect:
        lines.append(f"eco_data {{{old}}} {tcl_list(data)}")
    for name, pin, net in reconnect_pins:
        lines.append(f"eco_pin {{{name}}} {pin} {tcl_list(net)}")
    for (name, pin), net in load_moves:
        lines.append(f"eco_pin {{{name}}} {pin} {tcl_list(net)}")
    # The edits applied to a copy of the routed netlist, simulated again on fresh patterns: every
    # register must then take the resynthesized netlist's next state.
    def first(candidates):
        return candidates[0]

    patched = Netlist.__new__(Netlist)
    patched.cells = cells
    patched.alias = {}
    patched.ports = routed.ports
    patched.instances = {name: (master, dict(connections)) for name, (master, connections) in routed.instances.items()}
    for index, (name, (master, pin, output, inputs, owner)) in enumerate(sorted(copied.items())):
        connections = {p: first(n) for p, n in inputs.items()}
        connections[pin] = output[0]
        patched.instances[f"{PREFIX}_{index}"] = (master, connections)
    for name, master, data, output in flops:
        patched.instances[name] = ("SDFHx1_ASAP7_75t_L", {"D": first(data), output[0]: output[1][0], "CLK": "1'b0"})
    for old, data in reconnect:
        patched.instances[old][1]["D"] = first(data)
    for (name, pin), net in load_moves:
        patched.instances[name][1][pin] = first(net)
    if arguments.selftest and load_moves:
        # one edit left out: the check must then fail
        (name, pin), net = load_moves[0]
        patched.instances[name][1][pin] = routed.instances[name][1][pin]
        print(f"netlist patch: self-test, {name}/{pin} left as routed")
    patched.drivers = {}
    patched.loads = {}
    for name, (master, connections) in patched.instances.items():
        cell = cells.get(master)
        for pin, net in connections.items():
            net = net_name(net)
            if cell and pin in cell["outputs"] or (cell is None and pin_is_macro_output(pin)):
                patched.drivers[net] = (name, pin)
            else:
                patched.loads.setdefault(net, []).append((name, pin))
    check_sources = Sources(arguments.seed + 1)
    for port in arguments.hold:
        check_sources.values["port:" + port] = check_sources.zeros
    patched_check = patched.simulate(check_sources)
    synthesized_check = synthesized.simulate(check_sources)
    wrong = []
    for register, name in sorted(twins.items()):
        routed_name = routed_registers.get(register)
        if routed_name is None:
            routed_name = next((f for f, *_ in flops if register_name(f) == register), None)
        if routed_name is None:
            continue
        expected = synthesized_check[net_name(synthesized.instances[name][1]["D"])]
        got = patched_check.get(net_name(patched.instances[routed_name][1]["D"]))
        if got is None or not np.array_equal(got, expected):
            wrong.append(register)
    if wrong:
        for register in wrong[:4]:
            routed_name = routed_registers.get(register)
            print(f"netlist patch: {register} was edited as {substitutions.get(routed_name, 'a cone copy')}")
        raise SystemExit(f"netlist patch: {len(wrong)} registers disagree once patched: {wrong[:8]}")
    print(f"netlist patch: the patched netlist agrees on every register, {64 * WORDS} new patterns")

    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    summary = {
        "registers_changed": [r for r, *_ in changed],
        "registers_added": [r for r, *_ in added],
        "registers_dropped": dropped,
        "registers_renamed": len(synthesized.alias),
        "pins_changed": [f"{n}/{p}" for n, p, _ in pins_changed],
        "cells_copied": len(copied),
        "registers_by_substitution": len(substitutions),
        "registers_fixed_by_others": fixed_by_others,
        "muxes": len(muxes),
        "cone_sizes": cone_sizes,
        "copied_masters": sorted({v[0] for v in copied.values()}),
        "nets_new": len(new_nets),
        "patterns": 64 * WORDS,
        "seed": arguments.seed,
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
    print(f"netlist patch: {len(changed)} registers changed, {len(added)} added, {len(dropped)} dropped, "
          f"{len(copied)} cells copied")


if __name__ == "__main__":
    main()

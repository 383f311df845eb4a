"""ECO 2 on the spare database: picks spares and writes the metal-only edit as Tcl."""

import argparse
import json
import re
import sys

sys.path.insert(0, "eco/spares")
from layout import Layout  # noqa: E402

OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
HALF_BITS = 16


def odb_name(token):
    """Name of a Verilog identifier as the database keeps it."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+\s)|[^()]*?)\)", body):
                if net.strip():
                    pins[pin] = odb_name(net)
            name = odb_name(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def drives(self, net):
        name, _ = self.driver[net]
        return name, self.cells[name][0]

    def source(self, net):
        """Follows buffers back to the first cell that is not a buffer."""
        while net in self.driver:
            name, master = self.drives(net)
            if not master.startswith(("BUF", "HB")):
                return name, net
            net = self.cells[name][1]["A"]
        return None, net


def find(netlist, name):
    if name not in netlist.cells:
        sys.exit(f"no cell {name}")
    return netlist.cells[name]


def register(netlist, pattern):
    names = [name for name in netlist.cells if re.fullmatch(pattern, name)]
    if len(names) != 1:
        sys.exit(f"{len(names)} cells match {pattern}")
    return names[0]


def partner(pin):
    return {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}[pin]


def pin_on(pins, net):
    found = [pin for pin, value in pins.items() if value == net and pin not in OUTPUTS]
    if len(found) != 1:
        sys.exit(f"net {net} is on pins {found}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    layout = Layout(args.def_file)
    place = {component["raw"]: (component["x"], component["y"]) for component in layout.components}

    # free spares by kind
    spares = {}
    for name, (master, pins) in netlist.cells.items():
        match = re.fullmatch(r"spare_\d+_(\w+?)_\d+", name)
        if match:
            spares.setdefault(master, []).append(name)
    used = []

    def take(master, near):
        candidates = spares.get(master, [])
        if not candidates:
            sys.exit(f"no spare {master} left")
        best = min(candidates, key=lambda name: abs(place[name][0] - near[0]) + abs(place[name][1] - near[1]))
        candidates.remove(best)
        used.append(best)
        return best

    edits = []
    new_nets = []

    def new_net():
        name = f"ceiling_net_{len(new_nets)}"
        new_nets.append(name)
        edits.append(("net", name))
        return name

    def wire(cell, pin, net):
        edits.append(("connect", cell, pin, net))

    def gate(master, near, inputs, cell=None):
        if cell is None:
            cell = take(master, near)
        for pin, net in inputs.items():
            wire(cell, pin, net)
        out = new_net()
        wire(cell, "Y", out)
        return cell, out

    # phase registers and their next-state gates
    phase = {}
    for set_index in (0, 1):
        for bit in (0, 1):
            phase[set_index, bit] = register(netlist, re.escape(f"u_config.phases\\[{set_index}\\]\\[{bit}\\]") + r"\$_DFFE_PP_")
    for name in phase.values():
        if not netlist.cells[name][0].startswith("SDFH"):
            sys.exit(f"{name} is no scan flop")
    clock = find(netlist, phase[0, 0])[1]["CLK"]
    scan_enable = find(netlist, phase[0, 0])[1]["SE"]
    for name in phase.values():
        if find(netlist, name)[1]["CLK"] != clock or find(netlist, name)[1]["SE"] != scan_enable:
            sys.exit("the phase registers are not on one clock leaf and scan enable")

    config_bit1 = register(netlist, re.escape("u_parser.config_data\\[1\\]") + r"\$_\w+")
    config_bit3 = register(netlist, re.escape("u_parser.config_data\\[3\\]") + r"\$_\w+")
    bit3_inverted = find(netlist, config_bit3)[1]["QN"]

    # each ceiling register copies the phase register's column bit: AOI22 of hold and of an AO22
    # of load and copy
    ceiling = {}
    shape = {}
    for set_index in (0, 1):
        own = phase[set_index, 0]
        other = phase[1 - set_index, 0]
        own_pins = find(netlist, own)[1]
        hold_gate, hold_master = netlist.drives(own_pins["D"])
        if not hold_master.startswith("AOI22"):
            sys.exit(f"{own} D is driven by {hold_master}")
        hold_pins = find(netlist, hold_gate)[1]
        own_pin = pin_on(hold_pins, own_pins["QN"])
        load_pin = [pin for pin in ("A1", "A2", "B1", "B2") if pin not in (own_pin, partner(own_pin))]
        select_gate = None
        for pin in load_pin:
            gate_name, master = netlist.drives(hold_pins[pin]) if hold_pins[pin] in netlist.driver else (None, "")
            if master.startswith("AO22"):
                select_gate, select_pin = gate_name, pin
        if select_gate is None:
            sys.exit(f"{own}: no AO22 of load and copy")
        select_pins = find(netlist, select_gate)[1]
        other_pin = pin_on(select_pins, find(netlist, other)[1]["QN"])
        data_pins = [pin for pin in ("A1", "A2", "B1", "B2") if pin not in (other_pin, partner(other_pin))]
        data_pin = [pin for pin in data_pins if netlist.source(select_pins[pin])[0] == config_bit1]
        if len(data_pin) != 1:
            sys.exit(f"{select_gate}: no input from {config_bit1}")
        data_pin = data_pin[0]
        if netlist.source(select_pins[data_pin])[1] != find(netlist, config_bit1)[1]["QN"]:
            sys.exit(f"{select_gate}: the control bit is not taken from the inverted output")
        shape[set_index] = {"hold": hold_pins[partner(own_pin)], "select": hold_pins[partner(select_pin)],
                            "load": select_pins[partner(data_pin)], "copy": select_pins[partner(other_pin)],
                            "own_pin": own_pin, "select_pin": select_pin, "data_pin": data_pin,
                            "other_pin": other_pin}

    near_phase = place[phase[1, 1]]
    for set_index in (0, 1):
        ceiling[set_index] = take("SDFHx1_ASAP7_75t_L", near_phase)
    outputs = {set_index: new_net() for set_index in (0, 1)}
    # the control bit from its buffered copy nearest the ceiling registers
    # The register's own output reaches the configuration sets only through its buffers, and taken
    # directly it rose in 453 ps at SS at the select (run B-15's second edit).
    copies = [bit3_inverted]
    pending = [bit3_inverted]
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if master.startswith("BUF") and pin == "A":
                copies.append(pins["Y"])
                pending.append(pins["Y"])

    def driver_place(net):
        return place[netlist.driver[net][0]]

    bit3_copy = min(copies, key=lambda net: abs(driver_place(net)[0] - near_phase[0]) + abs(driver_place(net)[1] - near_phase[1]))

    for set_index in (0, 1):
        form = shape[set_index]
        flop = ceiling[set_index]
        near = place[flop]
        select_cell, select_out = gate("AO22x1_ASAP7_75t_L", near, {
            form["data_pin"]: bit3_copy, partner(form["data_pin"]): form["load"],
            form["other_pin"]: outputs[1 - set_index], partner(form["other_pin"]): form["copy"]})
        hold_cell, hold_out = gate("AOI22xp5_ASAP7_75t_L", near, {
            form["own_pin"]: outputs[set_index], partner(form["own_pin"]): form["hold"],
            form["select_pin"]: select_out, partner(form["select_pin"]): form["select"]})
        wire(flop, "D", hold_out)
        wire(flop, "QN", outputs[set_index])
        wire(flop, "CLK", clock)
        wire(flop, "SE", scan_enable)

    # scan: both registers after the last phase register
    last = phase[1, 1]
    last_out = find(netlist, last)[1]["QN"]
    successors = [(name, pin) for name, pin in netlist.loads.get(last_out, []) if pin == "SI"]
    if len(successors) != 1:
        sys.exit(f"{last} has {len(successors)} scan successors")
    successor = successors[0]
    wire(ceiling[0], "SI", last_out)
    wire(ceiling[1], "SI", outputs[0])
    edits.append(("disconnect", successor[0], "SI"))
    wire(successor[0], "SI", outputs[1])

    # ceiling of the leaving beat's set: inverted, out_tag ? c1 : c0
    out_tag = register(netlist, re.escape("u_vst.out_tag") + r"\$_\w+")
    tag_inverted = find(netlist, out_tag)[1]["QN"]
    tag = [netlist.cells[name][1]["Y"] for name, pin in netlist.loads.get(tag_inverted, [])
           if netlist.cells[name][0].startswith("INV")]
    if not tag:
        sys.exit("no inverter on out_tag")
    # each half's register bits, inverters and port buffers
    halves = []
    for half in (0, 1):
        bits = []
        for offset in range(HALF_BITS):
            index = HALF_BITS * half + offset
            flop = register(netlist, re.escape(f"u_vst.pix_data\\[{index}\\]") + r"\$_\w+")
            inverted = find(netlist, flop)[1]["QN"]
            port = f"pix_data[{index}]"
            buffer_cell, _ = netlist.drives(port)
            buffer_in = find(netlist, buffer_cell)[1]["A"]
            inverter, master = netlist.drives(buffer_in)
            if not master.startswith("INV") or find(netlist, inverter)[1]["A"] != inverted:
                sys.exit(f"{port} is not an inverter and buffer from {flop}")
            bits.append({"flop": flop, "inverted": inverted, "true": buffer_in, "buffer": buffer_cell})
        halves.append({"bits": bits})

    # last levels first, from the cluster nearest each half's port buffer of bit 0
    # The ceiling reaches the port through these gates, so they share one cluster to keep
    # their wires short (run B-15's first edit spread them over three and missed by 63 ps).
    for entry in halves:
        port_buffer = place[entry["bits"][0]["buffer"]]
        entry["and"] = take("AND2x2_ASAP7_75t_L", port_buffer)
        near = place[entry["and"]]
        entry["keep"] = take("NAND3xp33_ASAP7_75t_L", near)
        entry["top"] = take("NOR2xp33_ASAP7_75t_L", near)
        entry["low"] = take("NOR3xp33_ASAP7_75t_L", near)

    # the ceiling registers' outputs buffered towards the VST
    buffered = {}
    for set_index in (0, 1):
        _, buffered[set_index] = gate("BUFx4f_ASAP7_75t_L", place[ceiling[set_index]], {"A": outputs[set_index]})
    middle = tuple((place[halves[0]["top"]][axis] + place[halves[1]["top"]][axis]) // 2 for axis in (0, 1))
    _, ceiling_inverted = gate("AO22x1_ASAP7_75t_L", middle, {
        "A1": tag[0], "A2": buffered[1], "B1": tag_inverted, "B2": buffered[0]})

    # each half: bit 0 cleared when bits 15:0 are all ones and the ceiling is set
    for entry in halves:
        bits = entry["bits"]
        xs = [place[bit["flop"]][0] for bit in bits]
        ys = [place[bit["flop"]][1] for bit in bits]
        near = (sum(xs) // len(xs), sum(ys) // len(ys))
        _, high_1 = gate("NOR3xp33_ASAP7_75t_L", near, {"A": bits[1]["inverted"], "B": bits[2]["inverted"], "C": bits[3]["inverted"]})
        _, high_2 = gate("NOR3xp33_ASAP7_75t_L", near, {"A": bits[4]["inverted"], "B": bits[5]["inverted"], "C": bits[6]["inverted"]})
        _, low_3 = gate("NAND3xp33_ASAP7_75t_L", near, {"A": bits[7]["true"], "B": bits[8]["true"], "C": bits[9]["true"]})
        _, low_4 = gate("NAND3xp33_ASAP7_75t_L", near, {"A": bits[10]["true"], "B": bits[11]["true"], "C": bits[12]["true"]})
        _, high_5 = gate("NOR2xp33_ASAP7_75t_L", near, {"A": bits[13]["inverted"], "B": bits[14]["inverted"]})
        _, low_12 = gate("NAND2xp5_ASAP7_75t_L", near, {"A": high_1, "B": high_2})
        _, high_low = gate("NOR3xp33_ASAP7_75t_L", near, {"A": low_12, "B": low_3, "C": low_4}, entry["low"])
        _, high_top = gate("NOR2xp33_ASAP7_75t_L", near, {"A": bits[15]["inverted"], "B": ceiling_inverted}, entry["top"])
        _, keep = gate("NAND3xp33_ASAP7_75t_L", near, {"A": high_low, "B": high_5, "C": high_top}, entry["keep"])
        _, bit0 = gate("AND2x2_ASAP7_75t_L", near, {"A": bits[0]["true"], "B": keep}, entry["and"])
        edits.append(("disconnect", bits[0]["buffer"], "A"))
        wire(bits[0]["buffer"], "A", bit0)
    halves = [{"bit0": entry["bits"][0]["flop"], "buffer": entry["bits"][0]["buffer"]} for entry in halves]

    # the Tcl edit
    with open(args.tcl, "w") as handle:
        handle.write(f"# generated by eco/pixel_ceiling/ceiling_edit.py from {args.netlist}\n")
        handle.write("set ceiling_spares {\n")
        for name in used:
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")
        handle.write("set ceiling_edits {\n")
        for edit in edits:
            handle.write("  {" + " ".join("{" + str(item) + "}" for item in edit) + "}\n")
        handle.write("}\n")
        handle.write(f"set ceiling_registers {{{{{ceiling[0]}}} {{{ceiling[1]}}}}}\n")

    # chain listing with the ceiling registers after the last phase register
    lines = open(args.chains).read().splitlines()
    output = [lines[0]]
    shift = 0
    chain_of_last = None
    for line in lines[1:]:
        chain, clock_name, position, instance = line.split(",")
        if shift and chain != chain_of_last:
            shift = 0
        output.append(",".join([chain, clock_name, str(int(position) + shift), instance]))
        if instance == last:
            chain_of_last = chain
            for flop in (ceiling[0], ceiling[1]):
                shift += 1
                output.append(",".join([chain, clock_name, str(int(position) + shift), flop]))
    if chain_of_last is None:
        sys.exit(f"{last} is on no chain of {args.chains}")
    with open(args.chains_out, "w") as handle:
        handle.write("\n".join(output) + "\n")

    kinds = {}
    for name in used:
        master = netlist.cells[name][0]
        kinds[master] = kinds.get(master, 0) + 1
    summary = {"control_bit": bit3_copy, "spares_used": len(used), "spares": used, "by_kind": kinds, "registers": [ceiling[0], ceiling[1]],
               "new_nets": len(new_nets), "halves": halves, "chain": chain_of_last}
    json.dump(summary, open(args.summary, "w"), indent=2)
    print(f"ceiling edit: {len(used)} spares, {len(new_nets)} new nets, {len(edits)} edits, "
          f"registers {ceiling[0]} and {ceiling[1]} on chain {chain_of_last}")


if __name__ == "__main__":
    main()

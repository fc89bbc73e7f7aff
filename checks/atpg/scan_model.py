#!/usr/bin/env python3
# ==============================================================================
# scan_model.py  Capture model of the scanned netlist for ATPG
# ==============================================================================
"""Usage: scan_model.py NETLIST CHAINS TOP LIBERTY_DIR OUTPUT"""

import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_bench import plain_name, read_chains  # noqa: E402

CLOCKS = ("core_clk", "ctl_clk")
HELD = {"test_mode": 1, "scan_en": 0, "core_rst_n": 1, "ctl_rst_n": 1}
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBRARY_FLAVOURS = ("RVT", "LVT", "SLVT")
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:]")


def fail(message):
    sys.exit(f"scan_model: {message}")


# ---------------------------------------------------------------- liberty
def parse_function(text):
    """Liberty function to a postfix program over the cell's input pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^&|()']|[01]", text)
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
            return primary() + [("not",)]
        if token == "(":
            program = expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            program = [("const", int(token))]
        elif re.match(r"[A-Za-z_]", token):
            program = [("pin", token)]
        else:
            fail(f"unparsed function {text}")
        while peek() == "'":
            take()
            program = program + [("not",)]
        return program

    def term():
        program = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            program = program + primary() + [("and",)]
        return program

    def xor_term():
        program = term()
        while peek() == "^":
            take()
            program = program + term() + [("xor",)]
        return program

    def expression():
        program = xor_term()
        while peek() in ("+", "|"):
            take()
            program = program + xor_term() + [("or",)]
        return program

    program = expression()
    if position != len(tokens):
        fail(f"trailing tokens in function {text}")
    return program


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced Liberty block")


def read_liberty(folder, wanted):
    cells = {}
    files = []
    for flavour in LIBRARY_FLAVOURS:
        for group in LIBRARY_GROUPS:
            found = sorted(Path(folder).glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {flavour} TT Liberty in {folder}")
            files.append(found[0])
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end() - 1:block_end(text, match.end() - 1)]
            pins = {}
            for chunk in re.split(r"\n\s*pin \(", body)[1:]:
                pin = chunk[:chunk.index(")")]
                direction = re.search(r"\bdirection : (\w+)", chunk).group(1)
                function = re.search(r"\bfunction : \"([^\"]*)\"", chunk)
                pins[pin] = (direction, function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable) \(", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


def read_macro_pins(folder, name):
    """Pin directions of a macro from its Liberty: name -> (direction, clock)."""
    path = Path(folder) / f"{name}.lib"
    if not path.exists():
        fail(f"no Liberty for macro {name} in {folder}")
    text = path.read_text()
    starts = list(re.finditer(r"\b(?:pin|bus)\s*\((\w+)\)\s*\{", text))
    pins = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        chunk = text[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", chunk)
        if not direction:
            fail(f"{path}: pin {match.group(1)} has no direction")
        pins[match.group(1)] = (direction.group(1), bool(re.search(r"\bclock\s*:\s*true", chunk)))
    if not pins:
        fail(f"{path}: no pins")
    return pins


# ---------------------------------------------------------------- netlist
def read_netlist(path, top):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    ports = {}
    instances = []
    position = 0
    in_top = False

    def net_name():
        nonlocal position
        token = tokens[position]
        position += 1
        if token.startswith("\\"):
            return plain_name(token)
        if tokens[position:position + 1] == ["["]:
            bit = tokens[position + 1]
            position += 3
            return f"{token}[{bit}]"
        return token

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            in_top = tokens[position + 1] == top
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            in_top = False
            position += 1
            continue
        if not in_top:
            position += 1
            continue
        if token in ("input", "output", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            high = low = None
            if words and words[0] == "[":
                high, low = int(words[1]), int(words[3])
                words = words[5:]
            if token != "wire":
                for name in words:
                    if name == ",":
                        continue
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)] if high is not None else [name]
                    ports[name] = (token, bits)
            position = end + 1
            continue
        if token == "assign":
            fail("assign statements are not read")
        cell = token
        instance = plain_name(tokens[position + 1])
        position += 2
        if tokens[position] != "(":
            fail(f"unparsed statement at {cell} {instance}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"unparsed connection in {instance}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            if tokens[position] == "{":
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    nets.append(net_name())
                position += 1
            elif tokens[position] != ")":
                nets.append(net_name())
            if tokens[position] != ")":
                fail(f"unparsed pin {pin} of {instance}")
            position += 1
            pins[pin] = nets
        position += 1
        if tokens[position] != ";":
            fail(f"missing ; after {instance}")
        position += 1
        instances.append((cell, instance, pins))
    if not ports:
        fail(f"no ports of {top} in {path}")
    return ports, instances


def cell_kind(cell, library):
    for prefix, kind in (("SDFH", "scan"), ("DFFHQN", "flop"), ("DLL", "latch"), ("ICG", "gate"), ("TIEHI", "tie1"), ("TIELO", "tie0")):
        if cell.startswith(prefix):
            return kind
    if cell in MACROS:
        return "macro"
    if library[cell]["sequential"]:
        fail(f"sequential cell {cell} has no model")
    return "logic"


# ---------------------------------------------------------------- model
def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[0])
    netlist_path, chains_path, top, liberty_dir, output = sys.argv[1:]
    ports, instances = read_netlist(netlist_path, top)
    chains = read_chains(chains_path)

    kit = {cell for cell, _, _ in instances if cell not in MACROS}
    for cell in kit:
        if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
            fail(f"cell {cell} is not from the kit")
    library = read_liberty(liberty_dir, kit)
    for name in MACROS:
        library[name] = {"pins": {}, "sequential": True}

    # Macro pins, from the macros' Liberty
    macro_pins = {}
    for cell, instance, pins in instances:
        if cell in MACROS:
            macro_pins.setdefault(cell, read_macro_pins(liberty_dir, cell))
            for pin in pins:
                if pin not in macro_pins[cell]:
                    fail(f"macro pin {cell}.{pin} is not in its Liberty")

    def macro_output(cell, pin):
        return macro_pins[cell][pin][0] == "output"

    def macro_clock(cell, pin):
        return macro_pins[cell][pin][1]

    # Drivers and loads
    driver = {}
    loads = defaultdict(list)
    for number, (cell, instance, pins) in enumerate(instances):
        kind = cell_kind(cell, library)
        for pin, nets in pins.items():
            if kind == "macro":
                output_pin = macro_output(cell, pin)
            else:
                if pin not in library[cell]["pins"]:
                    fail(f"pin {pin} not in Liberty cell {cell}")
                output_pin = library[cell]["pins"][pin][0] == "output"
            for bit, net in enumerate(nets):
                if output_pin:
                    if net in driver:
                        fail(f"net {net} has two drivers")
                    driver[net] = (number, pin, bit)
                else:
                    loads[net].append((number, pin, bit))
    for name, (direction, bits) in ports.items():
        for net in bits:
            if direction == "input":
                if net in driver:
                    fail(f"input {net} is driven inside")
                driver[net] = (-1, name, 0)
    for name in CLOCKS + tuple(HELD) + ("scan_in", "scan_out"):
        if name not in ports:
            fail(f"port {name} missing from {top}")

    # Clock network, from the clock ports through buffers and clock gates
    clock_net = {}
    frontier = [(ports[name][1][0], name, 0, ()) for name in CLOCKS]
    while frontier:
        net, root, inversions, gates = frontier.pop()
        if net in clock_net:
            fail(f"clock net {net} is reached twice")
        clock_net[net] = (root, inversions, gates)
        for number, pin, _ in loads[net]:
            cell, instance, pins = instances[number]
            kind = cell_kind(cell, library)
            if kind == "gate" and pin == "CLK":
                frontier.append((pins["GCLK"][0], root, inversions, gates + (number,)))
            elif kind in ("scan", "flop", "latch") and pin == "CLK":
                continue
            elif kind == "macro" and macro_clock(cell, pin):
                continue
            elif kind == "logic" and len(library[cell]["pins"]) == 2:
                out_pin = [p for p, (d, _) in library[cell]["pins"].items() if d == "output"][0]
                function = library[cell]["pins"][out_pin][1].replace(" ", "")
                inverted = function.startswith("!")
                frontier.append((pins[out_pin][0], root, inversions + inverted, gates))
            else:
                fail(f"clock net {net} reaches {cell} {instance} pin {pin}")

    # Nets
    net_index = {}

    def net_id(net):
        if net not in net_index:
            net_index[net] = len(net_index)
        return net_index[net]

    # Cell types of the logic
    type_index = {}
    types = []
    records = []
    x_sources = []
    constants = []
    unobserved_loads = 0
    sinks = set()

    for number, (cell, instance, pins) in enumerate(instances):
        kind = cell_kind(cell, library)
        if kind == "logic":
            outputs = [p for p, (d, _) in library[cell]["pins"].items() if d == "output"]
            if any(pins.get(p) and pins[p][0] in clock_net for p in outputs):
                continue
            inputs = [p for p, (d, _) in library[cell]["pins"].items() if d == "input"]
            if cell not in type_index:
                programs = []
                for pin in outputs:
                    program = parse_function(library[cell]["pins"][pin][1])
                    programs.append(" ".join(op[0] if len(op) == 1 else
                                             (f"i{inputs.index(op[1])}" if op[0] == "pin" else f"c{op[1]}")
                                             for op in program))
                type_index[cell] = len(types)
                types.append((cell, inputs, outputs, programs))
            connected_in = []
            for pin in inputs:
                if pin not in pins or not pins[pin]:
                    fail(f"{instance} pin {pin} is open")
                connected_in.append(net_id(pins[pin][0]))
            connected_out = [net_id(pins[p][0]) if pins.get(p) else -1 for p in outputs]
            records.append(f"cell {type_index[cell]} {instance} {' '.join(map(str, connected_in))} : {' '.join(map(str, connected_out))}")
        elif kind in ("tie0", "tie1"):
            constants.append((net_id(pins[list(pins)[0]][0]), int(kind == "tie1"), "tie", instance))
        elif kind == "flop":
            if pins.get("QN"):
                x_sources.append((net_id(pins["QN"][0]), f"{instance}.QN"))
            sinks.add(net_id(pins["D"][0]))
        elif kind == "latch":
            x_sources.append((net_id(pins["Q"][0]), f"{instance}.Q"))
        elif kind == "macro":
            for pin, nets in pins.items():
                if macro_output(cell, pin):
                    for net in nets:
                        x_sources.append((net_id(net), f"{instance}.{pin}"))
                elif not macro_clock(cell, pin):
                    unobserved_loads += len(nets)
                    sinks.update(net_id(net) for net in nets)

    # Clock gate enables
    gate_enable = {}
    for number, (cell, instance, pins) in enumerate(instances):
        if cell_kind(cell, library) == "gate":
            if pins["GCLK"][0] not in clock_net:
                fail(f"clock gate {instance} is on no clock")
            enable = net_id(f"{instance}/enable")
            gate_enable[number] = enable
            records.append(f"gate {instance} {net_id(pins['ENA'][0])} {net_id(pins['SE'][0])} : {enable}")

    # Scan flops
    position = {}
    for chain_number, chain in enumerate(chains):
        for place, flop in enumerate(chain["flops"], 1):
            position[flop] = (chain_number, place)
    scan_flops = 0
    for number, (cell, instance, pins) in enumerate(instances):
        if cell_kind(cell, library) != "scan":
            continue
        if instance not in position:
            fail(f"scan flop {instance} is on no chain")
        clock = pins["CLK"][0]
        if clock not in clock_net:
            fail(f"scan flop {instance} has no clock from a clock port")
        root, inversions, gates = clock_net[clock]
        if inversions % 2:
            fail(f"scan flop {instance} is clocked on the falling edge of {root}")
        chain_number, place = position.pop(instance)
        enables = [gate_enable[gate] for gate in gates]
        records.append(f"scan {instance} {chain_number} {place} {net_id(pins['QN'][0])} {net_id(pins['D'][0])} "
                       f"{net_id(pins['SE'][0])} {net_id(pins['SI'][0])} : {' '.join(map(str, enables))}")
        scan_flops += 1
    if position:
        fail(f"{len(position)} listed flops not in the netlist, first {next(iter(position))}")

    # Ports
    port_lines = []
    for name, (direction, bits) in ports.items():
        for net in bits:
            if direction == "input":
                if name in CLOCKS:
                    continue
                if name in HELD:
                    constants.append((net_id(net), HELD[name], "port", name))
                else:
                    port_lines.append(f"input {net} {net_id(net)}")
            else:
                port_lines.append(f"output {net} {net_id(net)}")

    # Serial path from scan_in through every flop to scan_out
    serial_nets = set()
    serial_pins = []
    chain_lines = []

    def walk_serial(net):
        while True:
            serial_nets.add(net)
            number, pin, _ = driver.get(net, (None, None, None))
            if number is None:
                fail(f"serial net {net} has no driver")
            if number < 0:
                return
            cell, instance, pins = instances[number]
            kind = cell_kind(cell, library)
            if kind == "scan":
                return
            if kind == "latch":
                serial_pins.append((instance, "D"))
                net = pins["D"][0]
                continue
            inputs = [p for p, (d, _) in library[cell]["pins"].items() if d == "input"]
            if kind != "logic" or len(inputs) != 1:
                fail(f"serial path through {cell} {instance}")
            serial_pins.append((instance, inputs[0]))
            net = pins[inputs[0]][0]

    for number, (cell, instance, pins) in enumerate(instances):
        if cell_kind(cell, library) == "scan":
            serial_pins.append((instance, "SI"))
            walk_serial(pins["SI"][0])
    for net in ports["scan_out"][1]:
        walk_serial(net)
    for chain_number, chain in enumerate(chains):
        chain_lines.append(f"chain {chain_number} {chain['index']} {chain['length']} {chain['in']} {chain['out']}")

    # Clock nets that reach a scan flop
    reaches_scan = {}

    def clock_reaches_scan(net):
        if net not in reaches_scan:
            found = False
            for number, pin, _ in loads[net]:
                cell, instance, pins = instances[number]
                kind = cell_kind(cell, library)
                if kind == "scan":
                    found = True
                elif kind == "gate" and pin == "CLK":
                    found |= clock_reaches_scan(pins["GCLK"][0])
                elif kind == "logic":
                    out_pin = [p for p, (d, _) in library[cell]["pins"].items() if d == "output"][0]
                    found |= clock_reaches_scan(pins[out_pin][0])
            reaches_scan[net] = found
        return reaches_scan[net]

    # Fault sites outside the logic model, with their class per stuck value
    sites = []
    for net in clock_net:
        clock_reaches_scan(net)
    for net, (root, _, _) in clock_net.items():
        number, pin, _ = driver[net]
        stem_class = "chain" if reaches_scan[net] else "clock"
        if number >= 0:
            sites.append((f"{instances[number][1]}/{pin}", stem_class, stem_class))
        for number, pin, _ in loads[net]:
            cell, instance, pins = instances[number]
            kind = cell_kind(cell, library)
            if kind == "macro":
                continue
            if kind == "latch":
                sites.append((f"{instance}/{pin}", "clock", "chain" if reaches_scan[net] else "clock"))
            elif kind == "flop":
                sites.append((f"{instance}/{pin}", "clock", "clock"))
            else:
                sites.append((f"{instance}/{pin}", stem_class, stem_class))
    for number, (cell, instance, pins) in enumerate(instances):
        kind = cell_kind(cell, library)
        if kind == "latch":
            sites.append((f"{instance}/D", "chain", "chain"))
            sites.append((f"{instance}/Q", "chain", "chain"))
        elif kind == "flop":
            used = bool(pins.get("QN")) and bool(loads[pins["QN"][0]])
            state = "nonscan" if used else "unused"
            sites.append((f"{instance}/D", state, state))
            sites.append((f"{instance}/QN", state, state))
            if pins["CLK"][0] not in clock_net:
                sites.append((f"{instance}/CLK", state, state))

    # Loads per net, ports and pins outside the model included
    load_count = defaultdict(int)
    for net, entries in loads.items():
        load_count[net] += len(entries)
    for name, (direction, bits) in ports.items():
        if direction == "output":
            for net in bits:
                load_count[net] += 1

    with open(output, "w") as model:
        model.write(f"# capture model of {top} from {netlist_path}, written by scan_model.py\n")
        model.write(f"nets {len(net_index)}\n")
        for cell, inputs, outputs, programs in types:
            model.write(f"type {cell} {len(inputs)} {len(outputs)} {' '.join(inputs)} : {' '.join(outputs)}\n")
            for program in programs:
                model.write(f"program {program}\n")
        for line in chain_lines:
            model.write(line + "\n")
        for site, stuck0, stuck1 in sites:
            model.write(f"site {site} {stuck0} {stuck1}\n")
        for net in sorted(serial_nets):
            if net in net_index:
                model.write(f"serialnet {net_index[net]}\n")
        for instance, pin in serial_pins:
            model.write(f"serialpin {instance} {pin}\n")
        for line in port_lines:
            model.write(line + "\n")
        for net, value, kind, name in constants:
            model.write(f"const {net} {value} {kind} {name}\n")
        for net in sorted(sinks):
            model.write(f"sink {net}\n")
        for net, name in x_sources:
            model.write(f"xsource {net} {name}\n")
        for line in records:
            model.write(line + "\n")
        for net, index in net_index.items():
            model.write(f"net {index} {load_count.get(net, 0)} {net}\n")
    print(f"scan_model: {len(instances)} instances, {len(types)} logic cell types, {scan_flops} scan flops, "
          f"{len(gate_enable)} clock gates, {len(x_sources)} unknown sources, {unobserved_loads} macro input bits, "
          f"{len(clock_net)} clock nets, model {output}")


if __name__ == "__main__":
    main()

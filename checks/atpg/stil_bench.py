#!/usr/bin/env python3
# ==============================================================================
# stil_bench.py  Bench that applies the STIL pattern file
# ==============================================================================
"""Usage: stil_bench.py NETLIST TOP STIL COUNT OUTPUT.sv"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_bench import read_netlist  # noqa: E402

TOKEN = re.compile(r"""\s+|("[^"]*")|('[^']*')|([{};=:])|([^\s{};=:"']+)|(.)""")
TIME = re.compile(r"'(\d+(?:\.\d+)?)(ns|ps)'")
DRIVES = {"D": "0", "U": "1"}
COMPARES = {"L": "0", "H": "1", "X": None}

SETUP, UNLOAD, CAPTURE = 0, 1, 2


def fail(message):
    sys.exit(f"stil_bench: {message}")


# ---------------------------------------------------------------- reader
class Reader:
    """Recursive descent over the STIL subset that stil_write.py writes."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            if match.lastindex is None:
                continue
            if match.lastindex == 5:
                self.error_at(match.start(), f"unexpected character {match.group(5)!r}")
            self.tokens.append((match.group(match.lastindex), match.start()))
        self.position = 0

    def error_at(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        fail(f"{self.path}:{line}: {message}")

    def error(self, message):
        offset = self.tokens[self.position][1] if self.position < len(self.tokens) else len(self.text)
        self.error_at(offset, message)

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            self.error("file ends early")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def expect(self, word):
        if self.take() != word:
            self.position -= 1
            self.error(f"expected {word}, found {self.peek()}")

    def name(self):
        word = self.take()
        if len(word) < 2 or word[0] != '"' or word[-1] != '"':
            self.position -= 1
            self.error(f"expected a quoted name, found {word}")
        return word[1:-1]

    def integer(self):
        word = self.take()
        if not word.isdigit():
            self.position -= 1
            self.error(f"expected an integer, found {word}")
        return int(word)

    def statement_end(self):
        self.expect(";")


def read_stil(path):
    reader = Reader(path)
    stil = {"signals": {}, "groups": {}, "scan_groups": {}, "chains": [], "tables": {},
            "procedures": {}, "macros": {}}
    reader.expect("STIL")
    reader.expect("1.0")
    reader.statement_end()
    blocks = (("Header", read_header), ("Signals", read_signals), ("SignalGroups", read_signal_groups),
              ("ScanStructures", read_scan_structures), ("Timing", read_timing),
              ("PatternBurst", read_pattern_burst), ("PatternExec", read_pattern_exec),
              ("Procedures", read_procedures), ("MacroDefs", read_macro_defs), ("Pattern", read_pattern))
    for keyword, read_block in blocks:
        reader.expect(keyword)
        read_block(reader, stil)
    if reader.peek() is not None:
        reader.error("text after the Pattern block")
    return stil


def read_header(reader, stil):
    reader.expect("{")
    while reader.peek() != "}":
        key = reader.take()
        if key not in ("Title", "Source"):
            reader.position -= 1
            reader.error(f"unread header statement {key}")
        reader.name()
        reader.statement_end()
    reader.expect("}")


def read_signals(reader, stil):
    reader.expect("{")
    while reader.peek() != "}":
        name = reader.name()
        kind = reader.take()
        if kind not in ("In", "Out") or name in stil["signals"]:
            reader.position -= 1
            reader.error(f"signal {name}: type {kind} unread or signal declared twice")
        stil["signals"][name] = kind
        reader.statement_end()
    reader.expect("}")


def read_signal_groups(reader, stil):
    reader.expect("{")
    while reader.peek() != "}":
        name = reader.name()
        reader.expect("=")
        expression = reader.take()
        if expression[:1] != "'":
            reader.position -= 1
            reader.error("expected a quoted signal list")
        members = [word.strip() for word in expression[1:-1].split("+")]
        signals = []
        for member in members:
            if len(member) < 2 or member[0] != '"' or member[-1] != '"' or member[1:-1] not in stil["signals"]:
                reader.position -= 1
                reader.error(f"group {name}: {member} is no declared signal")
            signals.append(member[1:-1])
        if name in stil["groups"] or name in stil["signals"]:
            reader.position -= 1
            reader.error(f"group {name} declared twice or named as a signal")
        stil["groups"][name] = signals
        if reader.peek() == "{":
            reader.take()
            attribute = reader.take()
            if attribute not in ("ScanIn", "ScanOut"):
                reader.position -= 1
                reader.error(f"unread group attribute {attribute}")
            reader.statement_end()
            reader.expect("}")
            stil["scan_groups"][name] = attribute
        else:
            reader.statement_end()
    reader.expect("}")


def read_scan_structures(reader, stil):
    reader.expect("{")
    while reader.peek() != "}":
        reader.expect("ScanChain")
        chain = {"name": reader.name()}
        reader.expect("{")
        while reader.peek() != "}":
            key = reader.take()
            if key in ("ScanLength", "ScanInversion"):
                chain[key] = reader.integer()
            elif key in ("ScanIn", "ScanOut", "ScanMasterClock"):
                chain[key] = reader.name()
                wanted = "Out" if key == "ScanOut" else "In"
                if stil["signals"].get(chain[key]) != wanted:
                    reader.position -= 1
                    reader.error(f"chain {chain['name']}: {key} {chain[key]} is no {wanted} signal")
            elif key == "ScanCells":
                cells = []
                while reader.peek() != ";":
                    if reader.peek() == "!":
                        reader.take()
                    cells.append(reader.name())
                chain["cells"] = cells
            else:
                reader.position -= 1
                reader.error(f"unread scan chain statement {key}")
            reader.statement_end()
        reader.expect("}")
        for key in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanMasterClock", "cells"):
            if key not in chain:
                reader.error(f"chain {chain['name']} lacks {key}")
        if len(chain["cells"]) != chain["ScanLength"]:
            reader.error(f"chain {chain['name']} lists {len(chain['cells'])} cells for length {chain['ScanLength']}")
        stil["chains"].append(chain)
    reader.expect("}")


def time_of(reader, word):
    match = TIME.fullmatch(word)
    if not match:
        reader.position -= 1
        reader.error(f"expected a time, found {word}")
    return round(float(match.group(1)) * (1000 if match.group(2) == "ns" else 1))


def read_timing(reader, stil):
    reader.expect("{")
    while reader.peek() != "}":
        reader.expect("WaveformTable")
        name = reader.name()
        reader.expect("{")
        reader.expect("Period")
        period = time_of(reader, reader.take())
        reader.statement_end()
        reader.expect("Waveforms")
        reader.expect("{")
        waves = {}
        while reader.peek() != "}":
            signals = expand(reader, stil, reader.name())
            reader.expect("{")
            while reader.peek() != "}":
                characters = reader.take()
                reader.expect("{")
                events = {character: [] for character in characters}
                last = -1
                while reader.peek() != "}":
                    at = time_of(reader, reader.take())
                    if not last < at < period:
                        reader.position -= 1
                        reader.error(f"event time {at} ps out of order or outside the period")
                    last = at
                    letters = reader.take().split("/")
                    if len(letters) == 1:
                        letters = letters * len(characters)
                    if len(letters) != len(characters):
                        reader.position -= 1
                        reader.error("events do not match the waveform characters")
                    for character, letter in zip(characters, letters):
                        events[character].append((at, letter))
                    reader.statement_end()
                reader.expect("}")
                for signal in signals:
                    kind = stil["signals"][signal]
                    allowed = DRIVES if kind == "In" else COMPARES
                    for character, wave in events.items():
                        if any(letter not in allowed for _, letter in wave):
                            reader.error(f"table {name}: event on {kind} signal {signal} unread")
                        if character in waves.setdefault(signal, {}):
                            reader.error(f"table {name}: {signal} defines {character} twice")
                        waves[signal][character] = wave
            reader.expect("}")
        reader.expect("}")
        reader.expect("}")
        missing = [signal for signal in stil["signals"] if signal not in waves]
        if missing:
            reader.error(f"table {name} has no waveform for {missing[0]}")
        stil["tables"][name] = {"period": period, "waves": waves}
    reader.expect("}")


def read_pattern_burst(reader, stil):
    stil["burst"] = reader.name()
    reader.expect("{")
    reader.expect("PatList")
    reader.expect("{")
    stil["burst_pattern"] = reader.name()
    reader.statement_end()
    reader.expect("}")
    reader.expect("}")


def read_pattern_exec(reader, stil):
    reader.expect("{")
    reader.expect("PatternBurst")
    if reader.name() != stil["burst"]:
        reader.error("PatternExec names another burst")
    reader.statement_end()
    reader.expect("}")


def read_procedures(reader, stil):
    reader.expect("{")
    while reader.peek() != "}":
        name = reader.name()
        stil["procedures"][name] = read_body(reader, stil)
    reader.expect("}")


def read_macro_defs(reader, stil):
    reader.expect("{")
    while reader.peek() != "}":
        name = reader.name()
        stil["macros"][name] = read_body(reader, stil)
    reader.expect("}")


def read_pattern(reader, stil):
    if reader.name() != stil["burst_pattern"]:
        reader.error("Pattern is not the one that the burst names")
    stil["pattern"] = read_body(reader, stil)


def expand(reader, stil, name):
    if name in stil["signals"]:
        return [name]
    if name in stil["groups"]:
        return stil["groups"][name]
    reader.position -= 1
    reader.error(f"{name} is no signal or group")


def read_assignments(reader, stil):
    assignments = []
    reader.expect("{")
    while reader.peek() != "}":
        name = reader.name()
        signals = expand(reader, stil, name)
        reader.expect("=")
        data = reader.take()
        if not re.fullmatch(r"[#01PXLH]+", data):
            reader.position -= 1
            reader.error(f"unread data for {name}")
        reader.statement_end()
        assignments.append((name, signals, data))
    reader.expect("}")
    return assignments


def read_body(reader, stil):
    """Statements of a procedure, macro or pattern."""
    statements = []
    reader.expect("{")
    while reader.peek() != "}":
        label = None
        word = reader.take()
        if word[:1] == '"':
            label = word[1:-1]
            reader.expect(":")
            word = reader.take()
        if word == "W":
            table = reader.name()
            if table not in stil["tables"]:
                reader.error(f"no waveform table {table}")
            reader.statement_end()
            statements.append(("W", table))
        elif word in ("C", "V"):
            statements.append((word, read_assignments(reader, stil)))
        elif word == "Shift":
            reader.expect("{")
            reader.expect("V")
            statements.append(("Shift", read_assignments(reader, stil)))
            reader.expect("}")
        elif word == "Macro":
            statements.append(("Macro", reader.name()))
            reader.statement_end()
        elif word == "Call":
            procedure = reader.name()
            parameters = {}
            for name, signals, data in read_assignments(reader, stil):
                if name in parameters or "#" in data:
                    reader.error(f"call of {procedure}: parameter {name} twice or with #")
                parameters[name] = data
            statements.append(("Call", procedure, parameters, label))
        else:
            reader.position -= 1
            reader.error(f"unread statement {word}")
    reader.expect("}")
    return statements


# ---------------------------------------------------------------- expansion
class Expander:
    """Runs statements into cycles: table, waveform characters, context."""

    def __init__(self, stil):
        self.stil = stil
        self.order = list(stil["signals"])
        self.index = {name: number for number, name in enumerate(self.order)}
        self.state = [None] * len(self.order)
        self.table = None
        self.cycles = []
        self.context = (-1, SETUP)

    def assign(self, assignments, parameters, where):
        for name, signals, data in assignments:
            if "#" in data:
                if parameters is None or set(data) != {"#"}:
                    fail(f"{where}: # outside a procedure or mixed with values")
                if name in parameters:
                    values = parameters[name].take(len(signals), where)
                else:
                    values = ""
                    for signal in signals:
                        if signal not in parameters:
                            fail(f"{where}: no data for {signal}")
                        values += parameters[signal].take(1, where)
            else:
                values = data
            if len(values) != len(signals):
                fail(f"{where}: {name} takes {len(signals)} values, {len(values)} given")
            for signal, value in zip(signals, values):
                self.state[self.index[signal]] = value

    def vector(self, shift, where):
        if self.table is None:
            fail(f"{where}: vector before any W")
        waves = self.stil["tables"][self.table]["waves"]
        for name, value in zip(self.order, self.state):
            if value is None or value not in waves[name]:
                fail(f"{where}: {name} has waveform character {value}, undefined in table {self.table}")
        self.cycles.append((self.table, "".join(self.state), self.context + (shift,)))

    def run(self, statements, parameters, where):
        for statement in statements:
            kind = statement[0]
            if kind == "W":
                self.table = statement[1]
            elif kind == "C":
                self.assign(statement[1], parameters, where)
            elif kind == "V":
                self.assign(statement[1], parameters, where)
                self.vector(0, where)
            elif kind == "Shift":
                if parameters is None:
                    fail(f"{where}: Shift outside a procedure")
                sources = []
                for name, signals, data in statement[1]:
                    if "#" in data:
                        for source in [name] if name in parameters else signals:
                            if source not in parameters:
                                fail(f"{where}: no data for {source}")
                            sources.append(parameters[source])
                if not sources:
                    fail(f"{where}: Shift without scan data")
                shift = 0
                while any(source.left() for source in sources):
                    self.assign(statement[1], parameters, where)
                    self.vector(shift, where)
                    shift += 1
            elif kind == "Macro":
                if statement[1] not in self.stil["macros"]:
                    fail(f"{where}: no macro {statement[1]}")
                self.run(self.stil["macros"][statement[1]], None, f"macro {statement[1]}")
            elif kind == "Call":
                procedure = statement[1]
                if procedure not in self.stil["procedures"]:
                    fail(f"{where}: no procedure {procedure}")
                data = {name: Data(value) for name, value in statement[2].items()}
                self.run(self.stil["procedures"][procedure], data, where)
                for name, source in data.items():
                    if source.left():
                        fail(f"{where}: data of {name} left over")


class Data:
    def __init__(self, text):
        self.text = text
        self.used = 0

    def left(self):
        return len(self.text) - self.used

    def take(self, count, where):
        if self.left() < count:
            fail(f"{where}: scan data of unequal length")
        self.used += count
        return self.text[self.used - count:self.used]


def select(stil, count):
    """COUNT patterns spread over the set, the first among them. Pattern k
    is the k-th capture: its load is in the load_unload before it and its
    unload in the one after it."""
    body = stil["pattern"]
    if [statement[0] for statement in body[:2]] != ["W", "Macro"]:
        fail("the Pattern block does not start with W and Macro")
    calls = body[2:]
    kinds = [statement[1] if statement[0] == "Call" else statement[0] for statement in calls]
    if len(kinds) < 3 or kinds != ["load_unload", "capture"] * (len(kinds) // 2) + ["load_unload"]:
        fail("the Pattern block is not load_unload and capture in turn, ending with load_unload")
    # Data of the patterns left out: lengths and waveform characters
    characters = {}
    for signal in stil["signals"]:
        sets = [set(table["waves"][signal]) for table in stil["tables"].values()]
        characters[signal] = set.intersection(*sets)
    for number, call in enumerate(calls):
        lengths = set()
        for name, data in call[2].items():
            signals = stil["groups"].get(name, [name])
            allowed = set.intersection(*(characters[signal] for signal in signals))
            if set(data) - allowed:
                fail(f"call {number} of the Pattern block: {name} holds an undefined waveform character")
            lengths.add(len(data) if call[1] == "load_unload" else len(data) - len(signals))
        if len(lengths) != 1 or call[1] == "capture" and lengths != {0}:
            fail(f"call {number} of the Pattern block: data of unequal length")

    loads = calls[0::2]
    captures = calls[1::2]
    total = len(captures)
    if total < count:
        fail(f"the STIL file holds {total} patterns, {count} wanted")
    chosen = sorted({index * total // count for index in range(count)})

    def part(call, direction):
        return {name: data for name, data in call[2].items()
                if all(stil["signals"][signal] == direction for signal in stil["groups"].get(name, [name]))}

    plan = list(body[:2])
    previous = None
    for pattern in chosen:
        unload = part(loads[0 if previous is None else previous + 1], "Out")
        plan.append(("Call", "load_unload", {**part(loads[pattern], "In"), **unload}, previous, pattern))
        plan.append(("Call", "capture", captures[pattern][2], pattern, pattern))
        previous = pattern
    plan.append(("Call", "load_unload", loads[previous + 1][2], previous, None))
    return total, chosen, plan


def expand_plan(stil, plan):
    expander = Expander(stil)
    for statement in plan:
        if statement[0] == "Call":
            _, procedure, parameters, unloaded, loaded = statement
            if procedure == "load_unload":
                expander.context = (-1 if unloaded is None else unloaded, UNLOAD)
                where = f"load_unload of pattern {loaded}" if loaded is not None else "last load_unload"
            else:
                expander.context = (unloaded, CAPTURE)
                where = f"capture of pattern {unloaded}"
            expander.run([("Call", procedure, parameters, None)], None, where)
        else:
            expander.context = (-1, SETUP)
            expander.run([statement], None, "test_setup")
    return expander


# ---------------------------------------------------------------- vectors
def write_vectors(stil, expander, path):
    """Lines of delay, context, input levels, expected outputs and their care
    bits, one per event time of a cycle. Compares at a time come before the
    drives of that time."""
    order = expander.order
    inputs = [number for number, name in enumerate(order) if stil["signals"][name] == "In"]
    outputs = [number for number, name in enumerate(order) if stil["signals"][name] == "Out"]
    slots = {}
    for name, table in stil["tables"].items():
        times = sorted({at for waves in table["waves"].values() for wave in waves.values() for at, _ in wave})
        events = {}
        for signal, waves in table["waves"].items():
            for character, wave in waves.items():
                events[(signal, character)] = dict(wave)
        slots[name] = (times, events, table["period"])

    levels = ["x"] * len(inputs)
    elapsed = 0
    lines = 0
    with open(path, "w") as handle:
        for table, state, context in expander.cycles:
            times, events, period = slots[table]
            for at in times:
                value = ["0"] * len(outputs)
                care = ["0"] * len(outputs)
                changed = False
                for position, number in enumerate(outputs):
                    letter = events[(order[number], state[number])].get(at)
                    if letter in ("L", "H"):
                        value[position] = COMPARES[letter]
                        care[position] = "1"
                        changed = True
                for position, number in enumerate(inputs):
                    letter = events[(order[number], state[number])].get(at)
                    if letter is not None:
                        levels[position] = DRIVES[letter]
                        changed = True
                if changed:
                    handle.write(f"{at - elapsed} {context[0]} {context[1]} {context[2]} "
                                 f"{''.join(reversed(levels))} {''.join(reversed(value))} {''.join(reversed(care))}\n")
                    elapsed = at
                    lines += 1
            elapsed -= period
    return inputs, outputs, lines


# ---------------------------------------------------------------- bench
def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip())
    netlist_path, top, stil_path, count, output = sys.argv[1:]
    stil = read_stil(stil_path)
    total, chosen, plan = select(stil, int(count))
    expander = expand_plan(stil, plan)

    # Ports of the netlist against the signals, bit for bit
    ports, flops = read_netlist(netlist_path, top)
    bits = {}
    for port, (direction, width) in ports.items():
        for bit in range(width):
            name = f"{port}[{bit}]" if width > 1 else port
            if stil["signals"].get(name) != ("In" if direction == "input" else "Out"):
                fail(f"port bit {name} of {top} is no signal of the STIL file or differs in direction")
            bits[name] = (port, bit)
    if len(bits) != len(stil["signals"]):
        fail(f"the STIL file declares signals that {top} lacks")
    scan_flops = set(flops)
    for chain in stil["chains"]:
        unknown = [cell for cell in chain["cells"] if cell not in scan_flops]
        if unknown:
            fail(f"chain {chain['name']}: cell {unknown[0]} is no scan flop of {top}")

    vectors = str(Path(output).with_suffix(".vec"))
    inputs, outputs, lines = write_vectors(stil, expander, vectors)
    order = expander.order
    chain_of = {chain["ScanOut"]: chain for chain in stil["chains"]}

    def connection(port, width, members, vector):
        found = {bits[order[number]][1]: f"{vector}[{position}]" for position, number in enumerate(members)
                 if bits[order[number]][0] == port}
        if len(found) != width:
            fail(f"port {port} is not whole in the STIL signals")
        return found[0] if width == 1 else "{" + ", ".join(found[bit] for bit in reversed(range(width))) + "}"

    lines_out = []
    emit = lines_out.append
    emit("// =============================================================================")
    emit(f"// {Path(output).name}")
    emit("// STIL patterns applied to the netlist, written by stil_bench.py")
    emit("// =============================================================================")
    emit("")
    emit("module stil_bench_tb;")
    emit("")
    emit("  timeunit 1ps;")
    emit("  timeprecision 1ps;")
    emit("")
    emit(f"  localparam int INPUTS  = {len(inputs)};")
    emit(f"  localparam int OUTPUTS = {len(outputs)};")
    emit(f"  localparam int LINES   = {lines};")
    emit(f"  localparam string VECTORS = \"{vectors}\";")
    names = [order[number] for number in outputs]
    chain_names = [chain_of[name]["name"] if name in chain_of else "" for name in names]
    lengths = [str(chain_of[name]["ScanLength"]) if name in chain_of else "0" for name in names]
    emit(f"  localparam string NAME [OUTPUTS] = '{{{', '.join(f'{chr(34)}{name}{chr(34)}' for name in names)}}};")
    emit(f"  localparam string CHAIN [OUTPUTS] = '{{{', '.join(f'{chr(34)}{name}{chr(34)}' for name in chain_names)}}};")
    emit(f"  localparam int LENGTH [OUTPUTS] = '{{{', '.join(lengths)}}};")
    emit("")
    emit("  logic [INPUTS-1:0] drive = 'x;")
    emit("  wire  [OUTPUTS-1:0] observed;")
    emit("  int errors = 0;")
    emit("  int compared = 0;")
    emit("")
    connections = []
    for port, (direction, width) in ports.items():
        if direction == "input":
            connections.append(f"    .{port} ({connection(port, width, inputs, 'drive')})")
        else:
            connections.append(f"    .{port} ({connection(port, width, outputs, 'observed')})")
    emit(f"  {top} dut (")
    emit(",\n".join(connections))
    emit("  );")
    emit("")
    emit("  function automatic string place(input int pattern, input int kind, input int shift, input int bit_index);")
    emit(f"    if (kind == {UNLOAD} && CHAIN[bit_index] != \"\")")
    emit("      return $sformatf(\"pattern %0d chain %s position %0d\", pattern, CHAIN[bit_index],")
    emit("                       LENGTH[bit_index] - shift);")
    emit(f"    if (kind == {UNLOAD}) return $sformatf(\"pattern %0d unload shift %0d\", pattern, shift);")
    emit(f"    if (kind == {CAPTURE}) return $sformatf(\"pattern %0d capture\", pattern);")
    emit("    return \"test_setup\";")
    emit("  endfunction")
    emit("")
    emit("  initial begin")
    emit("    int handle;")
    emit("    int code;")
    emit("    int count;")
    emit("    int delay;")
    emit("    int pattern;")
    emit("    int kind;")
    emit("    int shift;")
    emit("    logic [INPUTS-1:0] levels;")
    emit("    logic [OUTPUTS-1:0] value;")
    emit("    logic [OUTPUTS-1:0] care;")
    emit("")
    emit("    handle = $fopen(VECTORS, \"r\");")
    emit("    if (handle == 0) begin")
    emit("      $error(\"CHECK FAIL: atpg_stil: %s cannot be read\", VECTORS);")
    emit("      $finish;")
    emit("    end")
    emit("    count = 0;")
    emit("    forever begin")
    emit("      code = $fscanf(handle, \"%d %d %d %d %b %b %b\\n\", delay, pattern, kind, shift, levels, value, care);")
    emit("      if (code != 7) break;")
    emit("      count++;")
    emit("      #(delay);")
    emit("      for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin")
    emit("        if (care[bit_index]) begin")
    emit("          compared++;")
    emit("          if (observed[bit_index] !== value[bit_index]) begin")
    emit("            errors++;")
    emit("            if (errors <= 20)")
    emit("              $error(\"CHECK FAIL: %s: %s = %b, expected %b\", place(pattern, kind, shift, bit_index),")
    emit("                     NAME[bit_index], observed[bit_index], value[bit_index]);")
    emit("          end")
    emit("        end")
    emit("      end")
    emit("      drive = levels;")
    emit("    end")
    emit("    $fclose(handle);")
    emit("")
    emit("    if (count != LINES) begin")
    emit("      $error(\"CHECK FAIL: atpg_stil: %0d of %0d vector lines read\", count, LINES);")
    emit("    end else if (errors == 0 && compared > 0) begin")
    emit(f"      $display(\"CHECK PASS atpg_stil: {len(chosen)} of {total} patterns of the STIL file, "
         f"{len(expander.cycles)} cycles, %0d bits as expected\", compared);")
    emit("    end else begin")
    emit("      $error(\"CHECK FAIL: atpg_stil: %0d of %0d bits differ\", errors, compared);")
    emit("    end")
    emit("    $finish;")
    emit("  end")
    emit("")
    emit("endmodule")
    with open(output, "w") as bench:
        bench.write("\n".join(lines_out) + "\n")
    listed = ", ".join(map(str, chosen)) if len(chosen) <= 16 else f"{chosen[0]} to {chosen[-1]}"
    print(f"stil_bench: {len(chosen)} of {total} patterns ({listed}), "
          f"{len(expander.cycles)} cycles, {lines} vector lines, bench {output}")


if __name__ == "__main__":
    main()

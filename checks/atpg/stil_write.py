#!/usr/bin/env python3
# ==============================================================================
# stil_write.py  Stuck-at pattern set written as STIL
# ==============================================================================
"""Usage: stil_write.py NETLIST CHAINS TOP PATTERNS OUTPUT.stil [--flip CASE]"""

import itertools
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_bench import read_chains, read_netlist  # noqa: E402

CLOCKS = ("core_clk", "ctl_clk")
HIGH = ("test_mode", "core_rst_n", "ctl_rst_n")
HELD = HIGH + ("scan_en",)

# Timing in ns, the same for shift and capture
PERIOD = 10
STROBE = 4
RISE = 5
FALL = 9

GROUP_WRAP = 6


def fail(message):
    sys.exit(f"stil_write: {message}")


def quoted(name):
    return f'"{name}"'


def port_signals(ports):
    """Signal names in port order, bus bits from bit 0."""
    signals = []
    for port, (direction, bits) in ports.items():
        for bit in range(bits):
            name = f"{port}[{bit}]" if bits > 1 else port
            signals.append((name, "In" if direction == "input" else "Out"))
    return signals


def read_flip(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    words = " ".join(lines).split()
    fields = dict(zip(words[0::2], words[1::2]))
    try:
        return int(fields["pattern"]), int(fields["chain"]), int(fields["from"])
    except (KeyError, ValueError):
        fail(f"{path}: expected 'pattern N chain N from POSITION'")


def read_patterns(path):
    """Header of the pattern file, then its patterns one at a time."""
    handle = open(path)
    total = inputs = outputs = None
    current = None
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "patterns":
            total = int(words[1])
        elif key == "inputs":
            inputs = words[1:]
        elif key == "outputs":
            outputs = words[1:]
        elif key == "pattern":
            if total is None or inputs is None or outputs is None:
                fail(f"{path}:{number}: pattern before the count and port lists")
            if current is not None:
                yield current
            index = int(words[1])
            expected = 0 if current is None else current["index"] + 1
            if index != expected:
                fail(f"{path}:{number}: pattern {index} where {expected} was due")
            current = {"index": index, "total": total, "inputs": inputs, "outputs": outputs,
                       "load": {}, "unload": {}}
        elif key in ("apply", "expect") and current is not None:
            current[key] = words[1] if len(words) > 1 else ""
        elif key in ("load", "unload") and current is not None and len(words) == 3:
            current[key][int(words[1])] = words[2]
        else:
            fail(f"{path}:{number}: unparsed line")
    handle.close()
    if current is None:
        fail(f"no pattern in {path}")
    yield current


def check_pattern(pattern, chains):
    index = pattern["index"]
    if len(pattern.get("apply", "")) != len(pattern["inputs"]):
        fail(f"pattern {index}: apply does not match the input list")
    if len(pattern.get("expect", "")) != len(pattern["outputs"]):
        fail(f"pattern {index}: expect does not match the output list")
    for chain, entry in enumerate(chains):
        for key in ("load", "unload"):
            bits = pattern[key].get(chain, "")
            if len(bits) != entry["length"]:
                fail(f"pattern {index} {key} of chain {chain} is not {entry['length']} bits")
            allowed = "01" if key == "load" else "01X"
            if set(bits) - set(allowed):
                fail(f"pattern {index} {key} of chain {chain} holds a value other than {allowed}")


# ---------------------------------------------------------------- scan data
# Load bit p enters before shift edge SHIFTS - p and unload bit p leaves
# before edge LENGTH - p. Each flop inverts, so the pins carry a bit
# inverted once per flop that it passes.
INVERT = str.maketrans("01", "10")
STROBES = str.maketrans("01", "LH")


def load_data(bits, shifts):
    pins = list(bits)
    pins[0::2] = bits[0::2].translate(INVERT)
    return "0" * (shifts - len(bits)) + "".join(reversed(pins))


def unload_data(bits, shifts):
    if bits is None:
        return "X" * shifts
    pins = list(bits[::-1])
    pins[1::2] = bits[::-1][1::2].translate(INVERT)
    return "".join(pins).translate(STROBES) + "X" * (shifts - len(bits))


def flip_unload(bits, chain, start, index):
    bits = list(bits)
    for position in range(start, len(bits) + 1):
        if bits[position - 1] != "X":
            bits[position - 1] = "1" if bits[position - 1] == "0" else "0"
            return "".join(bits), position
    fail(f"no known bit on chain {chain} of pattern {index} from position {start}")


# ---------------------------------------------------------------- writing
def group(name, members, attribute=""):
    lines = []
    for first in range(0, len(members), GROUP_WRAP):
        lines.append(" + ".join(quoted(member) for member in members[first:first + GROUP_WRAP]))
    body = "\n    + ".join(lines)
    return f"  {quoted(name)} = '{body}'{attribute}"


def waveform_table(name):
    return [
        f"  WaveformTable {quoted(name)} {{",
        f"    Period '{PERIOD}ns';",
        "    Waveforms {",
        "      \"all_inputs\" { 01 { '0ns' D/U; } }",
        f"      \"clocks\" {{ P {{ '0ns' D; '{RISE}ns' U; '{FALL}ns' D; }} }}",
        f"      \"all_outputs\" {{ XLH {{ '0ns' X; '{STROBE}ns' X/L/H; }} }}",
        "    }",
        "  }",
    ]


def main():
    arguments = sys.argv[1:]
    if len(arguments) not in (5, 7) or len(arguments) == 7 and arguments[5] != "--flip":
        fail(__doc__.strip())
    netlist_path, chains_path, top, patterns_path, output = arguments[:5]
    flip = read_flip(arguments[6]) if len(arguments) == 7 else None

    ports, _ = read_netlist(netlist_path, top)
    chains = read_chains(chains_path)
    signals = port_signals(ports)
    direction = dict(signals)
    inputs = [name for name, kind in signals if kind == "In"]
    outputs = [name for name, kind in signals if kind == "Out"]
    for name in CLOCKS + HELD:
        if direction.get(name) != "In":
            fail(f"input {name} missing from {top}")
    for chain in chains:
        if direction.get(f"scan_in[{chain['in']}]") != "In" or direction.get(f"scan_out[{chain['out']}]") != "Out":
            fail(f"chain {chain['index']} uses a scan port bit that {top} lacks")
    shifts = max(chain["length"] for chain in chains)
    scan_inputs = [f"scan_in[{chain['in']}]" for chain in chains]
    scan_outputs = [f"scan_out[{chain['out']}]" for chain in chains]
    capture_inputs = [name for name in inputs if name not in CLOCKS + HELD]

    patterns = read_patterns(patterns_path)
    first = next(patterns)
    if sorted(first["inputs"]) != sorted(capture_inputs):
        fail(f"the inputs of {patterns_path} are not the inputs of {top} less clocks, test_mode, resets and scan_en")
    if sorted(first["outputs"]) != sorted(outputs):
        fail(f"the outputs of {patterns_path} are not the outputs of {top}")
    input_order = [first["inputs"].index(name) for name in capture_inputs]
    output_order = [first["outputs"].index(name) for name in outputs]

    part = f"{output}.part"
    stil = open(part, "w")
    write = stil.write

    # ------------------------------------------------------------ declarations
    write("STIL 1.0;\n\n")
    write("Header {\n")
    write(f"  Title \"{top} stuck-at patterns\";\n")
    write(f"  Source \"stil_write.py from {Path(patterns_path).name} and {Path(chains_path).name}\";\n")
    write("}\n\n")

    write("Signals {\n")
    for name, kind in signals:
        write(f"  {quoted(name)} {kind};\n")
    write("}\n\n")

    write("SignalGroups {\n")
    write(group("all_inputs", inputs) + ";\n")
    write(group("all_outputs", outputs) + ";\n")
    write(group("clocks", list(CLOCKS)) + ";\n")
    write(group("capture_inputs", capture_inputs) + ";\n")
    write(group("scan_inputs", scan_inputs, " { ScanIn; }") + "\n")
    write(group("scan_outputs", scan_outputs, " { ScanOut; }") + "\n")
    write("}\n\n")

    # The cells are the flops from scan-in, each taking the previous QN
    write("ScanStructures {\n")
    for chain in chains:
        write(f"  ScanChain \"{chain['index']}\" {{\n")
        write(f"    ScanLength {chain['length']};\n")
        write(f"    ScanIn \"scan_in[{chain['in']}]\";\n")
        write(f"    ScanOut \"scan_out[{chain['out']}]\";\n")
        write(f"    ScanInversion {chain['length'] % 2};\n")
        write(f"    ScanMasterClock {quoted(chain['clock'])};\n")
        write("    ScanCells\n")
        cells = [f"      {quoted(chain['flops'][0])}"]
        cells += [f"      ! {quoted(flop)}" for flop in chain["flops"][1:]]
        write("\n".join(cells) + ";\n")
        write("  }\n")
    write("}\n\n")

    write("Timing {\n")
    write("\n".join(waveform_table("shift") + waveform_table("capture")) + "\n")
    write("}\n\n")

    write("PatternBurst \"stuck_at_burst\" {\n")
    write("  PatList { \"stuck_at\"; }\n")
    write("}\n\n")
    write("PatternExec {\n")
    write("  PatternBurst \"stuck_at_burst\";\n")
    write("}\n\n")

    # ------------------------------------------------------------ procedures
    held = " ".join(f"{quoted(name)} = 1;" for name in HIGH)
    unknown = "X" * len(outputs)
    write("Procedures {\n")
    write("  \"load_unload\" {\n")
    write("    W \"shift\";\n")
    write(f"    C {{ {held} \"scan_en\" = 1; \"clocks\" = 00; \"all_outputs\" = {unknown}; }}\n")
    write("    Shift {\n")
    write("      V {\n")
    write("        \"clocks\" = PP;\n")
    for name in scan_inputs + scan_outputs:
        write(f"        {quoted(name)} = #;\n")
    write("      }\n")
    write("    }\n")
    write("  }\n")
    write("  \"capture\" {\n")
    write("    W \"capture\";\n")
    write(f"    C {{ {held} \"scan_en\" = 0; }}\n")
    write("    V {\n")
    write(f"      \"capture_inputs\" = {'#' * len(capture_inputs)};\n")
    write(f"      \"all_outputs\" = {'#' * len(outputs)};\n")
    write("      \"clocks\" = PP;\n")
    write("    }\n")
    write("  }\n")
    write("}\n\n")

    write("MacroDefs {\n")
    write("  \"test_setup\" {\n")
    write("    W \"shift\";\n")
    write(f"    C {{ \"all_inputs\" = {'0' * len(inputs)}; \"all_outputs\" = {unknown}; }}\n")
    write(f"    V {{ {held} \"scan_en\" = 1; }}\n")
    write("  }\n")
    write("}\n\n")

    # ------------------------------------------------------------ patterns
    def load_unload(label, load, unload):
        write(f"  \"{label}\": Call \"load_unload\" {{\n")
        for number, name in enumerate(scan_inputs):
            data = load_data(load[number], shifts) if load else "0" * shifts
            write(f"    {quoted(name)} = {data};\n")
        for number, name in enumerate(scan_outputs):
            write(f"    {quoted(name)} = {unload_data(unload[number] if unload else None, shifts)};\n")
        write("  }\n")

    write("Pattern \"stuck_at\" {\n")
    write("  W \"shift\";\n")
    write("  Macro \"test_setup\";\n")
    last_unload = None
    flipped = None
    count = 0
    for pattern in itertools.chain([first], patterns):
        check_pattern(pattern, chains)
        index = pattern["index"]
        load_unload(f"pattern {index}", [pattern["load"][number] for number in range(len(chains))], last_unload)
        applied = "".join(pattern["apply"][position] for position in input_order)
        expected = "".join({"0": "L", "1": "H"}.get(pattern["expect"][position], "X") for position in output_order)
        write("  Call \"capture\" {\n")
        write(f"    \"capture_inputs\" = {applied};\n")
        write(f"    \"all_outputs\" = {expected};\n")
        write("  }\n")
        last_unload = [pattern["unload"][number] for number in range(len(chains))]
        if flip and flip[0] == index:
            chain = flip[1]
            if not 0 <= chain < len(chains):
                fail(f"no chain {chain}")
            last_unload[chain], position = flip_unload(last_unload[chain], chain, flip[2], index)
            flipped = (index, chain, position)
        count += 1
    load_unload(f"unload {count - 1}", None, last_unload)
    write("}\n")
    stil.close()

    if count != first["total"]:
        os.remove(part)
        fail(f"{patterns_path} holds {count} patterns, its count says {first['total']}")
    if flip and not flipped:
        os.remove(part)
        fail(f"pattern {flip[0]} is not in {patterns_path}")
    os.replace(part, output)
    size = os.path.getsize(output) / 1e6
    note = f", expected bit flipped at pattern {flipped[0]} chain {flipped[1]} position {flipped[2]}" if flipped else ""
    print(f"stil_write: {count} patterns, {len(chains)} chains, {shifts} shifts, {size:.1f} MB in {output}{note}")


if __name__ == "__main__":
    main()

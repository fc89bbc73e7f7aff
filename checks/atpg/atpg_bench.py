#!/usr/bin/env python3
# ==============================================================================
# atpg_bench.py  Bench that applies ATPG patterns through the chains
# ==============================================================================
"""Usage: atpg_bench.py NETLIST CHAINS TOP PATTERNS COUNT OUTPUT.sv [--flip CASE | --fault DETECTED INDEX]"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_bench import read_chains, read_netlist  # noqa: E402

CLOCKS = ("core_clk", "ctl_clk")
HIGH = ("test_mode", "core_rst_n", "ctl_rst_n")


def fail(message):
    sys.exit(f"atpg_bench: {message}")


def read_patterns(path, count, chains, only=None):
    """COUNT patterns spread evenly over the file, the first among them, or
    the one numbered `only`."""
    patterns = []
    inputs = outputs = None
    current = None
    wanted = set()
    total = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "patterns":
                total = int(words[1])
                if total < count:
                    fail(f"{path} holds {total} patterns, {count} wanted")
                wanted = {index * total // count for index in range(count)} if only is None else {only}
                count = len(wanted)
            elif key == "inputs":
                inputs = words[1:]
            elif key == "outputs":
                outputs = words[1:]
            elif key == "pattern":
                index = int(words[1])
                current = None
                if index in wanted:
                    current = {"index": index, "load": {}, "unload": {}}
                    patterns.append(current)
                elif index > max(wanted):
                    break
            elif key in ("apply", "expect"):
                if current is not None:
                    current[key] = words[1] if len(words) > 1 else ""
            elif key in ("load", "unload"):
                if current is not None:
                    current[key][int(words[1])] = words[2]
            else:
                fail(f"{path}:{number}: unparsed line")
    if total is None or inputs is None or outputs is None:
        fail(f"no pattern count or port lists in {path}")
    if len(patterns) != count:
        fail(f"{path} holds {len(patterns)} of the {count} patterns wanted")
    for pattern in patterns:
        index = pattern["index"]
        if len(pattern.get("apply", "")) != len(inputs) or len(pattern.get("expect", "")) != len(outputs):
            fail(f"pattern {index} does not match the port lists")
        for chain, entry in enumerate(chains):
            for key in ("load", "unload"):
                if len(pattern[key].get(chain, "")) != entry["length"]:
                    fail(f"pattern {index} {key} of chain {chain} is not {entry['length']} bits")
            if "X" in pattern["load"][chain]:
                fail(f"pattern {index} loads an unknown bit on chain {chain}")
    return inputs, outputs, patterns


def apply_flip(path, patterns):
    """Flip one known expected unload bit, for the bad-input case."""
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    words = " ".join(lines).split()
    fields = dict(zip(words[0::2], words[1::2]))
    try:
        index, chain, start = int(fields["pattern"]), int(fields["chain"]), int(fields["from"])
    except (KeyError, ValueError):
        fail(f"{path}: expected 'pattern N chain N from POSITION'")
    chosen = [pattern for pattern in patterns if pattern["index"] == index]
    if not chosen:
        fail(f"{path}: pattern {index} is not among those applied")
    bits = list(chosen[0]["unload"][chain])
    for position in range(start, len(bits) + 1):
        if bits[position - 1] != "X":
            bits[position - 1] = "1" if bits[position - 1] == "0" else "0"
            chosen[0]["unload"][chain] = "".join(bits)
            return index, chain, position
    fail(f"{path}: no known bit on chain {chain} from position {start}")


def patterns_total(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("patterns "):
                return int(line.split()[1])
    fail(f"no pattern count in {path}")


def pick_fault(path, index, spread):
    """The INDEX-th of SPREAD stem faults spread over the detected list."""
    stems = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 7 and words[2] == "stem" and "serial" not in words[7:]:
                stems.append((int(words[1]), words[3], int(words[4][2:]), words[6]))
    if len(stems) < spread or not 0 <= index < spread:
        fail(f"{path} holds {len(stems)} stem faults, fault {index} of {spread} wanted")
    return stems[index * len(stems) // spread]


def reference(net):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return f"dut.{net}"
    return f"dut.\\{net} "


def literal(bits):
    return f"{len(bits)}'b{''.join(reversed(bits))}"


def main():
    arguments = sys.argv[1:]
    if len(arguments) not in (6, 8, 9):
        fail(__doc__.strip().splitlines()[0])
    netlist_path, chains_path, top, patterns_path, count, output = arguments[:6]
    options = arguments[6:]
    ports, _ = read_netlist(netlist_path, top)
    chains = read_chains(chains_path)
    fault = None
    if options[:1] == ["--fault"] and len(options) == 3:
        fault = pick_fault(options[1], int(options[2]), int(count))
        inputs, outputs, patterns = read_patterns(patterns_path, 1, chains, only=fault[0])
    elif options[:1] == ["--flip"] and len(options) == 2 or not options:
        inputs, outputs, patterns = read_patterns(patterns_path, int(count), chains)
    else:
        fail(__doc__.strip().splitlines()[0])
    flipped = apply_flip(options[1], patterns) if options[:1] == ["--flip"] else None

    for name in CLOCKS + HIGH + ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"port {name} missing from {top}")
    shifts = max(chain["length"] for chain in chains)

    # Shift data: load bit k enters before edge k, unload bit j leaves before edge j
    load_words = []
    unload_value = []
    unload_care = []
    for pattern in patterns:
        for chain_number, chain in enumerate(chains):
            length = chain["length"]
            load = ["0"] * shifts
            for position in range(1, length + 1):
                value = int(pattern["load"][chain_number][position - 1])
                load[shifts - position] = str(value ^ (position % 2))
            value = ["0"] * shifts
            care = ["0"] * shifts
            for edge in range(length):
                bit = pattern["unload"][chain_number][length - edge - 1]
                if bit != "X":
                    value[edge] = str(int(bit) ^ (edge % 2))
                    care[edge] = "1"
            load_words.append(literal(load))
            unload_value.append(literal(value))
            unload_care.append(literal(care))

    lines = []
    emit = lines.append
    emit("// =============================================================================")
    emit(f"// {Path(output).name}")
    emit("// ATPG patterns through the chains, written by atpg_bench.py")
    emit("// =============================================================================")
    emit("")
    emit("module atpg_bench_tb;")
    emit("")
    emit("  timeunit 1ns;")
    emit("  timeprecision 1ps;")
    emit("")
    emit(f"  localparam int PATTERNS = {len(patterns)};")
    emit(f"  localparam int CHAINS   = {len(chains)};")
    emit(f"  localparam int SHIFTS   = {shifts};")
    emit(f"  localparam int INPUTS   = {len(inputs)};")
    emit(f"  localparam int OUTPUTS  = {len(outputs)};")
    emit(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};")
    emit(f"  localparam int IN_BIT [CHAINS] = '{{{', '.join(str(c['in']) for c in chains)}}};")
    emit(f"  localparam int OUT_BIT [CHAINS] = '{{{', '.join(str(c['out']) for c in chains)}}};")
    emit(f"  localparam int NUMBER [PATTERNS] = '{{{', '.join(str(p['index']) for p in patterns)}}};")
    emit("")
    emit("  logic clk = 1'b0;")
    emit("  logic scan_en = 1'b1;")
    for name, (direction, bits) in ports.items():
        if name in CLOCKS + HIGH or name == "scan_en":
            continue
        width = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "input":
            emit(f"  logic {width}{name} = '0;")
        else:
            emit(f"  wire  {width}{name};")
    emit("")
    emit("  logic [SHIFTS-1:0] load_bits [PATTERNS][CHAINS];")
    emit("  logic [SHIFTS-1:0] unload_value [PATTERNS][CHAINS];")
    emit("  logic [SHIFTS-1:0] unload_care [PATTERNS][CHAINS];")
    emit("  logic [INPUTS-1:0] apply_bits [PATTERNS];")
    emit("  logic [OUTPUTS-1:0] expect_value [PATTERNS];")
    emit("  logic [OUTPUTS-1:0] expect_care [PATTERNS];")
    emit("  wire  [OUTPUTS-1:0] observed;")
    emit("  int errors = 0;")
    emit("  int compared = 0;")
    emit("")
    connections = []
    for name, (direction, bits) in ports.items():
        value = "clk" if name in CLOCKS else ("1'b1" if name in HIGH else name)
        connections.append(f"    .{name} ({value})")
    emit(f"  {top} dut (")
    emit(",\n".join(connections))
    emit("  );")
    emit("")
    emit("  // Outputs in the order of the pattern file")
    emit(f"  assign observed = {{{', '.join(reversed(outputs))}}};")
    emit("")
    emit("  task automatic apply_inputs(input int pattern);")
    for index, name in enumerate(inputs):
        emit(f"    {name} = apply_bits[pattern][{index}];")
    emit("  endtask")
    emit("")
    emit("  task automatic report(input string text);")
    emit("    errors++;")
    emit("    if (errors <= 20) $error(\"CHECK FAIL: %s\", text);")
    emit("  endtask")
    emit("")
    emit("  // One load of pattern `next` while pattern `last` is unloaded")
    emit("  task automatic shift(input int next, input int last);")
    emit("    scan_en = 1'b1;")
    emit("    for (int edge_count = 0; edge_count < SHIFTS; edge_count++) begin")
    emit("      for (int chain = 0; chain < CHAINS; chain++)")
    emit("        scan_in[IN_BIT[chain]] = next >= 0 ? load_bits[next][chain][edge_count] : 1'b0;")
    emit("      #4;")
    emit("      if (last >= 0) begin")
    emit("        for (int chain = 0; chain < CHAINS; chain++) begin")
    emit("          if (edge_count < LENGTH[chain] && unload_care[last][chain][edge_count]) begin")
    emit("            compared++;")
    emit("            if (scan_out[OUT_BIT[chain]] !== unload_value[last][chain][edge_count])")
    emit("              report($sformatf(\"pattern %0d chain %0d position %0d: scan_out[%0d] = %b, expected %b\",")
    emit("                               NUMBER[last], chain, LENGTH[chain] - edge_count, OUT_BIT[chain],")
    emit("                               scan_out[OUT_BIT[chain]], unload_value[last][chain][edge_count]));")
    emit("          end")
    emit("        end")
    emit("      end")
    emit("      #1 clk = 1'b1;")
    emit("      #5 clk = 1'b0;")
    emit("    end")
    emit("  endtask")
    emit("")
    emit("  initial begin")
    for pattern_index, pattern in enumerate(patterns):
        emit(f"    apply_bits[{pattern_index}] = {literal(list(pattern['apply']))};")
        expect = pattern["expect"]
        emit(f"    expect_value[{pattern_index}] = {literal(['1' if bit == '1' else '0' for bit in expect])};")
        emit(f"    expect_care[{pattern_index}] = {literal(['0' if bit == 'X' else '1' for bit in expect])};")
        for chain_number in range(len(chains)):
            slot = pattern_index * len(chains) + chain_number
            emit(f"    load_bits[{pattern_index}][{chain_number}] = {load_words[slot]};")
            emit(f"    unload_value[{pattern_index}][{chain_number}] = {unload_value[slot]};")
            emit(f"    unload_care[{pattern_index}][{chain_number}] = {unload_care[slot]};")
    emit("")
    emit("    #10;")
    emit("    for (int pattern = 0; pattern < PATTERNS; pattern++) begin")
    emit("      shift(pattern, pattern - 1);")
    emit("")
    emit("      // Capture: inputs applied, outputs compared, one pulse on both clocks")
    emit("      scan_en = 1'b0;")
    if fault:
        emit(f"      force {reference(fault[3])} = 1'b{fault[2]};")
    emit("      apply_inputs(pattern);")
    emit("      #4;")
    emit("      for (int output_bit = 0; output_bit < OUTPUTS; output_bit++) begin")
    emit("        if (expect_care[pattern][output_bit]) begin")
    emit("          compared++;")
    emit("          if (observed[output_bit] !== expect_value[pattern][output_bit])")
    emit("            report($sformatf(\"pattern %0d output %0d = %b, expected %b\", NUMBER[pattern], output_bit,")
    emit("                             observed[output_bit], expect_value[pattern][output_bit]));")
    emit("        end")
    emit("      end")
    emit("      #1 clk = 1'b1;")
    emit("      #5 clk = 1'b0;")
    if fault:
        emit(f"      release {reference(fault[3])};")
    emit("    end")
    emit("    shift(-1, PATTERNS - 1);")
    emit("")
    emit("    if (errors == 0 && compared > 0) begin")
    emit(f"      $display(\"CHECK PASS atpg_patterns: %0d of {patterns_total(patterns_path)} patterns, %0d bits as expected\", PATTERNS, compared);")
    emit("    end else begin")
    emit("      $error(\"CHECK FAIL: atpg_patterns: %0d of %0d bits differ\", errors, compared);")
    emit("    end")
    emit("    $finish;")
    emit("  end")
    emit("")
    emit("endmodule")
    with open(output, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    note = f", expected bit flipped at pattern {flipped[0]} chain {flipped[1]} position {flipped[2]}" if flipped else ""
    if fault:
        note = f", fault {fault[1]} stuck at {fault[2]} on net {fault[3]} forced in capture of pattern {fault[0]}"
    print(f"atpg_bench: {len(patterns)} patterns, {len(chains)} chains, {shifts} shifts, bench {output}{note}")


if __name__ == "__main__":
    main()

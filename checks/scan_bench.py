#!/usr/bin/env python3
# ==============================================================================
# scan_bench.py  Scan shift bench written from the chain list
# ==============================================================================
"""Usage: scan_bench.py NETLIST CHAINS TOP OUTPUT.sv"""

import re
import sys

SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
CHAIN = re.compile(r"^chain (\d+) clock (\S+) length (\d+) scan_in (\w+)\[(\d+)\] scan_out (\w+)\[(\d+)\]$")
FLOP = re.compile(r"^\s+(\S+)$")

CLOCKS = ("core_clk", "ctl_clk")
HIGH = ("test_mode", "scan_en", "core_rst_n", "ctl_rst_n")
MARGIN = 96
SAMPLE_EVERY = 50


def fail(message):
    sys.exit(f"scan_bench: {message}")


def plain_name(name):
    """Instance name without the escapes of either file."""
    name = name.lstrip("\\")
    return re.sub(r"\\(.)", r"\1", name)


def read_netlist(path, top):
    ports = {}
    flops = []
    in_top = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            port = PORT.match(line)
            if port:
                direction, high, low, name = port.groups()
                ports[name] = (direction, int(high) + 1 if high else 1)
                continue
            flop = SCAN_FLOP.match(line)
            if flop:
                flops.append(plain_name(flop.group(2)))
    if not ports:
        fail(f"no ports of module {top} in {path}")
    return ports, flops


def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            header = CHAIN.match(line)
            if header:
                index, clock, length, in_port, in_bit, out_port, out_bit = header.groups()
                if (in_port, out_port) != ("scan_in", "scan_out"):
                    fail(f"{path}:{number}: chain ports {in_port}, {out_port}")
                chains.append({"index": int(index), "clock": clock, "length": int(length),
                               "in": int(in_bit), "out": int(out_bit), "flops": []})
                continue
            flop = FLOP.match(line)
            if flop and chains:
                chains[-1]["flops"].append(plain_name(flop.group(1)))
                continue
            fail(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        fail(f"no chain in {path}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[0])
    netlist_path, chains_path, top, output = sys.argv[1:]
    ports, netlist_flops = read_netlist(netlist_path, top)
    chains = read_chains(chains_path)

    # Flops: each on exactly one chain
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        fail("a flop is listed on more than one chain or twice")
    missing = sorted(set(netlist_flops) - set(listed))
    unknown = sorted(set(listed) - set(netlist_flops))
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if unknown:
        fail(f"{len(unknown)} listed flops not in the netlist, first {unknown[0]}")

    # Ports
    for name in CLOCKS + HIGH + ("scan_in", "scan_out"):
        if name not in ports:
            fail(f"port {name} missing from {top}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        fail("scan_in and scan_out differ in width")
    for chain in chains:
        if chain["in"] >= width or chain["out"] >= width:
            fail(f"chain {chain['index']} uses a scan bit beyond {width}")

    connections = []
    for name, (direction, bits) in ports.items():
        if name in CLOCKS:
            value = "scan_clk"
        elif name in HIGH:
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")

    # Flops whose state is read at the end: first, last and every fiftieth
    samples = []
    for number, chain in enumerate(chains):
        length = chain["length"]
        for position in sorted({1, length} | set(range(SAMPLE_EVERY, length, SAMPLE_EVERY))):
            samples.append((number, position, chain["flops"][position - 1]))

    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    lines = []
    emit = lines.append
    emit("// =============================================================================")
    emit(f"// {output.split('/')[-1]}")
    emit("// Scan shift through every chain, written by scan_bench.py")
    emit("// =============================================================================")
    emit("")
    emit("module scan_shift_tb;")
    emit("")
    emit("  timeunit 1ns;")
    emit("  timeprecision 1ps;")
    emit("")
    emit(f"  localparam int WIDTH  = {width};")
    emit(f"  localparam int CHAINS = {count};")
    emit(f"  localparam int SHIFTS = {longest + MARGIN};")
    emit(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};")
    emit(f"  localparam int IN_BIT [CHAINS] = '{{{', '.join(str(c['in']) for c in chains)}}};")
    emit(f"  localparam int OUT_BIT [CHAINS] = '{{{', '.join(str(c['out']) for c in chains)}}};")
    emit(f"  localparam int INDEX [CHAINS] = '{{{', '.join(str(c['index']) for c in chains)}}};")
    emit("")
    emit("  // Scan clock, 100 MHz, on both clock ports")
    emit("  logic scan_clk = 1'b0;")
    emit("  always #5 scan_clk = !scan_clk;")
    emit("")
    emit("  logic [WIDTH-1:0] scan_in = '0;")
    emit("  wire  [WIDTH-1:0] scan_out;")
    emit("  logic [SHIFTS-1:0] pattern [CHAINS];")
    emit("  int errors = 0;")
    emit("  int compared = 0;")
    emit("")
    emit(f"  {top} dut (")
    emit(",\n".join(connections))
    emit("  );")
    emit("")
    emit("  // Flop state after the last shift: QN of position p holds bit SHIFTS - p,")
    emit("  // inverted p times")
    emit("  task automatic check_flop(input int chain, input int position, input logic value);")
    emit("    logic expected;")
    emit("    expected = pattern[chain][SHIFTS - position] ^ 1'(position % 2);")
    emit("    if (value !== expected) begin")
    emit("      errors++;")
    emit("      $error(\"CHECK FAIL: chain %0d flop %0d holds %b, expected %b\", INDEX[chain], position, value, expected);")
    emit("    end")
    emit("  endtask")
    emit("")
    emit("  initial begin")
    emit("    int seed;")
    emit("    if (!$value$plusargs(\"seed=%d\", seed)) seed = 1;")
    emit("    void'($urandom(seed));")
    emit("    for (int chain = 0; chain < CHAINS; chain++) begin")
    emit("      for (int shift = 0; shift < SHIFTS; shift++) begin")
    emit("        pattern[chain][shift] = 1'($urandom);")
    emit("      end")
    emit("    end")
    emit("")
    emit("    // Bit k goes in before edge k and leaves before edge k + LENGTH, inverted once per flop")
    emit("    for (int shift = 0; shift < SHIFTS; shift++) begin")
    emit("      for (int chain = 0; chain < CHAINS; chain++) begin")
    emit("        scan_in[IN_BIT[chain]] = pattern[chain][shift];")
    emit("      end")
    emit("      @(negedge scan_clk);")
    emit("      for (int chain = 0; chain < CHAINS; chain++) begin")
    emit("        if (shift >= LENGTH[chain]) begin")
    emit("          logic expected;")
    emit("          expected = pattern[chain][shift - LENGTH[chain]] ^ 1'(LENGTH[chain] % 2);")
    emit("          compared++;")
    emit("          if (scan_out[OUT_BIT[chain]] !== expected) begin")
    emit("            errors++;")
    emit("            if (errors < 20) begin")
    emit("              $error(\"CHECK FAIL: chain %0d shift %0d: scan_out[%0d] = %b, expected %b\",")
    emit("                     INDEX[chain], shift, OUT_BIT[chain], scan_out[OUT_BIT[chain]], expected);")
    emit("            end")
    emit("          end")
    emit("        end")
    emit("      end")
    emit("      @(posedge scan_clk);")
    emit("      #1;")
    emit("    end")
    emit("")
    emit("    // Order inside the chains")
    for number, position, name in samples:
        emit(f"    check_flop({number}, {position}, dut.\\{name} .QN);")
    emit("")
    emit("    if (errors == 0) begin")
    emit(f"      $display(\"CHECK PASS scan_shift: %0d chains, %0d output bits and {len(samples)} flops as expected, longest chain %0d\",")
    emit("               CHAINS, compared, SHIFTS - " + str(MARGIN) + ");")
    emit("    end else begin")
    emit("      $error(\"CHECK FAIL: scan_shift: %0d mismatches\", errors);")
    emit("    end")
    emit("    $finish;")
    emit("  end")
    emit("")
    emit("endmodule")
    with open(output, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    print(f"scan_bench: {count} chains, {len(listed)} flops, longest {longest}, bench {output}")


if __name__ == "__main__":
    main()

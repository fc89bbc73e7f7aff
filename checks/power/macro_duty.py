#!/usr/bin/env python3
# ==============================================================================
# macro_duty.py  Macro enable duty from a traced netlist window
# ==============================================================================
# python3 macro_duty.py NETLIST VCD SCOPE RESULT

import re
import sys

netlist_file, vcd_file, dut_scope, result_file = sys.argv[1:5]

# ---------------------------------------------------------------- macros
# Each port is a clock pin, its enable and the write enable it qualifies. An
# access is a rising edge of the macro's own clock with the enable high just
# before it.
PORTS = {
    "fakeram_256x64": {"single": ("clk", "ce_in", "we_in")},
    "fakeram_256x128": {"single": ("clk", "ce_in", "we_in")},
    "fakeregfile_128x64": {"read": ("rclk", "ren_in", None), "write": ("wclk", "wen_in", None)},
}

macros = {}
instance_line = re.compile(r"^\s*(" + "|".join(PORTS) + r")\s+\\?(\S+)\s*\(")
with open(netlist_file) as netlist:
    for line in netlist:
        match = instance_line.match(line)
        if match:
            macros[match.group(2)] = match.group(1)
if not macros:
    sys.exit(f"macro_duty: no macro instance in {netlist_file}")


# Verilator writes an escaped instance name as one scope with dots in it, so
# scopes are compared as dotted paths. The testbench's core_clk counts cycles.
def dotted(path):
    return ".".join(path).replace("\\", "")


dut_path = dut_scope.replace("/", ".")
clock_path = dut_path.rsplit(".", 1)[0] + ".core_clk"

# ---------------------------------------------------------------- header
wanted = {}
codes = set()
scope = []
vcd = open(vcd_file)
for line in vcd:
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var":
        code, name = words[3], words[4]
        path = dotted(scope)
        if path + "." + name == clock_path:
            wanted[clock_path] = code
        if path.startswith(dut_path + "."):
            instance = path[len(dut_path) + 1:]
            if instance in macros:
                wanted[instance + "." + name] = code
    elif words[0] == "$enddefinitions":
        break

if clock_path not in wanted:
    sys.exit(f"macro_duty: no {clock_path} in {vcd_file}")
for instance, master in macros.items():
    for pins in PORTS[master].values():
        for pin in filter(None, pins):
            if instance + "." + pin not in wanted:
                sys.exit(f"macro_duty: no {instance}.{pin} in {vcd_file}")
            codes.add(wanted[instance + "." + pin])

clock_code = wanted[clock_path]
codes.add(clock_code)

# ---------------------------------------------------------------- changes
# Values hold until the time stamp ends, changes at it wait in pending
value = {code: "x" for code in codes}
pending = {}
edges = {code: 0 for code in codes}
counts = {}
unknown = {}
first_stamp = True


def rose(code):
    return code in pending and value[code] == "0" and pending[code] == "1"


def settle():
    global first_stamp
    if first_stamp:
        first_stamp = False
    else:
        for code in codes:
            if rose(code):
                edges[code] += 1
        for instance, master in macros.items():
            for port, (clock, enable, write) in PORTS[master].items():
                if not rose(wanted[instance + "." + clock]):
                    continue
                states = [value[wanted[instance + "." + enable]]]
                if write and states[0] == "1":
                    states.append(value[wanted[instance + "." + write]])
                if any(state not in "01" for state in states):
                    unknown[(instance, port)] = unknown.get((instance, port), 0) + 1
                    continue
                if states[0] == "1":
                    counts[(instance, port)] = counts.get((instance, port), 0) + 1
                if write and states[-1] == "1" and len(states) == 2:
                    counts[(instance, "write")] = counts.get((instance, "write"), 0) + 1
    value.update(pending)
    pending.clear()


# The body continues from the header's end in the same file.
for line in vcd:
    head = line[:1]
    if head == "#":
        settle()
    elif head in "01xzXZ":
        code = line[1:].strip()
        if code in value:
            pending[code] = head.lower()
vcd.close()
settle()

cycles = edges[clock_code]
if cycles == 0:
    sys.exit(f"macro_duty: no core clock edge in {vcd_file}")
if unknown:
    for (instance, port), count in sorted(unknown.items()):
        print(f"macro_duty: {instance} {port} enable unknown at {count} edges", file=sys.stderr)
    sys.exit(f"macro_duty: unknown macro enables in {vcd_file}")

# ---------------------------------------------------------------- result
# A two-port macro is at full enable with both ports used in every cycle.
with open(result_file, "w") as result:
    result.write(f"{'core_clk_edges':<44} {cycles}\n")
    for instance in sorted(macros):
        master = macros[instance]
        writes = counts.get((instance, "write"), 0)
        if "single" in PORTS[master]:
            accesses = counts.get((instance, "single"), 0)
            reads = accesses - writes
            duty = accesses / cycles
        else:
            reads = counts.get((instance, "read"), 0)
            duty = (reads + writes) / (2 * cycles)
        clock_edges = max(edges[wanted[instance + "." + pins[0]]] for pins in PORTS[master].values())
        line = (f"{instance:<44} {master:<20} duty {duty:.4f} reads {reads} writes {writes}"
                f" clock_edges {clock_edges}")
        result.write(line + "\n")
        print(line)

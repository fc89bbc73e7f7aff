#!/usr/bin/env python3
# ==============================================================================
# proof_netlist.py  Routed netlist copy for the equivalence proof
# ==============================================================================
# python3 tools/proof_netlist.py IN.v OUT.v
#
# eqcheck pairs no register with the two kinds of cell that the layout adds
# after placement, so the copy that it reads leaves them out:
#
# * scan lock-up latches, which feed only the scan inputs of scan flops and
#   are unseen while scan_en is held at 0, are replaced by a wire;
# * copies of a clock gate, which the clock tree makes beside a macro, are
#   joined to their original, once it is shown that both gates take the
#   same enable and test enable and the same ungated clock.
#
# Any cell that does not meet these conditions stops the script.

import re
import sys

INSTANCE = re.compile(r"\n\s*(\S+)\s+(\\?\S+)\s*\(((?:[^;])*?)\);")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin.group(1): pin.group(2).strip() for pin in PIN.finditer(match.group(3))}
        instances.append((match.start(), match.end(), match.group(1), match.group(2), pins))

    drivers = {}
    loads = {}
    for _, _, cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "Q", "QN"):
                drivers[net] = (cell, name, pins)
            else:
                loads.setdefault(net, []).append((cell, name, pin))

    # A net's source through buffers and inverters, with the parity of the inverters
    def source_of(net):
        parity = 0
        for _ in range(40):
            cell = drivers.get(net, ("",))[0]
            if cell.startswith(("BUF", "HB")):
                net = drivers[net][2]["A"]
            elif cell.startswith("INV"):
                net = drivers[net][2]["A"]
                parity ^= 1
            else:
                break
        return net, parity

    removed = set()
    renamed = {}

    # Loads reached from a net through buffers and inverters
    outputs = {name: pins.get("Y") for _, _, cell, name, pins in instances}

    def final_loads(net, depth=0):
        found = []
        for load_cell, load_name, load_pin in loads.get(net, []):
            if load_cell.startswith(("BUF", "HB", "INV")) and depth < 40:
                found += final_loads(outputs[load_name], depth + 1)
            else:
                found.append((load_cell, load_name, load_pin))
        return found

    # lock-up latches
    for _, _, cell, name, pins in instances:
        if not name.startswith("scan_lockup_"):
            continue
        for load_cell, load_name, load_pin in final_loads(pins["Q"]):
            if not (load_cell.startswith("SDF") and load_pin == "SI"):
                sys.exit(f"proof_netlist: {name} also drives {load_name}/{load_pin}")
        removed.add(name)
        renamed[pins["Q"]] = pins["D"]

    # clock gate copies
    originals = {}
    for _, _, cell, name, pins in instances:
        if cell.startswith("ICG") and not name.startswith("macro_clock_gate_"):
            originals.setdefault(source_of(pins["ENA"]), []).append((name, pins))
    for _, _, cell, name, pins in instances:
        if not name.startswith("macro_clock_gate_"):
            continue
        found = originals.get(source_of(pins["ENA"]), [])
        if len(found) != 1:
            sys.exit(f"proof_netlist: {name} has {len(found)} gates with its enable")
        original_name, original = found[0]
        if source_of(pins["SE"]) != source_of(original["SE"]):
            sys.exit(f"proof_netlist: {name} and {original_name} differ in test enable")
        for gate, gate_pins in ((name, pins), (original_name, original)):
            clock, parity = source_of(gate_pins["CLK"])
            if clock != "core_clk" or parity:
                sys.exit(f"proof_netlist: {gate} is clocked from {clock}, not core_clk through buffers")
        removed.add(name)
        renamed[pins["GCLK"]] = original["GCLK"]

    kept = []
    last = 0
    for start, end, _, name, _ in instances:
        if name in removed:
            kept.append(text[last:start])
            last = end
    kept.append(text[last:])
    result = "".join(kept)

    def join(match):
        net = match.group(2).strip()
        net = renamed.get(net, net)
        return f".{match.group(1)}({net}{' ' if net.startswith(chr(92)) else ''})"

    result = PIN.sub(join, result)
    open(target, "w").write(result)
    latches = sum(1 for name in removed if name.startswith("scan_lockup_"))
    print(f"proof_netlist: {latches} lock-up latches replaced by wires, "
          f"{len(removed) - latches} clock gate copies joined to their originals")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  Floorplan, scan and layer targets of the layout
# ==============================================================================

import argparse
import glob
import os
import re
import sys
import tomllib

MACRO_GROUPS = {
    "hash": "fakeram_256x64",
    "lit": "fakeram_256x128",
    "dfa": "fakeram_256x128",
    "hist": "fakeregfile_128x64",
}
PIN_SIDES = [
    (r"^s_axis_", "west"),
    (r"^m_axis_", "east"),
    (r"^s_axil_", "north"),
    (r"^(core_clk|ctl_clk|core_rst_n|ctl_rst_n|test_mode|scan_en|scan_in|scan_out)\b", "south"),
]
SUPPLY_LAYERS = ("M8", "M9")
TOLERANCE = 0.002


# ---------------------------------------------------------------- readers
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "special_layers": set(), "net_layers": set()}
    section = None
    pending = ""
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                    if match:
                        name = match.group(1).replace("\\", "")
                        design["components"][name] = (match.group(2), float(match.group(4)), float(match.group(5)), match.group(6))
                    elif re.search(r"-\s+\S+\s+\S+", pending):
                        design["components"][pending.split()[1].replace("\\", "")] = (pending.split()[2], None, None, None)
                    pending = ""
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1].replace("\\", "")
                    design["pins"][pin] = {}
                match = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and pin:
                    design["pins"][pin]["layer"] = match.group(1)
                    design["pins"][pin]["box"] = [float(match.group(i)) for i in range(2, 6)]
                match = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and pin:
                    design["pins"][pin]["at"] = (float(match.group(2)), float(match.group(3)))
            elif section == "SPECIALNETS":
                design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", line))
            elif section == "NETS":
                design["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", line))
    for key in ("dbu", "die"):
        if key not in design:
            raise ValueError(f"{path}: no {key.upper()} line")
    return design


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"^chain (\d+) clock (\S+) length (\d+) scan_in (\S+) scan_out (\S+)$", line.strip())
            if match:
                chains.append({"index": int(match.group(1)), "clock": match.group(2), "length": int(match.group(3)),
                               "scan_in": match.group(4), "scan_out": match.group(5), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
            else:
                raise ValueError(f"{path}: unread line: {line.rstrip()}")
    return chains


# ---------------------------------------------------------------- checks
class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")


def macro_box(component, sizes, dbu):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def check_floorplan(checks, settings, sizes, floorplan, placed):
    dbu = placed["dbu"]
    margin = float(settings["core_margin"])
    die = [value / dbu for value in placed["die"]]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # outline and utilization at the floorplan, taps left out
    aspect = core_height / core_width
    checks.expect("outline portrait, aspect at most 1.3", 1.0 <= aspect <= float(settings["core_aspect_max"]) + 1e-9,
                  f"aspect {aspect:.3f}")
    cell_area = 0.0
    macro_area = 0.0
    for master, *_ in floorplan["components"].values():
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("TAPCELL"):
            continue
        if master.startswith(("fakeram", "fakeregfile")):
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["core_utilization"])
    checks.expect(f"utilization {100 * target:.0f} % at floorplan", abs(utilization - target) <= 0.005,
                  f"{100 * utilization:.2f} %")

    # macros: groups, orientation, edges
    macros = {name: value for name, value in placed["components"].items()
              if value[0].startswith(("fakeram", "fakeregfile"))}
    checks.expect("12 macros placed", len(macros) == 12 and all(value[1] is not None for value in macros.values()),
                  f"{len(macros)} macros")
    groups = {}
    for name, component in macros.items():
        match = re.search(r"u_(hash|lit|dfa|hist)(\d+)\.", name) or re.search(r"g_context\[(\d+)\]\.\S*u_(dfa)\.", name)
        if not match:
            checks.expect(f"macro {name} belongs to a group", False, component[0])
            continue
        group, index = match.groups() if match.group(1).isalpha() else match.groups()[::-1]
        if MACRO_GROUPS[group] != component[0]:
            checks.expect(f"macro {name} belongs to a group", False, component[0])
            continue
        groups[group + index] = (name, component, macro_box(component, sizes, dbu))
    gap_min = float(settings["edge_gap_min"])
    for key, (name, component, box) in sorted(groups.items()):
        orient = component[3]
        checks.expect(f"{key} orientation R0 or MY", orient in ("N", "FN"), f"{name} {orient}")
        inside = box[0] >= core[0] - TOLERANCE and box[1] >= core[1] - TOLERANCE and \
            box[2] <= core[2] + TOLERANCE and box[3] <= core[3] + TOLERANCE
        distances = (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        edges_ok = all(abs(distance) <= TOLERANCE or distance >= gap_min - TOLERANCE for distance in distances)
        checks.expect(f"{key} inside the core, flush or {gap_min:g} um from each edge", inside and edges_ok,
                      "edge distances " + " ".join(f"{distance:.3f}" for distance in distances))

    def flush(key, side):
        box = groups[key][2]
        distance = {"west": box[0] - core[0], "south": box[1] - core[1],
                    "east": core[2] - box[2], "north": core[3] - box[3]}[side]
        return abs(distance) <= TOLERANCE

    def facing(key, side):
        return groups[key][1][3] == ("N" if side == "west" else "FN")

    needed = [f"hash{i}" for i in range(4)] + ["lit0", "lit1", "dfa0", "dfa1"] + [f"hist{i}" for i in range(4)]
    missing = [key for key in needed if key not in groups]
    checks.expect("macro groups complete", not missing, "missing " + " ".join(missing))
    if missing:
        return core

    # hash tables: west edge, pins into the channel, ingress gap
    checks.expect("hash tables H0, H2 flush west, pins east (MY)",
                  flush("hash0", "west") and flush("hash2", "west") and facing("hash0", "east") and facing("hash2", "east"),
                  "placement or orientation")
    checks.expect("hash tables H1, H3 pins west (R0) across the channel",
                  facing("hash1", "west") and facing("hash3", "west")
                  and groups["hash1"][2][0] > groups["hash0"][2][2] and groups["hash3"][2][0] > groups["hash2"][2][2],
                  "placement or orientation")
    gap = min(groups["hash2"][2][1], groups["hash3"][2][1]) - max(groups["hash0"][2][3], groups["hash1"][2][3])
    checks.expect("ingress gap at least 14 um between the hash rows", gap >= 14.0 - TOLERANCE, f"{gap:.3f} um")

    # literal stores, DFA tables, history banks
    checks.expect("literal stores L0 north, L1 south, pins east (MY)",
                  flush("lit0", "north") and flush("lit1", "south") and facing("lit0", "east") and facing("lit1", "east")
                  and groups["lit0"][2][2] <= (core[0] + core[2]) / 2 + TOLERANCE,
                  "placement or orientation")
    checks.expect("DFA tables at the east corners, pins west (R0)",
                  flush("dfa0", "east") and flush("dfa0", "north") and flush("dfa1", "east") and flush("dfa1", "south")
                  and facing("dfa0", "west") and facing("dfa1", "west"),
                  "placement or orientation")
    west_column = [groups["hist0"][2], groups["hist2"][2]]
    east_column = [groups["hist1"][2], groups["hist3"][2]]
    checks.expect("history banks 2 x 2, pins into one channel",
                  facing("hist0", "east") and facing("hist2", "east") and facing("hist1", "west") and facing("hist3", "west")
                  and max(box[2] for box in west_column) < min(box[0] for box in east_column),
                  "placement or orientation")

    # keep-outs: no cell inside a macro's halo
    halo_x = float(settings["pin_halo"])
    halo_y = float(settings["macro_halo"])
    intruders = []
    for name, (master, x, y, orient) in placed["components"].items():
        if master.startswith(("fakeram", "fakeregfile")) or x is None:
            continue
        width, height = sizes[master]
        cell = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        for _, _, box in groups.values():
            if cell[0] < box[2] + halo_x - TOLERANCE and cell[2] > box[0] - halo_x + TOLERANCE and \
               cell[1] < box[3] + halo_y - TOLERANCE and cell[3] > box[1] - halo_y + TOLERANCE:
                intruders.append(name)
                break
    checks.expect(f"keep-outs of {halo_x:g} x {halo_y:g} um around the macros clear", not intruders,
                  f"{len(intruders)} cells, first {intruders[:3]}")
    unplaced = [name for name, value in placed["components"].items() if value[1] is None]
    checks.expect("every instance placed", not unplaced, f"{len(unplaced)} unplaced, first {unplaced[:3]}")
    return core


def check_pins(checks, placed):
    dbu = placed["dbu"]
    die = [value / dbu for value in placed["die"]]
    wrong = []
    unmatched = []
    for name, pin in sorted(placed["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        side = next((side for pattern, side in PIN_SIDES if re.search(pattern, name)), None)
        if side is None:
            unmatched.append(name)
            continue
        if "at" not in pin or "box" not in pin:
            wrong.append(f"{name} unplaced")
            continue
        x = pin["at"][0] / dbu
        y = pin["at"][1] / dbu
        box = [value / dbu for value in pin["box"]]
        edges = {"west": x + box[0] - die[0], "east": die[2] - (x + box[2]),
                 "south": y + box[1] - die[1], "north": die[3] - (y + box[3])}
        if abs(edges[side]) > TOLERANCE:
            wrong.append(f"{name} not on the {side} edge")
    checks.expect("every signal pin has a side", not unmatched, " ".join(unmatched[:5]))
    checks.expect("pins by edge: s_axis_ west, m_axis_ east, s_axil_ north, clocks, resets, test, scan south",
                  not wrong, "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else ""))


def check_scan(checks, settings, placed, chains):
    count = int(settings["scan_chain_count"])
    longest = int(settings["scan_chain_max"])
    sync = "|".join(re.escape(pattern).replace("\\*", ".*") for pattern in settings["scan_sync_name"].split())
    checks.expect(f"{count} scan chains", len(chains) == count and sorted(chain["index"] for chain in chains) == list(range(count)),
                  f"{len(chains)} chains")
    lengths_ok = all(chain["length"] == len(chain["flops"]) and 0 < chain["length"] <= longest for chain in chains)
    checks.expect(f"chains at most {longest} flops", lengths_ok,
                  " ".join(f"{chain['index']}:{len(chain['flops'])}" for chain in chains if len(chain["flops"]) > longest or not chain["flops"]))
    by_clock = {}
    for chain in chains:
        by_clock.setdefault(chain["clock"], []).append(len(chain["flops"]))
    balanced = all(max(lengths) - min(lengths) <= 1 for lengths in by_clock.values())
    checks.expect("chains balanced within each clock", balanced, str(by_clock))
    checks.expect("core_clk and ctl_clk flops on separate chains",
                  set(by_clock) == {"core_clk", "ctl_clk"}, f"clocks {sorted(by_clock)}")
    ports_ok = all(chain["scan_in"] == f"scan_in[{chain['index']}]" and chain["scan_out"] == f"scan_out[{chain['index']}]"
                   for chain in chains)
    checks.expect("chain i runs from scan_in[i] to scan_out[i]", ports_ok, "port mismatch")

    # every scan flop once, no synchronizer stage, nothing else left plain
    components = placed["components"]
    stitched = [flop for chain in chains for flop in chain["flops"]]
    scan_flops = {name for name, value in components.items() if value[0].startswith("SDFH")}
    checks.expect("each scan flop on exactly one chain", len(stitched) == len(set(stitched)) and set(stitched) == scan_flops,
                  f"{len(stitched)} stitched, {len(set(stitched))} distinct, {len(scan_flops)} scan flops")
    synchronizers = [flop for flop in stitched if re.fullmatch(sync, flop)]
    checks.expect("no synchronizer flop on a chain", not synchronizers, " ".join(synchronizers[:3]))
    # Spare flops for a later metal-only change carry no function and stay plain
    plain = sorted(name for name, value in components.items()
                   if value[0].startswith(("DFF", "DHL", "DLL")) and not name.startswith("spare_"))
    checks.expect("only the 4 reset synchronizer flops left without scan",
                  len(plain) == 4 and all(re.fullmatch(sync, name) for name in plain), " ".join(plain[:6]))


def check_layers(checks, settings, placed, limits):
    signal_top = settings["signal_top_layer"]
    supply_top = settings["supply_top_layer"]
    routing = limits.get("routing", {})
    checks.expect("signal layers M1 to M7 as the specification's limits",
                  signal_top == "M7" == routing.get("top_layer") and settings["signal_layers"].split("-")[-1] == signal_top
                  and settings["clock_layers"].split("-")[-1] == signal_top,
                  f"settings {settings['signal_layers']} / {settings['clock_layers']}, limits {routing.get('top_layer')}")
    checks.expect("supplies up to M9 as the specification's limits",
                  supply_top == "M9" == routing.get("top_supply_layer"), f"settings {supply_top}")
    high_signal = sorted(layer for layer in placed["net_layers"] if int(layer[1:]) > int(signal_top[1:]))
    high_pins = sorted({pin["layer"] for name, pin in placed["pins"].items()
                        if name not in ("VDD", "VSS") and "layer" in pin and int(pin["layer"][1:]) > int(signal_top[1:])})
    checks.expect("no signal wire or pin above M7", not high_signal and not high_pins, f"{high_signal} {high_pins}")
    checks.expect("M8 and M9 carry the supply mesh", set(SUPPLY_LAYERS) <= placed["special_layers"],
                  f"supply layers {sorted(placed['special_layers'])}")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    checks = Checks()
    try:
        lefs = [path for pattern in arguments.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]
        if not lefs:
            raise ValueError("no LEF file found")
        settings = read_settings(arguments.settings)
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
        sizes = read_lef_sizes(lefs)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        chains = read_chains(arguments.chains)
        check_floorplan(checks, settings, sizes, floorplan, placed)
        check_pins(checks, placed)
        check_scan(checks, settings, placed, chains)
        check_layers(checks, settings, placed, limits)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        checks.expect("inputs read", False, f"{type(error).__name__}: {error}")
    print(f"check_floorplan: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py  Placed cells of a layout counted by unit
# ==============================================================================
"""Usage: unit_cells.py LAYOUT.def RESULT.txt"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

# First match wins. Cells that the layout adds carry no hierarchy in their
# name. Placement repair gives a top-level tie cell a copy beside its load,
# named after the load and the new net (_3473__3490), so it stays top level.
UNITS = [
    ("Ingress", r"u_front\.u_ingress\."),
    ("Filter", r"u_front\.u_filter\."),
    ("Vector buffer", r"u_front\.u_vector_buffer\."),
    ("Expander", r"u_front\.u_expander\."),
    ("Candidate queue", r"u_front\.u_cand_queue\."),
    ("Confirm, 2 lanes", r"u_front\.u_confirm\."),
    ("Front, shared", r"u_front\."),
    ("History", r"u_back\.u_history\."),
    ("Dispatch", r"u_back\.u_dispatch\."),
    ("DFA maps", r"u_back\.u_maps\."),
    ("DFA contexts, 2", r"u_back\.g_context"),
    ("Match output", r"u_back\.u_match_out\."),
    ("Back, shared", r"u_back\."),
    ("Control and table write", r"u_(ctl_regs|table_write)\."),
    ("Statistics", r"u_stats\."),
    ("BIST", r"u_bist\."),
    ("Reset synchronizers", r"u_(core|ctl)_reset\."),
    ("Top level", r"(_\d+_(_\d+)?$|backpressure\$)"),
    ("Clock tree", r"(clkbuf|clkload|macro_clock_|core_clk_|ctl_clk_|port_delay_|u_(west|south|east|north)_region_gate\.)"),
    ("Hold buffers", r"hold\d"),
    ("Scan outputs, enable tree and lock-up latches", r"scan_"),
    ("Spare cells", r"spare_"),
    ("Port buffers", r"(input|output)\d"),
    ("Setup, slew and fanout repair", r"(rebuffer|split|wire|load_slew|remap|max_cap|max_length|gain|place)\d"),
]
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram|fakeregfile)")


def main(def_path, result_path):
    counts = {name: 0 for name, _ in UNITS}
    unknown = []
    left_out = 0
    in_components = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if in_components else None
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if LEFT_OUT.match(master):
                left_out += 1
                continue
            for unit, pattern in UNITS:
                if re.match(pattern, name):
                    counts[unit] += 1
                    break
            else:
                unknown.append(name)
    if not in_components:
        sys.exit(f"unit_cells: no COMPONENTS in {def_path}")
    if unknown:
        sys.exit(f"unit_cells: {len(unknown)} cells of no unit, such as {', '.join(unknown[:5])}")
    total = sum(counts.values())
    with open(result_path, "w") as result:
        result.write(f"layout {def_path}\n")
        for unit, _ in UNITS:
            result.write(f"{unit:<48} {counts[unit]:>7,}\n")
        result.write(f"{'Total':<48} {total:>7,}\n")
        result.write(f"{'Left out (taps, fill, decap, macros)':<48} {left_out:>7,}\n")
    print(open(result_path).read(), end="")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])

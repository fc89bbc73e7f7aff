#!/usr/bin/env python3
# ==============================================================================
# power_tables.py  Tables of the power report from the window results
# ==============================================================================
# python3 power_tables.py WORK_DIR TRACE_DIR REPORT_DIR POWER_SOURCES

import os
import re
import sys
import tomllib

work_dir, trace_dir, report_dir, sources_file = sys.argv[1:5]
RUNS = ("workload", "partial", "idle")


def fail(message):
    sys.exit(f"power_tables: {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as text:
        return text.read().splitlines()


# key and value of each "key value" line
def read_figures(path):
    figures = {}
    for line in read_lines(path):
        match = re.match(r"^(\S+)\s+(.*)$", line)
        if match:
            figures[match.group(1)] = match.group(2).strip().strip('"')
    return figures


def figure(figures, key, path):
    if key not in figures:
        fail(f"no {key} in {path}")
    return figures[key]


# ---------------------------------------------------------------- inputs
with open(sources_file, "rb") as sources:
    full_mw = tomllib.load(sources)["power"]["macro_mw"]

bench = {}
busy = {}
duty = {}
power = {}
detail = {}
for run in RUNS:
    bench[run] = {}
    for line in read_lines(f"{trace_dir}/{run}.probe.log"):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            bench[run][words[1]] = words[2]

    busy[run] = []
    for line in read_lines(f"{work_dir}/{run}.busy"):
        kind, instance, index, cycles, busy_cycles, issue = line.split()
        unit = instance.split(".dut.", 1)[1].rsplit(".u_busy_monitor", 1)[0]
        label = unit if kind == "context" else f"{unit} lane {index}"
        busy[run].append((kind, label, int(cycles), int(busy_cycles), int(issue)))

    duty[run] = {}
    for line in read_lines(f"{work_dir}/{run}.duty"):
        words = line.split()
        if words[0] == "core_clk_edges":
            duty[run]["edges"] = int(words[1])
        elif len(words) >= 10 and words[2] == "duty":
            duty[run][words[0]] = {"master": words[1], "duty": float(words[3]), "reads": int(words[5]),
                                   "writes": int(words[7])}
    if "edges" not in duty[run] or len(duty[run]) != 13:
        fail(f"expected the core clock and 12 macros in {work_dir}/{run}.duty")

    power[run] = read_figures(f"{work_dir}/{run}.txt")
    detail[run] = read_figures(f"{work_dir}/{run}.detail")

# Core clock cycles of each window, as the busy monitor counted them
window_cycles = {}
for run in RUNS:
    counts = {entry[2] for entry in busy[run]}
    if len(counts) != 1:
        fail(f"the busy monitors of {run} counted different cycles: {sorted(counts)}")
    window_cycles[run] = counts.pop()

layouts = {figure(power[run], "layout", f"{work_dir}/{run}.txt") for run in RUNS}
if len(layouts) != 1:
    fail("the windows come from different layouts")
layout = layouts.pop()
ratio_lines = read_lines(f"{report_dir}/ratio.txt")
drop = read_figures(f"{report_dir}/ir_drop.txt")

out = []
verdicts = []


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out.append(rule)
    out.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    out.append("")


def window(run):
    return f"{bench[run][run + '_start_ns']} to {bench[run][run + '_end_ns']} ns"


out.append(f"layout {layout} ({figure(power['workload'], 'layout_time', f'{work_dir}/workload.txt')})")
out.append("")

# ---------------------------------------------------------------- full load
out.append("1 Full load")
out.append("")
if "bytes_per_cycle" not in bench["workload"]:
    fail("the workload run prints no bytes_per_cycle")
out.append(f"workload window {window('workload')}, {bench['workload']['bytes_per_cycle']} bytes per cycle")
out.append("")
rows = []
for run in RUNS:
    for kind, label, cycles, busy_cycles, issue in busy[run]:
        rows.append((run, label, cycles, busy_cycles, f"{100.0 * busy_cycles / cycles:.1f}", issue,
                     f"{100.0 * issue / cycles:.1f}"))
table(("window", "context or lane", "cycles", "busy", "busy %", "issues", "issues %"), rows)

rows = []
for name in sorted(key for key in duty["workload"] if key != "edges"):
    entry = duty["workload"][name]
    rows.append((name, entry["master"], f"{100.0 * entry['duty']:.1f}", entry["reads"], entry["writes"]))
table(("macro", "master", "enable %", "reads", "writes"), rows)

# ---------------------------------------------------------------- windows
out.append("2 Windows")
out.append("")
keys = [("window", None), ("cycles", None), ("annotated pins %", "annotated_pct"),
        ("standard cells mW", "std_cell_mw"), ("clock tree mW", "group_clock_mw"),
        ("registers mW", "group_sequential_mw"), ("logic mW", "group_combinational_mw"),
        ("leakage R mW", "leakage_R_mw"), ("leakage L mW", "leakage_L_mw"), ("leakage SL mW", "leakage_SL_mw")]
units = [key for key in detail["workload"] if key.startswith("unit_") and key.endswith("_mw")]
rows = []
for label, key in keys + [(key[5:-3] + " mW", key) for key in units]:
    row = [label]
    for run in RUNS:
        if key is None and label == "window":
            row.append(window(run))
        elif key is None:
            row.append(window_cycles[run])
        elif key in power[run]:
            row.append(power[run][key])
        else:
            row.append(figure(detail[run], key, f"{work_dir}/{run}.detail"))
    rows.append(row)
table(("figure",) + RUNS, rows)
# verdicts of power_ratio.tcl, one line for each of partial and idle
judged = [line for line in ratio_lines if re.match(r"^(partial|idle)_std_cell_mw\s.*(PASS|FAIL)$", line)]
if len(judged) != 2:
    fail(f"expected the partial and idle verdicts in {report_dir}/ratio.txt")
verdicts.extend(line.split()[-1] for line in judged)
out.extend(judged)
out.append("")

# ---------------------------------------------------------------- macros
out.append("3 Macro power")
out.append("")
rows = []
totals = {run: 0.0 for run in RUNS}
for name in sorted(key for key in duty["workload"] if key != "edges"):
    master = duty["workload"][name]["master"]
    row = [name, master, f"{full_mw[master]:.1f}"]
    for run in RUNS:
        scaled = full_mw[master] * duty[run][name]["duty"]
        totals[run] += scaled
        row.append(f"{100.0 * duty[run][name]['duty']:.1f}")
        row.append(f"{scaled:.2f}")
    rows.append(row)
full_total = sum(full_mw[duty["workload"][name]["master"]] for name in duty["workload"] if name != "edges")
rows.append(["total", "", f"{full_total:.1f}"] + [value for run in RUNS for value in ("", f"{totals[run]:.2f}")])
rows.append(["Liberty views", "", ""]
            + [value for run in RUNS for value in ("", figure(power[run], "macro_mw", f"{work_dir}/{run}.txt"))])
table(("macro", "master", "full mW") + tuple(f"{run} {what}" for run in RUNS for what in ("%", "mW")), rows)

# ---------------------------------------------------------------- drop
out.append("4 Static drop")
out.append("")
out.append(f"power scale {drop['power_scale']}, supply {drop['supply_v']} V, limit {drop['limit_pct']} %, "
           f"feed points VDD {drop['sources_vdd']}, VSS {drop['sources_vss']}")
out.append(f"standard cells {drop['cell_mw']} mW")
out.append("")
rows = []
for case in ("full", "duty"):
    for rail in ("vdd", "vss"):
        tag = f"{case}_{rail}"
        verdicts.append(drop[f"{tag}_verdict"])
        rows.append((case, rail.upper(), drop[f"{case}_macro_mw"], drop[f"{case}_total_mw"], drop[f"{tag}_drop_mv"],
                     drop[f"{tag}_drop_pct"], drop[f"{tag}_worst_instance"], drop[f"{tag}_worst_at_um"],
                     drop[f"{tag}_verdict"]))
table(("macros", "rail", "macro mW", "total mW", "drop mV", "drop %", "worst instance", "at um", "verdict"), rows)

status = "FAIL" if "FAIL" in verdicts else "PASS"
out.append(f"verdict {status}")
with open(f"{report_dir}/power_report.txt", "w") as report:
    report.write("\n".join(out) + "\n")
print("\n".join(out))
sys.exit(0 if status == "PASS" else 1)

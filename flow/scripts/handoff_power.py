#!/usr/bin/env python3
"""Idle-power and SRAM-power reports of the signed-off layouts, from make check-power and signoff's power run."""
import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LEVELS = ("fgdmx_port", "fgdmx_top")
PORTS = 4
GROUP_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)")
FIGURE = re.compile(r"^FIGURE (\w+) ([\d.]+)$", re.M)
MACROS = ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x32", "fakeram7_2048x39")


def groups(path):
    """Internal, switching, leakage and total of each group in mW."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = GROUP_ROW.match(line.strip())
            if match:
                found[match.group(1)] = [float(match.group(i)) * 1e3 for i in range(2, 6)]
    if set(found) != {"Sequential", "Combinational", "Clock", "Macro"}:
        raise ValueError(f"{path} has no power table")
    return found


def idle_check(folder):
    """Standard-cell groups of each scenario for the partitions together and for the top's own cells."""
    parts = {"partitions": [f"port{p}" for p in range(PORTS)], "top": ["top"]}
    result = {}
    for scenario in ("idle", "full"):
        for part, names in parts.items():
            total = defaultdict(float)
            for name in names:
                for group, values in groups(os.path.join(folder, f"power_{scenario}_{name}.log")).items():
                    total[group] += values[3]
                    if group != "Macro":
                        total["leakage"] += values[2]
            result[(scenario, part)] = total
    with open(os.path.join(folder, "gates_full_whole.log")) as handle:
        window = dict((name, float(value)) for name, value in FIGURE.findall(handle.read()))
    if "workload_start_ns" not in window or "workload_end_ns" not in window:
        raise ValueError("gates_full_whole.log gives no workload window")
    return result, window


def signoff_run(folder, level):
    with open(os.path.join(folder, level, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    needed = ("power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw",
              "workload_ns")
    missing = [name for name in needed if name not in figures]
    if missing:
        raise ValueError(f"{level}/report.json has no {', '.join(missing)}")
    liberty = defaultdict(float)
    count = defaultdict(int)
    with open(os.path.join(folder, level, "power", "instances.tsv")) as handle:
        header = handle.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            raise ValueError(f"{level}/power/instances.tsv has no header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1] in MACROS:
                liberty[fields[1]] += float(fields[5]) * 1e3
                count[fields[1]] += 1
    return figures, liberty, count


def estimates(level):
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as handle:
        return tomllib.load(handle)["power"]["macro_mw"]


def idle_report(args):
    check, window = idle_check(args.checks)
    signed = {level: signoff_run(args.signoff, level) for level in LEVELS}
    lines = ["Idle and full-load standard-cell power at TT, from make check-power (mW)", ""]
    lines.append(f"{'part':<12}{'scenario':<10}{'sequential':>11}{'combin.':>10}{'clock':>9}{'leakage':>9}"
                 f"{'std cells':>11}")
    totals = defaultdict(float)
    for part in ("partitions", "top"):
        for scenario in ("idle", "full"):
            row = check[(scenario, part)]
            cells = row["Sequential"] + row["Combinational"] + row["Clock"]
            totals[scenario] += cells
            lines.append(f"{part:<12}{scenario:<10}{row['Sequential']:>11.3f}{row['Combinational']:>10.3f}"
                         f"{row['Clock']:>9.3f}{row['leakage']:>9.3f}{cells:>11.3f}")
    for part in ("partitions", "top"):
        idle = sum(check[("idle", part)][g] for g in ("Sequential", "Combinational", "Clock"))
        full = sum(check[("full", part)][g] for g in ("Sequential", "Combinational", "Clock"))
        lines.append(f"{part:<12}idle/full {100 * idle / full:.1f}%")
    share = totals["idle"] / totals["full"]
    lines.append(f"{'design':<12}idle {totals['idle']:.2f} mW, full {totals['full']:.2f} mW, idle/full "
                 f"{100 * share:.1f}% (limit 15%)")
    lines.append("Partitions are the four instances together, each with its own activity; leakage is part of "
                 "the three groups.")
    lines.append("")

    port_figures, port_liberty, _ = signed["fgdmx_port"]
    top_figures, top_liberty, _ = signed["fgdmx_top"]
    port_cells = sum(port_figures[f"{g}_power_mw"] for g in ("sequential", "combinational", "clock"))
    top_cells = sum(top_figures[f"{g}_power_mw"] for g in ("sequential", "combinational", "clock"))
    port_estimate = port_figures["macro_power_mw"] - sum(port_liberty.values())
    top_macro_rest = top_figures["macro_power_mw"] - sum(top_liberty.values()) - PORTS * port_figures["power_mw"]
    port_limits = sum(value * count for value, count in
                      ((estimates("fgdmx_port")[m], n) for m, n in signed["fgdmx_port"][2].items()))
    top_limits = sum(estimates("fgdmx_top")[m] * n for m, n in signed["fgdmx_top"][2].items())
    full_port = check[("full", "partitions")]
    full_top = check[("full", "top")]
    lines.append("Against signoff's power of the same layouts (workload, TT, mW)")
    lines.append("")
    lines.append(f"{'item':<44}{'signoff':>10}{'idle check':>12}")
    rows = [
        ("partition standard cells, one instance", port_cells,
         sum(full_port[g] for g in ("Sequential", "Combinational", "Clock")) / PORTS),
        ("partition SRAM, Liberty at the activity", sum(port_liberty.values()), full_port["Macro"] / PORTS),
        ("partition SRAM, specification's estimate", port_estimate, None),
        ("partition total", port_figures["power_mw"], None),
        ("top's own standard cells", top_cells,
         sum(full_top[g] for g in ("Sequential", "Combinational", "Clock"))),
        ("pacer SRAM, Liberty at the activity", sum(top_liberty.values()), full_top["Macro"]),
        ("pacer SRAM, specification's estimate", top_macro_rest, None),
        ("four partitions at signoff's partition figure", PORTS * port_figures["power_mw"], None),
        ("top total", top_figures["power_mw"], None),
        ("design standard cells", PORTS * port_cells + top_cells, totals["full"]),
    ]
    for name, mine, theirs in rows:
        lines.append(f"{name:<44}{mine:>10.2f}{'' if theirs is None else f'{theirs:12.2f}'}")
    lines.append("")
    lines.append(f"signoff: activity of its own zero-delay run of test=workload averaged over the whole run of "
                 f"{top_figures['workload_ns']:.1f} ns; SRAM as Liberty's power at that activity plus "
                 f"[power.macro_mw] ({port_limits:.1f} mW a partition, {top_limits:.1f} mW the pacer pair in the "
                 f"limits files); the top counts each partition with its own run's total.")
    lines.append(f"idle check: gate-level activity of the window {window['workload_start_ns']:.1f} to "
                 f"{window['workload_end_ns']:.1f} ns of test=workload ("
                 f"{window['workload_end_ns'] - window['workload_start_ns']:.1f} ns) and of test=idle; "
                 f"SRAM (Liberty's Macro group) left out; each level counts its own cells only.")
    problems = []
    if abs(port_estimate - port_limits) > 0.01 or abs(top_macro_rest - top_limits) > 0.01:
        problems.append(f"signoff's macro figure less Liberty ({port_estimate:.2f}, {top_macro_rest:.2f} mW) "
                        f"is not the limits files' estimate ({port_limits:.2f}, {top_limits:.2f} mW)")
    if share > 0.15:
        problems.append(f"idle is {100 * share:.1f}% of full load")
    return lines, problems


def sram_report(args):
    check, window = idle_check(args.checks)
    lines = ["SRAM power per macro at TT (mW), both figures estimates: the macros have abstract, "
             "typical-only models", ""]
    lines.append(f"{'macro':<20}{'level':<12}{'count':>6}{'specification':>15}{'Liberty, workload':>19}")
    problems = []
    liberty_total = {}
    for level in LEVELS:
        _, liberty, count = signoff_run(args.signoff, level)
        limits = estimates(level)
        if set(count) != set(limits):
            problems.append(f"{level}: macros {sorted(count)} against estimates for {sorted(limits)}")
        for macro in MACROS:
            if macro not in count:
                continue
            lines.append(f"{macro:<20}{level:<12}{count[macro]:>6}{limits.get(macro, float('nan')):>15.2f}"
                         f"{liberty[macro] / count[macro]:>19.2f}")
        liberty_total[level] = sum(liberty.values())
    port_window = check[("full", "partitions")]["Macro"] / PORTS
    top_window = check[("full", "top")]["Macro"]
    lines.append("")
    lines.append("Liberty, workload: the macro's own power tables at the activity of signoff's power run "
                 "(test=workload averaged over the whole run), one instance.")
    lines.append(f"Per level, the same tables at the activity of the full-load window of make check-power "
                 f"({window['workload_start_ns']:.1f} to {window['workload_end_ns']:.1f} ns): partition "
                 f"{port_window:.2f} mW (signoff's run {liberty_total['fgdmx_port']:.2f}), pacer pair "
                 f"{top_window:.2f} mW (signoff's run {liberty_total['fgdmx_top']:.2f}).")
    return lines, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", choices=("idle", "sram"))
    parser.add_argument("--checks", required=True, help="folder of make check-power")
    parser.add_argument("--signoff", required=True, help="folder of both levels' signoff runs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines, problems = (idle_report if args.report == "idle" else sram_report)(args)
    except (OSError, ValueError, KeyError, ZeroDivisionError, tomllib.TOMLDecodeError) as error:
        print(f"{args.report.upper()} POWER FAIL: cannot read the runs: {error}")
        return 1
    verdict = "FAIL" if problems else "PASS"
    lines.append("")
    lines.append(f"{args.report.upper()} POWER {verdict}" + (": " + "; ".join(problems) if problems else ""))
    lines.append(f"Generated by flow/scripts/handoff_power.py {args.report} from {os.path.relpath(args.checks)} "
                 f"and {os.path.relpath(args.signoff)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

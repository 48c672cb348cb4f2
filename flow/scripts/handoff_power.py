#!/usr/bin/env python3
"""Idle-power and SRAM-power reports of the signed-off layouts, from make check-power and signoff's power run."""
import argparse
import json
import os
import re
import sys
import textwrap
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LEVELS = ("fgdmx_port", "fgdmx_top")
PORTS = 4
GROUPS = ("Sequential", "Combinational", "Clock")
GROUP_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)")
FIGURE = re.compile(r"^FIGURE (\w+) ([\d.]+)$", re.M)
MACROS = ("fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x32", "fakeram7_2048x39")
BLOCKS = {"fgdmx_top": ("fgdmx_port",), "fgdmx_port": ()}
TOLERANCE_MW = 0.01


def groups(path):
    """Total power of each group in mW."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = GROUP_ROW.match(line.strip())
            if match:
                found[match.group(1)] = float(match.group(5)) * 1e3
    if set(found) != set(GROUPS) | {"Macro"}:
        raise ValueError(f"{path} has no power table")
    return found


def window(folder, scenario, start, end):
    path = os.path.join(folder, f"gates_{scenario}_whole.log")
    with open(path) as handle:
        figures = dict((name, float(value)) for name, value in FIGURE.findall(handle.read()))
    if start not in figures or end not in figures:
        raise ValueError(f"{path} gives no {start} and {end}")
    return figures[start], figures[end]


def idle_check(folder):
    """Groups of each scenario and instance: u_port0 to u_port3 and the top's own cells."""
    result = {}
    for scenario in ("idle", "full"):
        for name in [f"port{p}" for p in range(PORTS)] + ["top"]:
            result[(scenario, name)] = groups(os.path.join(folder, f"power_{scenario}_{name}.log"))
    windows = {"idle": window(folder, "idle", "idle_start_ns", "idle_end_ns"),
               "full": window(folder, "full", "workload_start_ns", "workload_end_ns")}
    return result, windows


def signoff_run(folder, level):
    """report.json figures, and Liberty's power and the count of every SRAM type from instances.tsv."""
    with open(os.path.join(folder, level, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    needed = ("power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw",
              "pad_power_mw", "workload_ns")
    missing = [name for name in needed if name not in figures]
    if missing:
        raise ValueError(f"{level}/report.json has no {', '.join(missing)}")
    path = os.path.join(folder, level, "power", "instances.tsv")
    liberty = defaultdict(float)
    count = defaultdict(int)
    blocks = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"{path} has no header")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: unparsed line")
            cell = fields[1]
            if cell in MACROS:
                liberty[cell] += float(fields[total]) * 1e3
                count[cell] += 1
            elif cell in BLOCKS[level]:
                blocks += 1
            elif "_ASAP7_" not in cell:
                raise ValueError(f"{path}:{number}: {cell} is neither a standard cell, an SRAM nor a partition")
    if blocks != (PORTS if BLOCKS[level] else 0):
        raise ValueError(f"{path} lists {blocks} partitions")
    return figures, liberty, count


def estimates(level):
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as handle:
        return tomllib.load(handle)["power"]["macro_mw"]


def cells(row):
    return sum(row[group] for group in GROUPS)


def split(row):
    return "/".join(f"{row[group]:.2f}" for group in GROUPS)


def idle_report(args):
    check, windows = idle_check(args.checks)
    lines = ["Idle against full-load standard-cell power at TT (mW), from make check-power", ""]
    lines.append(f"Idle: test=idle, ports locked and no client provisioned, {windows['idle'][0]:.1f} to "
                 f"{windows['idle'][1]:.1f} ns.")
    lines.append(f"Full load: test=workload, every slot of every port provisioned, {windows['full'][0]:.1f} to "
                 f"{windows['full'][1]:.1f} ns.")
    lines.append("Each level counts its own standard cells, with leakage inside the three groups. "
                 "SRAM is left out.")
    lines.append("")

    parts = {}
    for scenario in ("idle", "full"):
        ports = [check[(scenario, f"port{p}")] for p in range(PORTS)]
        four = {group: sum(port[group] for port in ports) for group in GROUPS + ("Macro",)}
        top = check[(scenario, "top")]
        parts[(scenario, "partition, each")] = {group: four[group] / PORTS for group in four}
        parts[(scenario, "four partitions")] = four
        parts[(scenario, "top's own cells")] = top
        parts[(scenario, "design")] = {group: four[group] + top[group] for group in four}
        spread = max(cells(port) for port in ports) - min(cells(port) for port in ports)
        parts[(scenario, "spread")] = spread
    names = ("partition, each", "four partitions", "top's own cells", "design")
    lines.append(f"{'part':<18}{'scenario':<10}{'sequential':>11}{'combinational':>15}{'clock':>9}{'total':>9}")
    for name in names:
        for scenario in ("idle", "full"):
            row = parts[(scenario, name)]
            lines.append(f"{name:<18}{scenario:<10}{row['Sequential']:>11.3f}{row['Combinational']:>15.3f}"
                         f"{row['Clock']:>9.3f}{cells(row):>9.3f}")
    lines.append("")
    shares = {name: cells(parts[("idle", name)]) / cells(parts[("full", name)]) for name in names}
    lines.append("idle/full: " + ", ".join(f"{name} {100 * shares[name]:.1f}%" for name in names[1:])
                 + " (limit 15%)")
    lines.append(f"The four partitions differ by at most {parts[('idle', 'spread')]:.3f} mW idle and "
                 f"{parts[('full', 'spread')]:.3f} mW at full load; 'partition, each' is their mean.")
    lines.append("")

    signed = {level: signoff_run(args.signoff, level) for level in LEVELS}
    port_figures, port_liberty, port_count = signed["fgdmx_port"]
    top_figures, top_liberty, top_count = signed["fgdmx_top"]
    port_estimate = sum(estimates("fgdmx_port")[macro] * number for macro, number in port_count.items())
    top_estimate = sum(estimates("fgdmx_top")[macro] * number for macro, number in top_count.items())
    port_cells = {group: port_figures[f"{group.lower()}_power_mw"] for group in GROUPS}
    top_cells = {group: top_figures[f"{group.lower()}_power_mw"] for group in GROUPS}
    design_cells = {group: PORTS * port_cells[group] + top_cells[group] for group in GROUPS}
    port_sram = sum(port_liberty.values())
    top_sram = sum(top_liberty.values())
    full_each = parts[("full", "partition, each")]
    full_top = parts[("full", "top's own cells")]
    full_design = parts[("full", "design")]

    lines.append("Signoff's power figure of the same layouts, part by part, beside the full-load window (TT, mW)")
    lines.append("")
    lines.append(f"{'part':<44}{'signoff':>17}{'full-load window':>19}")
    rows = [
        ("partition, one instance", None, None),
        ("  standard cells", cells(port_cells), cells(full_each)),
        ("    sequential/combinational/clock", split(port_cells), split(full_each)),
        ("  SRAM, Liberty model at the activity", port_sram, full_each["Macro"]),
        ("  SRAM, specification's estimate added", port_estimate, None),
        ("  total, report.json power_mw", port_figures["power_mw"], None),
        ("top", None, None),
        ("  top's own standard cells", cells(top_cells), cells(full_top)),
        ("    sequential/combinational/clock", split(top_cells), split(full_top)),
        ("  pacer SRAM, Liberty model at the activity", top_sram, full_top["Macro"]),
        ("  pacer SRAM, specification's estimate added", top_estimate, None),
        (f"  {PORTS} partitions at the partition's total", PORTS * port_figures["power_mw"], None),
        ("  total, report.json power_mw", top_figures["power_mw"], None),
        ("design, as in the top's total", None, None),
        ("  standard cells", cells(design_cells), cells(full_design)),
        ("    sequential/combinational/clock", split(design_cells), split(full_design)),
        ("  SRAM, Liberty model at the activity", PORTS * port_sram + top_sram, full_design["Macro"]),
        ("  SRAM, specification's estimate added", PORTS * port_estimate + top_estimate, None),
    ]
    for name, mine, theirs in rows:
        fields = [name if mine is not None else name.strip() + ":"]
        for value, width in ((mine, 17), (theirs, 19)):
            if value is None:
                fields.append(" " * width)
            elif isinstance(value, str):
                fields.append(f"{value:>{width}}")
            else:
                fields.append(f"{value:>{width}.2f}")
        lines.append(f"{fields[0]:<44}{fields[1]}{fields[2]}".rstrip())
    lines.append("")
    design_total = cells(design_cells) + PORTS * (port_sram + port_estimate) + top_sram + top_estimate
    lines.append(f"Signoff's figure is Liberty's power of every cell at the activity of its own run of "
                 f"test=workload, averaged over the whole run of {top_figures['workload_ns']:.1f} ns, with the "
                 f"specification's estimate of each SRAM ([power.macro_mw] in signoff/*.limits.toml) added to "
                 f"the Liberty model's own figure for it. The top counts each partition at the partition run's "
                 f"total. Of the top's {top_figures['power_mw']:.2f} mW, {PORTS * port_estimate + top_estimate:.2f} "
                 f"are the SRAM estimates, {PORTS * port_sram + top_sram:.2f} Liberty's SRAM models and "
                 f"{cells(design_cells):.2f} standard cells.")
    lines.append(f"The full-load window is the {windows['full'][1] - windows['full'][0]:.1f} ns of sustained "
                 f"traffic from {windows['full'][0]:.1f} ns of the same test. Signoff's average also takes in the power-on "
                 f"and memory sweep, the provisioning of every slot over the ring before the window and the drain "
                 f"and audit after it. The window's SRAM figures are the same Liberty models at the window's "
                 f"activity and are not part of the idle comparison.")

    problems = []
    for name, signoff_macro, liberty, estimate in (
            ("fgdmx_port", port_figures["macro_power_mw"], port_sram, port_estimate),
            ("fgdmx_top", top_figures["macro_power_mw"], top_sram, top_estimate + PORTS * port_figures["power_mw"])):
        if abs(signoff_macro - liberty - estimate) > TOLERANCE_MW:
            problems.append(f"{name}: signoff's macro figure {signoff_macro:.2f} mW is not Liberty's SRAM "
                            f"{liberty:.2f} plus {estimate:.2f} mW")
    for name, figures, parts_sum in (
            ("fgdmx_port", port_figures, cells(port_cells) + port_figures["macro_power_mw"]),
            ("fgdmx_top", top_figures, cells(top_cells) + top_figures["macro_power_mw"])):
        if abs(figures["power_mw"] - parts_sum - figures["pad_power_mw"]) > TOLERANCE_MW:
            problems.append(f"{name}: the parts add up to {parts_sum:.2f} mW, not {figures['power_mw']:.2f}")
    if abs(design_total - top_figures["power_mw"]) > TOLERANCE_MW:
        problems.append(f"the design's parts add up to {design_total:.2f} mW, not {top_figures['power_mw']:.2f}")
    for name in names[1:]:
        if shares[name] > 0.15:
            problems.append(f"{name} idle is {100 * shares[name]:.1f}% of full load")
    return lines, problems


def sram_report(args):
    check, windows = idle_check(args.checks)
    lines = ["SRAM power per macro at TT (mW). Both figures are estimates, because the macros have abstract, "
             "typical-only models.", ""]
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
    port_window = sum(check[("full", f"port{p}")]["Macro"] for p in range(PORTS)) / PORTS
    top_window = check[("full", "top")]["Macro"]
    lines.append("")
    lines.append("Specification: the specification's estimate per macro, which signoff adds to Liberty's figure "
                 "and the drop analysis uses.")
    lines.append("Liberty, workload: the macro's own power tables at the activity of signoff's power run "
                 "(test=workload averaged over the whole run), mean of the instances.")
    lines.append(f"The same tables at the activity of the full-load window of make check-power "
                 f"({windows['full'][0]:.1f} to {windows['full'][1]:.1f} ns) give {port_window:.2f} mW for a "
                 f"partition's ten macros (signoff's run {liberty_total['fgdmx_port']:.2f}) and {top_window:.2f} mW "
                 f"for the pacer pair (signoff's run {liberty_total['fgdmx_top']:.2f}).")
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
    lines = [wrapped for line in lines for wrapped in (textwrap.wrap(line, 100) if len(line) > 100 else [line])]
    lines.append("")
    lines.append(f"{args.report.upper()} POWER {verdict}" + (": " + "; ".join(problems) if problems else ""))
    lines.append(f"Generated by flow/scripts/handoff_power.py {args.report} (make report-"
                 f"{'power' if args.report == 'idle' else 'sram'}) from {args.checks} and {args.signoff}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

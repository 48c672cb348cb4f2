"""Cell counts and area of a synthesized netlist, by master class."""

import argparse
import collections
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def instances(netlist, top):
    with open(netlist) as verilog:
        text = verilog.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        return collections.Counter()
    body = re.sub(r"\(\*.*?\*\)", "", match.group(1), flags=re.S)
    # Parameter values of black-box instances: #( .NAME(value), ... )
    body = re.sub(r"#\s*\((\s*\.\w+\s*\([^()]*\)\s*,?)*\s*\)", " ", body)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    return collections.Counter(m.group(1) for m in pattern.finditer(body) if m.group(1) not in keywords)


def kind(master, blocks):
    if master in blocks:
        return "block"
    if master.startswith("fake"):
        return "macro"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = instances(args.netlist, args.top)
    if not cells:
        sys.exit(f"no instances of module {args.top} in {args.netlist}")
    unknown = [m for m in cells if m not in sizes and m not in args.block]
    if unknown:
        sys.exit(f"masters without a LEF size: {' '.join(sorted(unknown))}")

    by_kind = collections.Counter()
    area = collections.Counter()
    flavour = collections.Counter()
    for master, count in cells.items():
        group = kind(master, args.block)
        by_kind[group] += count
        area[group] += count * sizes.get(master, 0.0)
        if group not in ("macro", "block"):
            flavour[master.rsplit("_", 1)[-1]] += count
    if "SL" in flavour:
        sys.exit("the netlist holds SLVT cells")

    total = sum(cells.values())
    standard = total - by_kind["macro"] - by_kind["block"]
    std_area = sum(v for k, v in area.items() if k not in ("macro", "block"))
    lines = [
        f"design                          {args.top}",
        f"netlist                         {args.netlist}",
        f"instances                       {total}",
        f"instances_without_buffers       {total - by_kind['buffer']}",
        f"std_cells                       {standard}",
        f"std_cells_without_buffers       {standard - by_kind['buffer']}",
        f"std_cell_area_um2               {std_area:.1f}",
        f"std_cell_area_no_buffers_um2    {std_area - area['buffer']:.1f}",
    ]
    for group in ("buffer", "inverter", "register", "clock_gate", "tie", "logic", "macro", "block"):
        lines.append(f"{group + 's':<31} {by_kind[group]:<7} {area[group]:10.1f} um2")
    for tag, count in sorted(flavour.items()):
        lines.append(f"flavour_{tag:<23} {count}")
    lines.append("masters")
    for master, count in sorted(cells.items()):
        lines.append(f"  {master:<30} {count}")
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:16]))


if __name__ == "__main__":
    main()

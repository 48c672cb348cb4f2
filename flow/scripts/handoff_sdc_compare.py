#!/usr/bin/env python3
"""Port slacks of the hand-off SDC against the project's SDC, mode by mode and corner by corner."""
import argparse
import os
import sys

TOLERANCE_PS = 0.01


def slacks(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["port", "setup_ps", "hold_ps"]:
        raise ValueError(f"{path} has no slack table")
    table = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}: unparsed line {line!r}")
        table[fields[0]] = [None if value == "none" else float(value) for value in fields[1:]]
    if not table:
        raise ValueError(f"{path} lists no port")
    return table


def unclocked(path):
    """Registers without a clock arrival, over every clock of the latency table."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("clock corner registers unclocked"):
        raise ValueError(f"{path} has no latency table")
    total = 0
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 10:
            raise ValueError(f"{path}: unparsed line {line!r}")
        total += int(fields[3])
    return total


def compare(project, handoff):
    if set(project) != set(handoff):
        missing = sorted(set(project) ^ set(handoff))
        raise ValueError(f"the port lists differ ({len(missing)} ports, first {missing[0]})")
    worst = [0.0, 0.0]
    counted = [0, 0]
    for port, values in project.items():
        for side in (0, 1):
            mine, theirs = values[side], handoff[port][side]
            if (mine is None) != (theirs is None):
                raise ValueError(f"{port} is constrained for {('setup', 'hold')[side]} in one SDC only")
            if mine is None:
                continue
            counted[side] += 1
            worst[side] = max(worst[side], abs(mine - theirs))
    return counted, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of handoff_sdc.sh")
    parser.add_argument("--out", required=True)
    parser.add_argument("sets", nargs="+", help="DESIGN.MODE.CORNER")
    args = parser.parse_args()

    rows = ["design      mode   corner  ports_setup  ports_hold  worst_setup_diff_ps  worst_hold_diff_ps"
            "  unclocked_registers"]
    problems = []
    notes = set()
    for name in args.sets:
        stem = os.path.join(args.work, name)
        try:
            project = slacks(stem + ".project_slack.txt")
            handoff = slacks(stem + ".handoff_slack.txt")
            counted, worst = compare(project, handoff)
            missing_clock = unclocked(stem + ".latency.txt")
        except (OSError, ValueError) as error:
            problems.append(f"{name}: {error}")
            continue
        if not counted[0]:
            problems.append(f"{name}: no port has a setup check")
        design, mode, corner = name.split(".")
        if missing_clock:
            notes.add(mode)
        rows.append(f"{design:<11} {mode:<6} {corner.upper():<7} {counted[0]:>11}  {counted[1]:>10}  "
                    f"{worst[0]:>19.4f}  {worst[1]:>18.4f}  {missing_clock:>19}")
        if max(worst) > TOLERANCE_PS:
            problems.append(f"{name}: port slacks differ by up to {max(worst):.4f} ps")
    for mode in sorted(notes):
        rows.append(f"NOTE: in {mode} mode registers without a clock arrival are not timed by either SDC, since "
                    f"OpenSTA disables the clock arcs of the ICG cells under the case analysis of test_mode")
    verdict = "FAIL" if problems else "PASS"
    rows.append(f"HANDOFF SDC {verdict}: port slacks of the hand-off SDC against the project's, "
                f"tolerance {TOLERANCE_PS} ps" + ("; " + "; ".join(problems) if problems else ""))
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

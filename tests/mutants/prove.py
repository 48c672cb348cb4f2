#!/usr/bin/env python3
"""Proofs that the surviving mutants change no output, and their bad cases."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PROPS = ROOT / "tests/mutants/props"
CASES = ROOT / "tests/cases/mutants"

# Each proof reads one RTL file with its properties placed at the anchor
# (the last endmodule unless given), on a copy with the patch applied.
PROOFS = {
    "merge_gate": dict(
        patch=None, target="fgdmx_merge.sv", props="merge_gate.sv",
        files=["sim/ICGx1_ASAP7_75t_R.v", "rtl/fgdmx_clock_gate.sv", "rtl/fgdmx_merge.sv"],
        reader="read_verilog -sv -formal", top="fgdmx_merge", mode="prove", depth=16, multiclock=True),
    "drop_carry_byte1": dict(
        patch="m028_drop_carry_byte1.patch", target="fgdmx_ring_head.sv", props="drop_count.sv",
        anchor="assign carry = {&ones, &ones[1:0], ones[0], 1'b1};\n",
        files=["rtl/fgdmx_sync_bit.sv", "rtl/fgdmx_reset_sync.sv", "rtl/fgdmx_ring_node.sv", "rtl/fgdmx_ring_head.sv"],
        reader="read_verilog -sv -formal", top="fgdmx_ring_head", cut="fgdmx_ring_head/u_node",
        mode="prove", depth=4, multiclock=False),
    "drop_carry_byte2": dict(
        patch="m028_drop_carry_byte2.patch", target="fgdmx_ring_head.sv", props="drop_count.sv",
        anchor="assign carry = {&ones, &ones[1:0], ones[0], 1'b1};\n",
        files=["rtl/fgdmx_sync_bit.sv", "rtl/fgdmx_reset_sync.sv", "rtl/fgdmx_ring_node.sv", "rtl/fgdmx_ring_head.sv"],
        reader="read_verilog -sv -formal", top="fgdmx_ring_head", cut="fgdmx_ring_head/u_node",
        mode="prove", depth=4, multiclock=False),
    "calendar_rdata": dict(
        patch=None, target="fgdmx_calendar.sv", props="calendar_rdata.sv",
        files=["sim/fakeram7_256x32.v", "rtl/fgdmx_ram_calendar.sv", "rtl/fgdmx_calendar.sv"],
        reader="read_slang", top="fgdmx_calendar", cut="fgdmx_calendar/t:fgdmx_ram_calendar",
        mode="prove", depth=12, multiclock=True),
}

# Bad cases: a proof run on a copy that really is broken must fail
BAD_CASES = {
    "bad_drop_ones_reset_high": "drop_carry_byte1",
    "bad_merge_output_drops_buffer": "merge_gate",
    "bad_calendar_halves_swapped": "calendar_rdata",
}


def prepare(name, proof, patch, work):
    if work.exists():
        shutil.rmtree(work)
    source = work / "src"
    (source / "rtl").mkdir(parents=True)
    (source / "sim").mkdir()
    for path in proof["files"]:
        shutil.copy(ROOT / path, source / path)

    if patch:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(source), "-i", str(CASES / patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{patch} does not apply: {result.stdout}{result.stderr}")

    target = source / "rtl" / proof["target"]
    text = target.read_text()
    props = (PROPS / proof["props"]).read_text()
    anchor = proof.get("anchor")
    if anchor:
        if text.count(anchor) != 1:
            raise RuntimeError(f"anchor not found exactly once in {proof['target']}")
        text = text.replace(anchor, anchor + props)
    else:
        end = text.rindex("endmodule")
        text = text[:end] + props + text[end:]
    target.write_text(text)

    names = [pathlib.Path(path).name for path in proof["files"]]
    read = f"{proof['reader']} " + " ".join(names)
    if proof["reader"] == "read_slang":
        read += f" --top {proof['top']}"
    script = [read, f"hierarchy -top {proof['top']}"]
    if proof.get("cut"):
        script.append(f"cutpoint {proof['cut']}")
    script.append(f"prep -top {proof['top']}")

    sby = [
        "[options]", f"mode {proof['mode']}", f"depth {proof['depth']}",
        f"multiclock {'on' if proof['multiclock'] else 'off'}", "",
        "[engines]", "smtbmc yices", "",
        "[script]", *script, "",
        "[files]", *[str(source / path) for path in proof["files"]], "",
    ]
    (work / f"{name}.sby").write_text("\n".join(sby))
    return work / f"{name}.sby"


def run(name, proof, patch, work, timeout):
    try:
        sby = prepare(name, proof, patch, work)
    except (RuntimeError, OSError) as error:
        return "ERROR", str(error)
    try:
        result = subprocess.run(["sby", "-f", str(sby)], cwd=work, capture_output=True,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        return "ERROR", "sby is not installed"
    except subprocess.TimeoutExpired:
        return "ERROR", f"no answer in {timeout} s"
    (work / "sby.log").write_text(result.stdout + result.stderr)
    status = re.findall(r"DONE \((\w+), rc=\d+\)", result.stdout)
    if not status:
        return "ERROR", "sby printed no verdict"
    detail = [line for line in result.stdout.splitlines()
              if "failed assertion" in line or "ERROR" in line or "successful proof" in line]
    return status[-1], detail[-1].split("] ", 1)[-1] if detail else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build/mutant_proofs"))
    parser.add_argument("--only", nargs="*", help="proofs or bad cases by name")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()

    failures = 0
    for name, proof in PROOFS.items():
        if args.only and name not in args.only:
            continue
        status, detail = run(name, proof, proof["patch"], out / name, args.timeout)
        print(f"PROOF {name}: {status} {detail}".rstrip())
        if status != "PASS":
            failures += 1

    for case, proof_name in BAD_CASES.items():
        if args.only and case not in args.only:
            continue
        status, detail = run(case, PROOFS[proof_name], f"{case}.patch", out / case, args.timeout)
        print(f"CASE {case} ({proof_name}): {status} {detail}".rstrip())
        # Only a counterexample counts; an error is not a caught case
        if status != "FAIL":
            failures += 1

    if failures:
        print(f"MUTANT PROOFS FAIL: {failures} proofs or bad cases went wrong")
        return 1
    print("MUTANT PROOFS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

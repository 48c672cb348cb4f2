#!/usr/bin/env python3
"""Proofs that the surviving mutants change no output, and their bad cases."""
import argparse
import concurrent.futures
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
    "grant_client": dict(
        patch=None, target="fgdmx_pacer.sv", props="grant_client.sv",
        files=["sim/ICGx1_ASAP7_75t_R.v", "sim/fakeram7_2048x39.v", "rtl/fgdmx_clock_gate.sv",
               "rtl/fgdmx_ram_pacer.sv", "rtl/fgdmx_pacer.sv"],
        reader="read_verilog -sv -formal", top="fgdmx_pacer", cut="fgdmx_pacer/t:fgdmx_ram_pacer",
        mode="prove", depth=4, multiclock=True),
}

# Equivalence of fgdmx_justify with a copy that sees grant_client only while
# grant_valid is high and sweep low (0 otherwise), by Yosys's equiv passes.
# The memories become ports, so both copies share their read data, and the
# context lanes' address, data and mask pins are compared only under their
# enables. The pins in front of that qualification are left out of the match.
EQUIV_PROOFS = {
    "grant_pins": dict(
        patch=None, target="fgdmx_justify.sv", stubs="justify_rams.sv",
        files=["rtl/fgdmx_packer.sv", "rtl/fgdmx_slot_store.sv", "rtl/fgdmx_justify.sv"],
        masked="grant_client", mask="(grant_valid & ~sweep) ? grant_client : 9'd0",
        raw_pins=["u_context_granted.waddr_in", "u_context_granted.wmask_in", "u_context_granted.wdata_in"]),
}

# Proofs on a miter that holds the real module and a patched copy of it side
# by side, in two clock domains. The copy's modules are renamed with the
# prefix mutant_. The props file is the top, and a define picks its part.
# pacer_request_bound has no copy. It proves, on the ring head alone, the
# bound on pacer requests that pacer_write_back assumes. Its bad cases need
# about 320 steps from power-up to reach a request.
MITER_PROOFS = {
    "ring_clear_settle": dict(
        patch="m007_ring_clear_request_sync.patch", props="ring_clear_sync.sv",
        files=["rtl/fgdmx_sync_bit.sv", "rtl/fgdmx_reset_sync.sv", "rtl/fgdmx_ring_node.sv"],
        top="ring_clear_sync_miter", defines=[], mode="prove", depth=100),
    "ring_clear_pins": dict(
        patch="m007_ring_clear_request_sync.patch", props="ring_clear_sync.sv",
        files=["rtl/fgdmx_sync_bit.sv", "rtl/fgdmx_reset_sync.sv", "rtl/fgdmx_ring_node.sv"],
        top="ring_clear_sync_miter", defines=["PINS"], mode="prove", depth=8),
    "pacer_request_bound": dict(
        patch=None, props="pacer_request_bound.sv",
        files=["rtl/fgdmx_sync_bit.sv", "rtl/fgdmx_reset_sync.sv", "rtl/fgdmx_ring_node.sv", "rtl/fgdmx_ring_head.sv"],
        top="pacer_request_bound", defines=[], mode="prove", depth=100,
        cut=["w:u_head.sweep_index"], bad=dict(defines=[], depth=360)),
}

# Mutant 107 on the pacer. COUNT and ZERO are proofs of the real pacer alone
# with its configuration memory as registers, whose facts the miter assumes.
PACER_FILES = ["sim/ICGx1_ASAP7_75t_R.v", "rtl/fgdmx_clock_gate.sv", "rtl/fgdmx_ram_pacer.sv", "rtl/fgdmx_pacer.sv"]
PACER_PROOF = dict(props="pacer_write_back.sv", files=PACER_FILES, top="pacer_write_back_miter",
                   steps=1, free_undriven=True, single=True)

# A bounded run from power-up never gets past the sweep's 2,048 cycles, so
# the pacer's bad cases start from the state that the sweep leaves instead
PACER_BAD = dict(defines=["AFTER_SWEEP"], mode="bmc", depth=16)
MITER_PROOFS.update({
    "pacer_count": dict(PACER_PROOF, patch=None, defines=["COUNT"], mode="prove", depth=2, bad=PACER_BAD),
    "pacer_count_zero": dict(PACER_PROOF, patch=None, defines=["ZERO"], mode="prove", depth=1, lemma=True),
    "pacer_write_back": dict(PACER_PROOF, patch="m107_config_write_back.patch", defines=["MITER"],
                             mode="prove", depth=12, bad=PACER_BAD),
})

# Covers that must be reached, so that the assumptions of a miter leave the
# mutant room to take effect
COVERS = {
    "ring_clear_reached": dict(MITER_PROOFS["ring_clear_settle"], defines=["COVER"], mode="cover", depth=40),
    "pacer_write_back_reached": dict(MITER_PROOFS["pacer_write_back"], defines=["MITER", "AFTER_SWEEP", "COVER"],
                                     mode="cover", depth=16),
}

# Bad cases: a proof run on a copy that really is broken must fail
BAD_CASES = {
    "bad_drop_ones_reset_high": "drop_carry_byte1",
    "bad_merge_output_drops_buffer": "merge_gate",
    "bad_calendar_halves_swapped": "calendar_rdata",
    "bad_grant_valid_without_active": "grant_client",
    "bad_grant_hit_without_valid": "grant_pins",
    "bad_ring_hold_without_clear_request": "ring_clear_settle",
    "bad_abort_keeps_waiting": "ring_clear_pins",
    "bad_count_in_write_cycle": "pacer_count",
    "bad_config_enable_flipped": "pacer_write_back",
    "bad_tree_leaf_drops_child": "pacer_count_zero",
    "bad_ring_clear_one_stage": "pacer_request_bound",
    "bad_request_bound_eight": "pacer_request_bound",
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
    return solve(sby, work, timeout)


def solve(sby, work, timeout):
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
              if "failed assertion" in line or "ERROR" in line or "successful proof" in line
              or "unreached cover" in line or "reached cover" in line]
    return status[-1], detail[-1].split("] ", 1)[-1] if detail else ""


def prepare_miter(name, proof, patch, work):
    if work.exists():
        shutil.rmtree(work)
    source = work / "src"
    (source / "real").mkdir(parents=True)
    for path in proof["files"]:
        shutil.copy(ROOT / path, source / "real" / pathlib.Path(path).name)

    # A proof without a patch of its own reads the real module alone, and its
    # bad cases patch that module, or the props where the proof is a lemma of
    # the props alone.
    mutant = []
    props = PROPS / proof["props"]
    if patch and f"b/tests/mutants/props/{proof['props']}" in (CASES / patch).read_text():
        tree = source / "props"
        (tree / "tests/mutants/props").mkdir(parents=True)
        shutil.copy(props, tree / "tests/mutants/props" / proof["props"])
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(tree), "-i", str(CASES / patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{patch} does not apply: {result.stdout}{result.stderr}")
        props = tree / "tests/mutants/props" / proof["props"]
    elif patch and not proof["patch"]:
        real = source / "patched"
        for path in proof["files"]:
            (real / path).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / path, real / path)
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(real), "-i", str(CASES / patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{patch} does not apply: {result.stdout}{result.stderr}")
        for path in proof["files"]:
            shutil.copy(real / path, source / "real" / pathlib.Path(path).name)
    elif patch:
        copy = source / "copy"
        shutil.copytree(ROOT / "rtl", copy / "rtl")
        shutil.copytree(ROOT / "sim", copy / "sim")
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(CASES / patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{patch} does not apply: {result.stdout}{result.stderr}")
        texts = [(copy / path).read_text() for path in proof["files"]]
        names = sorted({module for text in texts for module in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
        pattern = re.compile(r"\b(" + "|".join(names) + r")\b")
        for path, text in zip(proof["files"], texts):
            target = source / f"mutant_{pathlib.Path(path).name}"
            target.write_text(pattern.sub(lambda match: f"mutant_{match.group(1)}", text))
            mutant.append(target)
    shutil.copy(props, source / proof["props"])

    files = [source / "real" / pathlib.Path(path).name for path in proof["files"]] + mutant
    files.append(source / proof["props"])
    defines = "".join(f" -D {define}" for define in proof["defines"])
    steps = "w:step_* %ci1 t:$dff %i"
    script = [
        "[script]",
        f"read_slang{defines} " + " ".join(path.name for path in files) + f" --top {proof['top']}",
        f"hierarchy -top {proof['top']}",
        "proc",
        # a cut wire is driven freely, and must exist
        *[line for cut in proof.get("cut", []) for line in (f"select -assert-count 1 {cut}", f"cutpoint {cut}")],
        # the step registers become flops of the solver's clock, or the
        # clocks of the miter would not advance in every step
        f"select -assert-count {proof.get('steps', 3)} {steps}",
        f"formalff -clk2ff {steps}",
        # the macros that the props leave without a body read freely
        *(["flatten", "setundef -undriven -anyseq"] if proof.get("free_undriven") else []),
        f"prep -top {proof['top']}", "",
        "[files]", *[str(path) for path in files], "",
    ]

    # A proof is a bounded check from power-up by ABC, which is much faster
    # here than smtbmc's base case, and smtbmc's induction step, to the same
    # depth. The pacer proofs hold an array, which ABC cannot read, so smtbmc
    # does both steps there in one run. A cover is smtbmc's alone.
    if proof["mode"] in ("cover", "bmc"):
        tasks = {proof["mode"]: (proof["mode"], "smtbmc yices")}
    elif proof.get("single"):
        tasks = {"prove": ("prove", "smtbmc yices")}
    else:
        tasks = {"bmc": ("bmc", "abc bmc3"), "induction": ("prove", "smtbmc --induction yices")}
    runs = {}
    for task, (mode, engine) in tasks.items():
        sby = ["[options]", f"mode {mode}", f"depth {proof['depth']}", "multiclock on", "",
               "[engines]", engine, "", *script]
        runs[task] = work / f"{name}_{task}.sby"
        runs[task].write_text("\n".join(sby))
    return runs


def run_miter(name, proof, patch, work, timeout):
    try:
        runs = prepare_miter(name, proof, patch, work)
    except (RuntimeError, OSError) as error:
        return "ERROR", str(error)
    if len(runs) == 1:
        return solve(next(iter(runs.values())), work, timeout)
    status, detail = solve(runs["bmc"], work, timeout)
    if status != "PASS":
        return status, detail
    try:
        result = subprocess.run(["sby", "-f", str(runs["induction"])], cwd=work, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "ERROR", f"no induction answer in {timeout} s"
    (work / "induction.log").write_text(result.stdout + result.stderr)
    if "returned pass for induction" in result.stdout:
        return "PASS", f"no failure to depth {proof['depth']}, induction passed"
    failed = [line for line in result.stdout.splitlines() if "failed assertion" in line]
    return "UNKNOWN", "induction failed: " + (failed[-1].split("] ", 1)[-1] if failed else "no verdict")


def run_lemma_case(name, proof, patch, work, timeout):
    # A lemma of the props holds in every state that meets its assumptions,
    # reachable or not, so a failed induction step is a counterexample to it.
    status, detail = run_miter(name, proof, patch, work, timeout)
    log = (work / "sby.log").read_text() if (work / "sby.log").exists() else ""
    if status == "UNKNOWN" and "failed assertion" in log:
        return "FAIL", f"induction step: {detail}"
    return status, detail


def run_equiv(name, proof, patch, work, timeout):
    try:
        if work.exists():
            shutil.rmtree(work)
        source = work / "src"
        (source / "rtl").mkdir(parents=True)
        for path in proof["files"]:
            shutil.copy(ROOT / path, source / path)
        if patch:
            result = subprocess.run(["patch", "-s", "-p1", "-d", str(source), "-i", str(CASES / patch)],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                raise RuntimeError(f"{patch} does not apply: {result.stdout}{result.stderr}")

        # the gate copy reads the masked signal everywhere behind its port list
        gold = (source / "rtl" / proof["target"]).read_text()
        module = re.search(r"^module\s+(\w+)", gold, re.M).group(1)
        start = gold.index(");\n", gold.index(f"module {module}")) + 3
        body = re.sub(rf"\b{proof['masked']}\b", f"{proof['masked']}_masked", gold[start:])
        if body == gold[start:]:
            raise RuntimeError(f"{proof['masked']} is not read in {proof['target']}")
        gate = (gold[:start].replace(f"module {module}", f"module {module}_gate", 1) +
                f"\n  logic [8:0] {proof['masked']}_masked;\n"
                f"  assign {proof['masked']}_masked = {proof['mask']};\n" + body)
        (work / "gate.sv").write_text(gate)
        (work / "raw_pins.txt").write_text("\n".join(proof["raw_pins"]) + "\n")

        others = [str(source / path) for path in proof["files"] if not path.endswith(proof["target"])]
        script = [
            f"read_verilog -sv {PROPS / proof['stubs']}",
            f"read_verilog -sv {' '.join(others)}",
            f"read_verilog -sv {source / 'rtl' / proof['target']} {work / 'gate.sv'}",
            "hierarchy -check",
            "proc",
            f"flatten {module} {module}_gate",
            f"rename {module} gold",
            f"rename {module}_gate gate",
            "opt_clean",
            "expose -evert gold/t:ram_context_core gold/t:fgdmx_ram_slot gate/t:ram_context_core gate/t:fgdmx_ram_slot",
            f"equiv_make -blacklist {work / 'raw_pins.txt'} gold gate equiv",
            "hierarchy -top equiv",
            "async2sync",
            "equiv_simple -seq 2",
            "equiv_struct",
            "equiv_induct -seq 2",
            "equiv_status -assert",
        ]
        (work / f"{name}.ys").write_text("\n".join(script) + "\n")
    except (RuntimeError, OSError, AttributeError, ValueError) as error:
        return "ERROR", str(error)
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), str(work / f"{name}.ys")],
                                cwd=work, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        return "ERROR", "yosys is not installed"
    except subprocess.TimeoutExpired:
        return "ERROR", f"no answer in {timeout} s"
    log = (work / "yosys.log").read_text() if (work / "yosys.log").exists() else ""
    counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if result.returncode == 0 and "Equivalence successfully proven!" in log and counts:
        return "PASS", f"{counts[-1][0]} equivalence points proven"
    if counts and int(counts[-1][1]) > 0:
        return "FAIL", f"{counts[-1][1]} of {int(counts[-1][0]) + int(counts[-1][1])} equivalence points unproven"
    return "ERROR", (result.stderr.strip().splitlines() or ["yosys gave no verdict"])[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build/mutant_proofs"))
    parser.add_argument("--only", nargs="*", help="proofs or bad cases by name")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--jobs", type=int, default=1, help="checks run at the same time")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()

    # Every check as (label, run, verdict it must give), in report order
    checks = []
    for name, proof in PROOFS.items():
        checks.append((f"PROOF {name}", lambda name=name, proof=proof:
                       run(name, proof, proof["patch"], out / name, args.timeout), "PASS", name))
    for name, proof in EQUIV_PROOFS.items():
        checks.append((f"PROOF {name}", lambda name=name, proof=proof:
                       run_equiv(name, proof, proof["patch"], out / name, args.timeout), "PASS", name))
    for name, proof in MITER_PROOFS.items():
        checks.append((f"PROOF {name}", lambda name=name, proof=proof:
                       run_miter(name, proof, proof["patch"], out / name, args.timeout), "PASS", name))
    for name, cover in COVERS.items():
        checks.append((f"COVER {name}", lambda name=name, cover=cover:
                       run_miter(name, cover, cover["patch"], out / name, args.timeout), "PASS", name))

    # Only a counterexample counts for a bad case; an error is not a caught case
    for case, proof_name in BAD_CASES.items():
        if proof_name in MITER_PROOFS:
            proof = MITER_PROOFS[proof_name]
            if proof.get("bad"):
                proof = {**proof, **proof["bad"], "defines": proof["defines"] + proof["bad"]["defines"]}
            runner = run_lemma_case if proof.get("lemma") else run_miter
            check = lambda case=case, proof=proof, runner=runner: \
                runner(case, proof, f"{case}.patch", out / case, args.timeout)
        elif proof_name in EQUIV_PROOFS:
            check = lambda case=case, proof=EQUIV_PROOFS[proof_name]: \
                run_equiv(case, proof, f"{case}.patch", out / case, args.timeout)
        else:
            check = lambda case=case, proof=PROOFS[proof_name]: \
                run(case, proof, f"{case}.patch", out / case, args.timeout)
        checks.append((f"CASE {case} ({proof_name})", check, "FAIL", case))

    checks = [check for check in checks if not args.only or check[3] in args.only]
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(check) for _, check, _, _ in checks]
        for (label, _, verdict, _), future in zip(checks, futures):
            status, detail = future.result()
            print(f"{label}: {status} {detail}".rstrip(), flush=True)
            if status != verdict:
                failures += 1

    if failures:
        print(f"MUTANT PROOFS FAIL: {failures} proofs or bad cases went wrong")
        return 1
    print("MUTANT PROOFS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

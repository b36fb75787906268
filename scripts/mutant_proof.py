#!/usr/bin/env python3
"""Prove a mutated copy of the RTL equal to the RTL at the chip pins.

Exit 0 when the copies are proved equal, 1 when the pins differ, and 2 when
the proof stops undecided. An auxiliary property that fails gives 2, not 1,
because it says nothing about the mutant.
"""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
HERE = ROOT / "tests" / "mutants"
# the reset harness starts at a crossing edge that sampled rst_n low
RESET_START = [
    "u_core.u_slot_timer.chip_reset_n=0",
    "u_core.u_slot_timer.core_reset_n=0",
    "u_core.u_slot_timer.xing_run=0",
    "u_core.u_slot_timer.capture=0",
]

BMC_STEPS = 40
BMC_SECONDS = 120


def run(command, log, timeout=None, cwd=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nstopped after {timeout} s\n")
            return 124


def design_files(tree):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    return [str(tree / name) for name in files if not name.endswith("tdmon.sv")]


def read_copy(files, name, models):
    return "\n".join([
        f"read_verilog {HERE / 'macros.v'} {HERE / 'cells.v'}",
        *[f"read_verilog -overwrite {model}" for model in models],
        f"read_slang {' '.join(files)} --top maesteg --ignore-assertions",
        "hierarchy -top maesteg",
        "proc",
        "flatten",
        "delete t:sg13g2_IOPad* t:tdmon",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"rename maesteg {name}",
        f"design -stash {name}",
    ])


def check_ports(checks, module):
    text = checks.read_text()
    body = re.search(rf"module\s+{module}\s*\((.*?)\);", text, re.S)
    if not body:
        return []
    return re.findall(r"input\s+(?:\[[^\]]*\]\s*)?(\w+)", body.group(1))


def connections(checks):
    # checker ports name a register by its path, with __ between levels, or a harness signal
    if not checks:
        return []
    commands = []
    for copy in ("gold", "gate"):
        for port in check_ports(checks, "checks"):
            if "__" in port:
                commands.append(f"connect -set u_{copy}_checks.{port} u_miter.{copy}.{port.replace('__', '.')}")
            elif port != "enable":
                commands.append(f"connect -set u_{copy}_checks.{port} {port}")
    for port in check_ports(checks, "pair_checks"):
        if "__" in port:
            commands.append(f"connect -set u_pair_checks.{port} u_miter.{port.replace('__', '.')}")
        elif port != "enable":
            commands.append(f"connect -set u_pair_checks.{port} {port}")
    return commands


def defines(checks):
    if not checks:
        return ""
    return "".join(f"-D{name} " for module, name in (("checks", "CHECKS"), ("pair_checks", "PAIR_CHECKS"))
                   if check_ports(checks, module))


def build(work, patch, modelled, harness, checks):
    tree = work / "tree"
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    if patch:
        with open(patch) as text:
            subprocess.run(["patch", "-p1", "-s", "-d", str(tree)], stdin=text, check=True)

    # macros with a model are read with their contents, the others are cut
    models = []
    cut = "t:RM_IHPSG13_*"
    for macro in modelled:
        models.append(str(HERE / f"sram_{macro.lower()}_model.v"))
        cut += f" t:RM_IHPSG13_{macro}_c2_bm_bist %d"
    script = "\n".join([
        read_copy(design_files(ROOT), "gold", models),
        read_copy(design_files(tree), "gate", models),
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        f"read_verilog {HERE / 'macros.v'}",
        f"expose -evert gold/{cut.replace(' t:', ' gold/t:')} ",
        f"expose -evert gate/{cut.replace(' t:', ' gate/t:')}",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        *([f"read_verilog -formal {checks}"] if checks else []),
        f"read_verilog -formal {defines(checks)}{HERE / f'harness_{harness}.v'}",
        "hierarchy -top harness",
        "proc",
        "flatten",
        *connections(checks),
        "delete t:RM_IHPSG13_*",
        "setundef -undriven -anyseq",
        "opt_clean",
        "clk2fflogic",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "setundef -zero",
        "stat",
        f"write_aiger -zinit -ywmap {work / 'miter.ywmap'} {work / 'miter.aig'}",
    ])
    (work / "miter.ys").write_text(script + "\n")
    if run(["yosys", "-q", "-l", str(work / "miter.log"), str(work / "miter.ys")], work / "miter.out"):
        sys.exit(f"miter: yosys failed, see {work / 'miter.log'}")
    subprocess.run([sys.executable, str(ROOT / "scripts" / "pair_inits.py"), str(work / "miter.aig"),
                    str(work / "miter.ywmap"), str(work / "proof.aig"),
                    *(RESET_START if harness == "reset" else [])], check=True)


def aiger_output(path):
    with open(path, "rb") as data:
        header = data.readline().split()
        ands = int(header[5])
        outputs = int(header[4]) + (int(header[6]) if len(header) > 6 else 0)
        literals = [int(data.readline().split()[0]) for _ in range(int(header[3]) + outputs)][int(header[3]):]
    return ands, literals


def aiger_flops(path):
    with open(path, "rb") as data:
        return int(data.readline().split()[3])


def counterexample(work, text):
    # pin values by step, from the named witness of write_cex -n
    pins = {}
    for entry in json.loads((work / "miter.ywmap").read_text())["inputs"]:
        pins[entry["input"]] = (entry["path"][-1].lstrip("\\"), entry["offset"])
    steps = {}
    for found in re.finditer(r"^pi(\d+)@(\d+)=([01x])$", text, re.M):
        index, step, value = int(found.group(1)), int(found.group(2)), found.group(3)
        if index in pins:
            name, offset = pins[index]
            bits = steps.setdefault(step, {}).setdefault(name, {})
            bits[offset] = value
    sequence = []
    for step in sorted(steps):
        values = {}
        for name, bits in sorted(steps[step].items()):
            values[name] = "".join(bits.get(offset, "x") for offset in reversed(range(max(bits) + 1)))
        sequence.append(values)
    return sequence


def property_name(work, index):
    asserts = json.loads((work / "miter.ywmap").read_text())["asserts"]
    found = re.search(r"u_(gold|gate|pair)_checks.*?([\w.]+\.v):(\d+)", asserts[index][0]) if index < len(asserts) else None
    if not found:
        return None
    return f"{found.group(1)} property at {found.group(2)} line {found.group(3)}"


def failure(work, index, step, command):
    # a failing auxiliary property says nothing about the mutant
    auxiliary = property_name(work, index)
    if auxiliary:
        return "undecided", f"auxiliary property {auxiliary} fails at step {step}, so it cannot serve", command
    return "different", f"difference at step {step}", command


def prove(work, frames, timeout):
    abc = ["yosys-abc", "-c"]
    current = work / "proof.aig"
    started = time.time()

    # shallow differences first
    command = f"&r {current}; &put; bmc3 -F {BMC_STEPS} -T {BMC_SECONDS}; write_cex -n {work / 'cex.txt'}"
    run(abc + [command], work / "bmc.log", timeout=BMC_SECONDS + 60)
    log = (work / "bmc.log").read_text()
    found = re.search(r"Output (\d+) .*asserted in frame (\d+)", log)
    if found:
        return failure(work, int(found.group(1)), found.group(2), command)
    clean = re.search(r"No output asserted in (\d+) frames", log)
    bound = f"no difference within {clean.group(1)} steps" if clean else "bounded search gave no answer"

    for depth in frames:
        reduced = work / f"reduced_{depth}.aig"
        command = f"&r {current}; &scorr -F {depth}; &w {reduced}"
        code = run(abc + [command], work / f"induction_{depth}.log", timeout=timeout)
        if code:
            return "undecided", f"{bound}, induction over {depth} steps stopped (exit {code})", command
        ands, outputs = aiger_output(reduced)
        if ands == 0 and all(literal == 0 for literal in outputs):
            return "equivalent", f"induction over {depth} steps", command
        current = reduced
    flops = aiger_flops(current)

    # what induction left, to the property-directed search
    command = f"&r {current}; &put; orpos; pdr -T {timeout}; write_cex -n {work / 'cex.txt'}"
    run(abc + [command], work / "pdr.log", timeout=timeout + 60)
    log = (work / "pdr.log").read_text()
    if "Property proved" in log:
        return "equivalent", "property-directed reachability", command
    found = re.search(r"asserted in frame (\d+)", log)
    if found:
        # the same depth again on every output, to name the one that fails
        depth = int(found.group(1)) + 1
        again = f"&r {work / 'proof.aig'}; &put; bmc3 -F {depth + 1}; write_cex -n {work / 'cex.txt'}"
        run(abc + [again], work / "bmc_again.log", timeout=timeout)
        named = re.search(r"Output (\d+) .*asserted in frame (\d+)", (work / "bmc_again.log").read_text())
        if named:
            return failure(work, int(named.group(1)), named.group(2), again)
        return "undecided", f"property-directed reachability failed at step {found.group(1)}, not repeated", command
    return "undecided", (f"{bound}, {flops} registers left after induction, property-directed reachability "
                         f"stopped after {timeout} s, {time.time() - started:.0f} s in all"), command


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch", nargs="?")
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", action="append", default=[], help="macro read with its contents, as 1P_256x16")
    parser.add_argument("--harness", choices=["reset", "free"], default="reset")
    parser.add_argument("--checks", help="auxiliary properties of each copy, proved with the pins")
    parser.add_argument("--frames", default="1,3")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    checks = (ROOT / args.checks).resolve() if args.checks else None

    start = time.time()
    build(work, args.patch, args.model, args.harness, checks)
    built = time.time() - start
    verdict, reason, command = prove(work, [int(x) for x in args.frames.split(",")], args.timeout)
    seconds = time.time() - start
    result = {"patch": args.patch, "verdict": verdict, "reason": reason, "command": command,
              "build_s": round(built), "total_s": round(seconds)}
    if verdict == "different" and (work / "cex.txt").exists():
        result["inputs"] = counterexample(work, (work / "cex.txt").read_text())
    (work / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"{args.patch}: {verdict} ({reason}), {seconds:.0f} s")
    if checks:
        text = checks.read_text()
        count = sum(len(re.findall(r"assert \(", body)) * (2 if name == "checks" else 1)
                    for name, body in re.findall(r"module\s+(\w+)(.*?)endmodule", text, re.S))
        state = "proved with the pins" if verdict == "equivalent" else "not proved"
        print(f"  auxiliary properties: {count} from {checks.relative_to(ROOT)}, checked from the start state "
              f"as outputs beside the pins, {state}, none assumed")
    for step, values in enumerate(result.get("inputs", [])):
        print(f"  step {step}: " + " ".join(f"{name}={value}" for name, value in values.items()))
    sys.exit({"equivalent": 0, "different": 1}.get(verdict, 2))


if __name__ == "__main__":
    main()

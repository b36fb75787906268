#!/usr/bin/env python3
"""Prove that the best-two write queue holds at most 7 entries.

The bound 7 must be proved. The bound 6 must fail with a trace that, replayed
on the model, fills the queue to 7 entries. Exit 0 only when both hold.
"""
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
HERE = ROOT / "tests" / "queue_bound"
SOURCES = [ROOT / "rtl" / name for name in ("maesteg_pkg.sv", "clock_gate.sv", "best_two.sv")]
CELLS = ROOT / "tests" / "mutants" / "cells.v"
PROVED = 7
REFUTED = 6


class Failed(Exception):
    pass


def run(command, log, timeout, cwd=None):
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
        except FileNotFoundError:
            raise Failed(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            out.write(f"\nstopped after {timeout} s\n")
            raise Failed(f"{command[0]} stopped after {timeout} s, see {log}")
    if code:
        raise Failed(f"{command[0]} failed (exit {code}), see {log}")


def model(work, bound):
    # harness and design with the bound as the only assertion
    front = "\n".join([
        f"read_verilog -lib {CELLS}",
        f"read_slang {' '.join(str(path) for path in SOURCES)} --ignore-assertions",
        f"read_verilog -formal -sv -DBOUND={bound} {HERE / 'harness.sv'}",
        "hierarchy -top queue_harness",
        "proc",
        "flatten",
        "connect -set depth u_best_two.queue_count",
        "setundef -undriven -anyseq",
        "select -set coi t:$check %ci*",
        "delete t:* @coi %d",
        "opt_clean",
        f"write_rtlil {work / 'front.il'}",
    ])
    (work / "front.ys").write_text(front + "\n")
    run(["yosys", "-q", "-l", str(work / "front.log"), str(work / "front.ys")], work / "front.out", 120)

    run([sys.executable, str(HERE / "gate2enable.py"), str(work / "front.il"), str(work / "enabled.il")],
        work / "enable.log", 60)

    # the gate cells clock no register of the cone by now
    back = "\n".join([
        f"read_rtlil {work / 'enabled.il'}",
        "hierarchy -top queue_harness",
        "delete t:sg13g2_slgcp_1",
        "opt_clean",
        "select -set coi t:$check %ci*",
        "delete t:* @coi %d",
        "opt_clean",
        "async2sync",
        "chformal -lower",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "setundef -zero",
        "stat",
        f"write_aiger -zinit -ywmap {work / 'model.ywmap'} {work / 'model.aig'}",
    ])
    (work / "back.ys").write_text(back + "\n")
    run(["yosys", "-q", "-l", str(work / "back.log"), str(work / "back.ys")], work / "back.out", 120)

    header = (work / "model.aig").read_bytes().split(b"\n", 1)[0].split()
    outputs = int(header[4]) + (int(header[6]) if len(header) > 6 else 0)
    if outputs != 1:
        raise Failed(f"model has {outputs} outputs, expected the one bound")


def search(work, timeout):
    trace = work / "trace.aiw"
    trace.unlink(missing_ok=True)
    command = f"read_aiger {work / 'model.aig'}; fold; strash; pdr -T {timeout}; write_cex -a {trace}"
    run(["yosys-abc", "-c", command], work / "pdr.log", timeout + 30)
    log = (work / "pdr.log").read_text()
    if "Property proved" in log:
        return "proved", None
    found = re.search(r"was asserted in frame (\d+)", log)
    if found:
        return "refuted", int(found.group(1))
    return "undecided", None


def deepest(vcd, name):
    code = None
    values = []
    for line in vcd.read_text().splitlines():
        if line.startswith("$var") and code is None:
            parts = line.split()
            if parts[4].lstrip("\\") == name:
                code = parts[3]
        elif line.startswith("b") and code is not None:
            value, target = line[1:].split()
            if target == code and set(value) <= set("01"):
                values.append(int(value, 2))
    if not values:
        raise Failed(f"{name} not found in {vcd}")
    return max(values)


def replay(work):
    # the trace on the model before its conversion to gates, so the names survive
    run(["yosys-witness", "aiw2yw", str(work / "trace.aiw"), str(work / "model.ywmap"), str(work / "trace.yw")],
        work / "witness.log", 60)
    script = "\n".join([
        f"read_rtlil {work / 'enabled.il'}",
        "hierarchy -top queue_harness",
        "opt_clean",
        "async2sync",
        "chformal -lower",
        f"sim -r {work / 'trace.yw'} -scope queue_harness -vcd {work / 'trace.vcd'}",
    ])
    (work / "replay.ys").write_text(script + "\n")
    run(["yosys", "-q", "-l", str(work / "replay.log"), str(work / "replay.ys")], work / "replay.out", 120)
    failures = (work / "replay.log").read_text().count("Failed assertion")
    return failures, deepest(work / "trace.vcd", "u_best_two.queue_count")


def check(root, bound, timeout):
    work = root / f"le{bound}"
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        for path in SOURCES + [CELLS, HERE / "harness.sv", HERE / "gate2enable.py"]:
            if not path.exists():
                raise Failed(f"{path.relative_to(ROOT)} missing")
        model(work, bound)
        verdict, frame = search(work, timeout)
        seconds = time.time() - start
        if bound == PROVED:
            if verdict != "proved":
                raise Failed(f"{verdict}, see {work / 'pdr.log'}")
            return True, f"queue_count <= {bound}: proved, {seconds:.0f} s"
        if verdict != "refuted":
            raise Failed(f"{verdict} where a failure is expected, see {work / 'pdr.log'}")
        failures, depth = replay(work)
        if failures == 0 or depth <= bound:
            raise Failed(f"trace of frame {frame} not confirmed on replay "
                         f"({failures} failed assertions, queue_count up to {depth})")
        return True, (f"queue_count <= {bound}: fails at step {frame}, replayed trace reaches queue_count {depth}, "
                      f"{seconds:.0f} s")
    except Failed as reason:
        return False, f"queue_count <= {bound}: FAIL, {reason}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=60, help="seconds of pdr per bound")
    args = parser.parse_args()
    root = pathlib.Path(args.work)

    # both bounds at once, on two threads
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda bound: check(root, bound, args.timeout), (PROVED, REFUTED)))
    for passed, line in results:
        print(line)
    sys.exit(0 if all(passed for passed, _ in results) else 1)


if __name__ == "__main__":
    main()

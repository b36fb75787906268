#!/usr/bin/env python3
"""Hold the revision cells' joins in a later DEF to those of an earlier one.

Every bit keeps its value and its two tie nets keep their drawn wires, but
the one bit that --step names, which must go from 0 to 1 with new wires.
"""
import argparse
import re
import sys

LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
CELL = re.compile(r"u_revision/g_revision\[(\d+)\]\.(u_out|u_low|u_high)$")
TERMINAL = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def nets(path):
    with open(path) as f:
        text = f.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"{path}: no NETS section")
    found = {}
    for entry in re.split(r"^\s*- ", text[start.end():end.start()], flags=re.M)[1:]:
        body = entry.rsplit(";", 1)[0]
        name = body.split()[0]
        head, _, rest = body.partition("+")
        terminals = [(inst.replace("\\", ""), pin) for inst, pin in TERMINAL.findall(head)]
        routed = re.search(r"\+ ROUTED(.*)", body, re.S)
        wires = " ".join(routed.group(1).split()) if routed else ""
        found[name] = (terminals, wires)
    return found


def bits(path):
    found = {}
    for name, (terminals, wires) in nets(path).items():
        for inst, pin in terminals:
            match = CELL.search(inst)
            if match:
                bit = int(match.group(1))
                found.setdefault(bit, {})[(match.group(2), pin)] = (name, wires)
    if sorted(found) != list(range(len(LAYERS))):
        sys.exit(f"{path}: revision bits {sorted(found)}, expected 0 to {len(LAYERS) - 1}")
    result = {}
    for bit, pins in found.items():
        for needed in (("u_low", "L_LO"), ("u_high", "L_HI"), ("u_out", "A")):
            if needed not in pins:
                sys.exit(f"{path}: revision bit {bit} has no net on {needed[0]} {needed[1]}")
        zero, one, sink = pins[("u_low", "L_LO")], pins[("u_high", "L_HI")], pins[("u_out", "A")]
        if sink[0] == zero[0]:
            value = 0
        elif sink[0] == one[0]:
            value = 1
        else:
            sys.exit(f"{path}: revision bit {bit}: the buffer input is on neither tie net")
        if not zero[1] and not one[1]:
            sys.exit(f"{path}: revision bit {bit} has no drawn wires")
        result[bit] = (value, zero[1], one[1])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--step", type=int, help="the bit that the change sets")
    args = parser.parse_args()
    before = bits(args.before)
    after = bits(args.after)
    failures = 0
    print(f"{'bit':>3}  {'layer':<7} {'before':>6} {'after':>5}  wires")
    for bit, layer in enumerate(LAYERS):
        old, new = before[bit], after[bit]
        same = old[1:] == new[1:]
        print(f"{bit:>3}  {layer:<7} {old[0]:>6} {new[0]:>5}  {'same' if same else 'changed'}")
        if bit == args.step:
            if old[0] != 0 or new[0] != 1 or same:
                print(f"FAIL  bit {bit} ({layer}) must go from 0 to 1 with its join moved")
                failures += 1
        elif old != new:
            print(f"FAIL  bit {bit} ({layer}) is not as in {args.before}")
            failures += 1
    value = sum(after[bit][0] << bit for bit in after)
    print(f"METAL = 0x{value:03X} in {args.after}")
    if failures:
        print(f"REVISION CHECK FAIL: {failures} bits")
        return 1
    print("REVISION CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

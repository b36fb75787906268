#!/usr/bin/env python3
"""Give registers of the same name in both copies one start value.

Reads a binary AIGER file and the witness map that Yosys wrote with it. The
input that sets the start value of a register in the second copy is replaced
by the input of the same register in the first copy, so both copies start in
one arbitrary state. Registers named after the three file names as
path=value (path below the copy, levels separated by dots) start at that
constant in both copies.
"""
import json
import sys


def read_number(data, position):
    value = 0
    shift = 0
    while True:
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << shift
        shift += 7
        if not byte & 0x80:
            return value, position


def write_number(value):
    out = bytearray()
    while value >= 0x80:
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


def main(source, witness_map, target, *fixed, first="\\gold", second="\\gate"):
    data = open(source, "rb").read()
    header_end = data.index(b"\n")
    header = data[:header_end].split()
    maximum, inputs, latches, outputs, ands = (int(x) for x in header[1:6])
    extra = [int(x) for x in header[6:]]
    position = header_end + 1

    lines = []
    for _ in range(latches + outputs + sum(extra)):
        end = data.index(b"\n", position)
        lines.append(data[position:end])
        position = end + 1

    gates = []
    for index in range(ands):
        lhs = 2 * (inputs + latches + index + 1)
        delta0, position = read_number(data, position)
        delta1, position = read_number(data, position)
        rhs0 = lhs - delta0
        gates.append((lhs, rhs0, rhs0 - delta1))
    trailer = data[position:]

    # pair start-value inputs by register path
    inits = json.load(open(witness_map))["inits"]
    by_path = {}
    for entry in inits:
        path = entry["path"]
        if len(path) > 1 and path[1] in (first, second):
            key = (tuple(path[2:]), entry["offset"])
            by_path.setdefault(key, {})[path[1]] = entry["input"]
    substitute = {}
    unpaired = 0
    for pair in by_path.values():
        if first in pair and second in pair:
            substitute[2 * (pair[second] + 1)] = 2 * (pair[first] + 1)
        else:
            unpaired += 1

    # constant start values
    constants = {}
    for item in fixed:
        path, value = item.split("=")
        constants[tuple("\\" + level for level in path.split("."))] = int(value)
    tied = 0
    for (path, offset), pair in by_path.items():
        if path in constants:
            for copy in pair.values():
                substitute[2 * (copy + 1)] = constants[path] & 1
                tied += 1
    missing = [path for path in constants if not any(key[0] == path for key in by_path)]
    if missing:
        sys.exit(f"no start value for {', '.join('.'.join(path) for path in missing)}")

    def mapped(literal):
        return substitute.get(literal & ~1, literal & ~1) | (literal & 1)

    out = bytearray(data[:header_end + 1])
    for line in lines:
        fields = line.split()
        fields[0] = str(mapped(int(fields[0]))).encode()
        out += b" ".join(fields) + b"\n"
    for lhs, rhs0, rhs1 in gates:
        rhs0, rhs1 = mapped(rhs0), mapped(rhs1)
        if rhs0 < rhs1:
            rhs0, rhs1 = rhs1, rhs0
        out += write_number(lhs - rhs0) + write_number(rhs0 - rhs1)
    out += trailer
    open(target, "wb").write(bytes(out))
    print(f"start values: {len(substitute) - tied} shared, {unpaired} unpaired, {tied} fixed")


if __name__ == "__main__":
    main(*sys.argv[1:])

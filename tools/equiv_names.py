#!/usr/bin/env python3
import os
import re
import sys

CELL = re.compile(r"^  \\\$(\w*dff\w*|\w*dlatch\w*)\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\);", re.M | re.S)
WIRE = re.compile(r"^  wire (?:\[(\d+):(\d+)\] )?(\S+) ;", re.M)
JOIN = re.compile(r"^  assign (\S+)\s+=\s+\{(.*?)\};", re.M | re.S)
ESCAPED = re.compile(r"\\(\S+)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def registers(text):
    ranges = {plain(m[3]): (int(m[1]), int(m[2])) if m[1] else None for m in WIRE.finditer(text)}
    found = {}
    for cell in CELL.finditer(text):
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", cell[2])
        output = re.search(r"\.Q\((\S+)\s*\)", cell[4])
        if width and output:
            found[plain(output[1])] = (int(width[1]), ranges.get(plain(output[1])))
    return found, ranges


def bits(name, width, span):
    if span is None:
        return [name] if width == 1 else [f"{name}[{b}]" for b in range(width)]
    high, low = span
    step = 1 if high >= low else -1
    return [f"{name}[{b}]" for b in range(low, high + step, step)]


def pairs(old_text, new_text):
    old, _ = registers(old_text)
    new, _ = registers(new_text)
    lost = set(old) - set(new)
    gained = set(new) - set(old)
    paired = []

    # a generate block's registers joined into the word that the old array held
    for join in JOIN.finditer(new_text):
        word = plain(join[1])
        parts = [plain(p.strip()) for p in join[2].split(",")]
        if word in old or not all(p in gained for p in parts):
            continue
        rows = [f"{word}[{row}]" for row in range(len(parts))]
        if not all(r in lost and old[r][0] == new[p][0] for r, p in zip(rows, reversed(parts))):
            continue
        for row, part in zip(rows, reversed(parts)):
            paired.append((row, part, old[row], new[part]))
            lost.discard(row)
            gained.discard(part)
    return paired, sorted(lost), sorted(gained)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: equiv_names.py OLD_REF NEW_REF NETLIST RENAMED_NETLIST MAP")
    old_ref, new_ref, netlist, renamed, map_file = sys.argv[1:]
    with open(old_ref) as f:
        old_text = f.read()
    with open(new_ref) as f:
        new_text = f.read()
    paired, lost, gained = pairs(old_text, new_text)
    if lost or gained:
        for name in lost:
            print(f"register of the old design without partner: {name}")
        for name in gained:
            print(f"register of the new design without partner: {name}")
        sys.exit(1)

    rename = {}
    with open(map_file, "w") as out:
        for row, part, (old_width, old_span), (new_width, new_span) in paired:
            out.write(f"{row} {part}\n")
            for old_bit, new_bit in zip(bits(row, old_width, old_span), bits(part, new_width, new_span)):
                rename[new_bit] = old_bit

    # The netlist's nets and cells take the old names. A layout netlist
    # parts its levels with / where the references have dots, so names are
    # matched in the dotted spelling and keep the netlist's own up to the
    # module that holds the register.
    with open(netlist) as f:
        text = f.read()
    taken = {m[1].partition("$")[0].replace("/", ".") for m in ESCAPED.finditer(text)}
    clash = sorted(set(rename.values()) & taken)
    if clash:
        sys.exit(f"names of the old design already in {netlist}: {' '.join(clash[:5])}")
    used = set()

    def swap(match):
        base, dollar, rest = match[1].partition("$")
        dotted = base.replace("/", ".")
        if dotted not in rename:
            return match[0]
        used.add(dotted)
        old = rename[dotted]
        keep = dotted.rfind(".", 0, len(os.path.commonprefix([dotted, old]))) + 1
        return "\\" + base[:keep] + old[keep:] + dollar + rest

    text = ESCAPED.sub(swap, text)
    missing = sorted(set(rename) - used)
    if missing:
        sys.exit(f"register bits of the map not in {netlist}: {' '.join(missing[:5])}")
    with open(renamed, "w") as f:
        f.write(text)
    print(f"{len(paired)} registers paired ({len(rename)} bits)")


if __name__ == "__main__":
    main()

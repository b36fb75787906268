#!/usr/bin/env python3
import argparse
import re
import sys

PAD_MASTER = re.compile(r"sg13g2_IOPad(\w+)$")
BOND_MASTER = "bondpad_70x70"
PAD_COUNT = 78
SIDES = ("north", "south", "west", "east")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class PinoutError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.MULTILINE | re.DOTALL)
    if match is None:
        raise PinoutError(f"{path} has no {name} section")
    return match.group(1)


def statements(body):
    return re.finditer(r"^\s*-\s+(\S+)(.*?);[ \t]*$", body, re.MULTILINE | re.DOTALL)


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise PinoutError(f"cannot read {path} ({error})")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    if units is None or die is None:
        raise PinoutError(f"{path} gives no units or die area")
    design = {"dbu": int(units.group(1)), "die": tuple(int(value) for value in die.groups())}

    # pad cells and bond pads
    design["pads"] = {}
    design["bonds"] = {}
    for match in statements(section(text, "COMPONENTS", path)):
        name, rest = match.groups()
        master = rest.split()[0] if rest.split() else ""
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if PAD_MASTER.match(master) or master == BOND_MASTER:
            if place is None:
                raise PinoutError(f"{name} ({master}) is not placed")
            entry = (master, int(place.group(1)), int(place.group(2)), place.group(3))
            design["bonds" if master == BOND_MASTER else "pads"][name] = entry

    # connections of every net, special nets included
    design["nets"] = {}
    for name in ("SPECIALNETS", "NETS"):
        for match in statements(section(text, name, path)):
            head = match.group(2).split("+")[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            design["nets"].setdefault(match.group(1), []).extend(pins)

    # ports with their shapes in die coordinates
    design["ports"] = {}
    for match in statements(section(text, "PINS", path)):
        name, rest = match.groups()
        net = re.search(r"\+\s+NET\s+(\S+)", rest)
        if net is None:
            raise PinoutError(f"port {name} names no net")
        shapes = []
        for part in re.split(r"\+\s+PORT\b", rest):
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", part)
            if place is None:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for rect in re.findall(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", part):
                x0, y0, x1, y1 = (int(value) for value in rect)
                corners = [ORIENTATIONS[orient](x0, y0), ORIENTATIONS[orient](x1, y1)]
                shapes.append((x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                               x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        design["ports"][name] = (net.group(1), shapes)
    return design


def bond_size(design, bond_nets):
    # The DEF does not size the bond pad, but every port lies on its bond
    # pad, so the port shapes that start at a bond pad's origin give it.
    sizes = set()
    for net, shapes in design["ports"].values():
        for x0, y0, x1, y1 in shapes:
            for bond in bond_nets.get(net, []):
                _, x, y, orient = design["bonds"][bond]
                if (x0, y0) == (x, y):
                    width, height = x1 - x0, y1 - y0
                    sizes.add((height, width) if orient in ("E", "W", "FE", "FW") else (width, height))
    if len(sizes) != 1:
        raise PinoutError(f"no single bond pad size from the port shapes ({sorted(sizes) or 'none'})")
    return sizes.pop()


def pinout(design):
    dbu = design["dbu"]
    nets_of = {}
    wildcard = {}
    bond_nets = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "*":
                wildcard.setdefault(pin, []).append(net)
            else:
                nets_of.setdefault((instance, pin), []).append(net)
            if instance in design["bonds"] and pin == "pad":
                bond_nets.setdefault(net, []).append(instance)
    if not design["pads"]:
        raise PinoutError("no sg13g2_IOPad cell in the DEF")
    if len(design["pads"]) != PAD_COUNT:
        raise PinoutError(f"{len(design['pads'])} pads in the DEF, {PAD_COUNT} expected")
    width, height = bond_size(design, bond_nets)
    port_of = {}
    for port, (net, _) in design["ports"].items():
        port_of.setdefault(net, port)

    # each pad and the bond pad on the net of its pad pin
    # Supply pad cells have no pin named pad, so their own supply pin stands
    # for it. That net joins every supply pad of the kind, and the bond pad
    # nearest the cell is taken.
    chosen = {}
    for name, (master, x, y, _) in sorted(design["pads"].items()):
        pin = "pad" if (name, "pad") in nets_of else PAD_MASTER.match(master).group(1).lower()
        nets = nets_of.get((name, pin), []) + wildcard.get(pin, [])
        candidates = [(net, bond) for net in nets for bond in bond_nets.get(net, [])]
        if not candidates:
            raise PinoutError(f"pad {name} ({master}) has no bond pad on the net of its pin {pin}")
        def distance(candidate):
            _, bond_x, bond_y, _ = design["bonds"][candidate[1]]
            return (bond_x - x) ** 2 + (bond_y - y) ** 2
        candidates.sort(key=distance)
        if len(candidates) > 1 and distance(candidates[0]) == distance(candidates[1]):
            raise PinoutError(f"pad {name} has two bond pads at the same distance")
        chosen[name] = (candidates[0], distance(candidates[0]))

    # a bond pad nearest to two pads belongs to the nearer one
    owner = {}
    for name, ((_, bond), length) in chosen.items():
        if bond not in owner or length < chosen[owner[bond]][1]:
            owner[bond] = name
    for name, ((net, bond), _) in sorted(chosen.items()):
        if owner[bond] != name:
            raise PinoutError(f"pad {name} ({design['pads'][name][0]}) has no bond pad of its own on {net}, "
                              f"the nearest one belongs to {owner[bond]}")

    rows = []
    for name, ((net, bond), _) in sorted(chosen.items()):
        master = design["pads"][name][0]
        _, bond_x, bond_y, orient = design["bonds"][bond]
        size_x, size_y = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        centre = ((bond_x + size_x / 2) / dbu, (bond_y + size_y / 2) / dbu)
        die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
        edges = {"south": centre[1] - die_y0, "north": die_y1 - centre[1], "west": centre[0] - die_x0, "east": die_x1 - centre[0]}
        side = min(edges, key=edges.get)
        rows.append({"name": port_of.get(net, net), "side": side, "master": master, "x": centre[0], "y": centre[1]})

    # order on each side from the southwest corner
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["x"] if row["side"] in ("north", "south") else row["y"]))
    counts = {}
    for row in rows:
        counts[row["side"]] = counts.get(row["side"], 0) + 1
        row["order"] = counts[row["side"]]

    # repeated names get an index in table order
    totals = {}
    for row in rows:
        totals[row["name"]] = totals.get(row["name"], 0) + 1
    seen = {}
    for row in rows:
        if totals[row["name"]] > 1:
            seen[row["name"]] = seen.get(row["name"], 0) + 1
            row["name"] = f"{row['name']}{seen[row['name']]}"
    return rows


def text_table(rows):
    header = ("pad", "side", "order", "cell", "x_um", "y_um")
    cells = [(row["name"], row["side"], str(row["order"]), row["master"], f"{row['x']:.2f}", f"{row['y']:.2f}") for row in rows]
    widths = [max(len(line[column]) for line in [header] + cells) for column in range(len(header))]
    lines = []
    for line in [header] + cells:
        lines.append("  ".join(value.rjust(widths[column]) if column in (2, 4, 5) else value.ljust(widths[column])
                               for column, value in enumerate(line)).rstrip())
    return "\n".join(lines) + "\n"


def rst_table(rows):
    header = ("Pad", "Side", "Order", "Cell", "x (um)", "y (um)")
    cells = [(f"``{row['name']}``", row["side"], str(row["order"]), row["master"], f"{row['x']:.2f}", f"{row['y']:.2f}")
             for row in rows]
    widths = [max(len(line[column]) for line in [header] + cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(widths[column]) for column, value in enumerate(header)).rstrip(), rule]
    for line in cells:
        lines.append("  ".join(value.ljust(widths[column]) for column, value in enumerate(line)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/final/maesteg.def")
    parser.add_argument("--rst", action="store_true", help="write a table for the integration notes")
    parser.add_argument("--out", help="output file instead of standard output")
    args = parser.parse_args()

    try:
        rows = pinout(read_def(args.def_file))
    except PinoutError as error:
        print(f"pinout: {error}", file=sys.stderr)
        return 1

    table = rst_table(rows) if args.rst else text_table(rows)
    if args.out:
        try:
            with open(args.out, "w") as handle:
                handle.write(table)
        except OSError as error:
            print(f"pinout: cannot write {args.out} ({error})", file=sys.stderr)
            return 1
    else:
        sys.stdout.write(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())

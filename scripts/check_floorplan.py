#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIDE_COUNTS = {"north": 18, "south": 21, "west": 23, "east": 16}
MIRRORED = {"N": "FS", "FS": "N"}
PAD_COUNT = 78
PORT_SIDES = [
    ("top-sensor ports", r"fe_top[01]_data\[[0-5]\]", "north", 12),
    ("row A ports", r"fe_rowa[01]_data\[[0-5]\]", "south", 12),
    ("monitor pads", r"mon_(vdd|out|vss)", "south", 3),
    ("row B, ring, reset and test ports", r"fe_rowb[01]_data\[[0-5]\]|ring_(clk|in|out|rst_n)|rst_n|test_mode|scan_en", "west", 19),
    ("stubs and clocks", r"stub_data\[\d\]|clk_(core|xing)", "east", 12),
]
SUPPLY_PADS = {"VDD": 6, "VSS": 6, "IOVDD": 4, "IOVSS": 4}
CORE_PAIRS = {"north": 2, "south": 2, "west": 1, "east": 1}


class Report:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def check(self, ok, what):
        print(f"{'pass' if ok else 'FAIL'}  {what}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def tcl_values(script):
    out = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, check=True).stdout
    values = {}
    for line in out.splitlines():
        if "=" in line:
            key, value = line.split("=", 1)
            values[key] = value
    return values


def settings():
    env = {"PDK_ROOT": os.environ.get("PDK_ROOT", "/opt/pdk"), "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    prelude = "".join(f"set ::env({k}) {{{v}}}\n" for k, v in env.items())
    return tcl_values(prelude + f"""source {ROOT}/flow/settings.tcl
source {ROOT}/flow/pad_order.tcl
foreach v [info globals] {{
  if {{[array exists ::$v]}} {{
    foreach k [array names ::$v] {{ puts "$v.$k=[string map {{"\n" " "}} [set ::${{v}}($k)]]" }}
  }} else {{ puts "$v=[string map {{"\n" " "}} [set ::$v]]" }}
}}
""")


def lef_macros(paths):
    macros = {}
    name = None
    layer = None
    in_obs = False
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "obs": [], "supply": []}
                pin = None
                use = None
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                use = None
            elif name and pin and words[0] == "USE":
                use = words[1].rstrip(";")
            elif name and pin and words[0] == "LAYER":
                layer = words[1]
            elif name and pin and words[0] == "RECT" and use in ("POWER", "GROUND"):
                macros[name]["supply"].append((layer, *map(float, words[1:5])))
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "OBS":
                in_obs = True
            elif name and in_obs and words[0] == "LAYER":
                layer = words[1]
            elif name and in_obs and words[0] == "RECT":
                macros[name]["obs"].append((layer, *map(float, words[1:5])))
            elif name and words[0] == "END" and len(words) == 1:
                in_obs = False
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                in_obs = False
    return macros


def parse_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "wires": [], "special": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in box.groups())
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if match:
                design["pins"][match.group(1)] = (int(place.group(1)), int(place.group(2))) if place else None
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            name = match.group(1)
            head = entry.split("+")[0]
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:\(\s*[-\d*\s]+\)\s*)+)", entry):
                coords = [tuple(p.split()) for p in re.findall(r"\(([^)]*)\)", points)]
                design["wires"].append((name, layer, coords))
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if match:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
                design["nets"].setdefault(match.group(1), []).extend(pins)
        pattern = r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?((?:\(\s*[-\d*\s]+\)[ \t]*)+)([^\s;+()]*)"
        for layer, width, points, via in re.findall(pattern, section.group(1)):
            coords = [tuple(p.split()) for p in re.findall(r"\(([^)]*)\)", points)]
            design["special"].append((layer, int(width), coords, via if via not in ("", "NEW") else None))
    return design


def segment_boxes(coords, half_width=0):
    boxes = []
    previous = None
    for point in coords:
        if len(point) < 2:
            continue
        x = previous[0] if point[0] == "*" else int(point[0])
        y = previous[1] if point[1] == "*" else int(point[1])
        if previous is not None:
            boxes.append((min(previous[0], x) - half_width, min(previous[1], y) - half_width,
                          max(previous[0], x) + half_width, max(previous[1], y) + half_width))
        previous = (x, y)
    if len(boxes) == 0 and previous is not None:
        boxes.append((previous[0], previous[1], previous[0], previous[1]))
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def placed_box(component, macros, dbu):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def read_pinout(path):
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"cannot read the pinout {path} ({error})")
    if not lines or lines[0].split() != ["pad", "side", "order", "cell", "x_um", "y_um"]:
        sys.exit(f"{path} is not a pinout table")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        try:
            name, side, order, cell, x, y = line.split()
            rows.append({"name": name, "side": side, "order": int(order), "cell": cell, "x": float(x), "y": float(y)})
        except ValueError:
            sys.exit(f"{path} line {number} is not a pinout row: {line}")
    return rows


def check_pinout(path, values, report):
    rows = read_pinout(path)
    report.check(len(rows) == PAD_COUNT, f"pinout lists {PAD_COUNT} pads ({len(rows)})")
    unknown = sorted({row["side"] for row in rows} - set(SIDE_COUNTS))
    report.check(not unknown, f"every pad on a die side{': ' + ', '.join(unknown) if unknown else ''}")
    sides = {side: sorted((row for row in rows if row["side"] == side), key=lambda row: row["order"]) for side in SIDE_COUNTS}

    def along(row):
        return row["x"] if row["side"] in ("north", "south") else row["y"]

    # pads along each side from the southwest corner
    for side, count in SIDE_COUNTS.items():
        report.check(len(sides[side]) == count, f"{side} side has {count} pads in the pinout ({len(sides[side])})")
        places = [along(row) for row in sides[side]]
        numbered = [row["order"] for row in sides[side]] == list(range(1, len(sides[side]) + 1))
        report.check(numbered and places == sorted(places), f"{side} pads numbered in order from the southwest corner")

    # signal and analog pads on their required sides
    supply = re.compile(r"(IOVDD|IOVSS|VDD|VSS)\d*$")
    matched = set()
    for label, pattern, side, count in PORT_SIDES:
        group = [row for row in rows if re.fullmatch(pattern, row["name"])]
        matched.update(row["name"] for row in group)
        astray = [f"{row['name']} on the {row['side']} side" for row in group if row["side"] != side]
        report.check(len(group) == count and not astray,
                     f"{label} on the {side} side ({len(group)} of {count}){': ' + ', '.join(astray[:4]) if astray else ''}")
    others = [row["name"] for row in rows if row["name"] not in matched and not supply.match(row["name"])]
    report.check(not others, f"every signal pad has a required side{': ' + ', '.join(others[:4]) if others else ''}")

    # monitor pads first on the south side, in front of the keep-out
    keepout_x0 = float(values["core_offset"])
    keepout_x1 = keepout_x0 + float(values["keepout_side"])
    monitor = [row for row in sides["south"] if row["name"].startswith("mon_")]
    report.check([row["order"] for row in monitor] == [1, 2, 3] and all(keepout_x0 <= row["x"] <= keepout_x1 for row in monitor),
                 f"monitor pads first on the south side, between {keepout_x0:.2f} and {keepout_x1:.2f} um beside the keep-out")

    # supply pads: core pairs at the middle and the west quarter point, one I/O pair a side
    kinds = {kind: 0 for kind in SUPPLY_PADS}
    for row in rows:
        match = supply.match(row["name"])
        if match:
            kinds[match.group(1)] += 1
    report.check(kinds == SUPPLY_PADS, f"6 VDD, 6 VSS, 4 IOVDD and 4 IOVSS pads ({kinds})")
    die_side = float(values["die_side"])
    row_start = float(values["io_offset"]) + float(values["io_height"])
    row_length = die_side - 2 * row_start
    for side, count in SIDE_COUNTS.items():
        slot = row_length / count
        entries = [(supply.match(row["name"]).group(1) if supply.match(row["name"]) else "", row) for row in sides[side]]
        core_pairs = []
        io_pairs = 0
        for (first, row), (second, following) in zip(entries, entries[1:]):
            if {first, second} == {"VDD", "VSS"}:
                core_pairs.append((along(row) + along(following)) / 2)
            elif {first, second} == {"IOVDD", "IOVSS"}:
                io_pairs += 1
        core_pads = sum(1 for kind, _ in entries if kind in ("VDD", "VSS"))
        io_pads = sum(1 for kind, _ in entries if kind in ("IOVDD", "IOVSS"))
        # the quarter pairs sit at the west quarter, nearest the keep-out
        targets = [die_side / 2]
        if CORE_PAIRS[side] == 2:
            targets.append(row_start + row_length / 4)
        placed = all(any(abs(centre - target) <= slot for centre in core_pairs) for target in targets)
        where = "at the middle and the west quarter point" if len(targets) == 2 else "at the middle"
        report.check(len(core_pairs) == CORE_PAIRS[side] and core_pads == 2 * CORE_PAIRS[side] and placed,
                     f"{side} side has {CORE_PAIRS[side]} VDD and VSS pair{'s' if CORE_PAIRS[side] > 1 else ''} {where}")
        report.check(io_pairs == 1 and io_pads == 2, f"{side} side has one IOVDD and IOVSS pair")


def finish(report):
    print(f"floorplan: {report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--chains")
    parser.add_argument("--pinout", help="pinout table of the final layout, held to the required pin sides")
    args = parser.parse_args()
    if bool(args.def_file) != bool(args.chains) or not (args.def_file or args.pinout):
        parser.error("give --def with --chains, --pinout, or all three")

    report = Report()
    values = settings()
    if args.pinout:
        check_pinout(args.pinout, values, report)
        if not args.def_file:
            return finish(report)

    pdk = pathlib.Path(values["pdk_dir"])
    lefs = [pdk / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", pdk / "sg13g2_io/lef/sg13g2_io.lef",
            pathlib.Path(values["bondpad_lef"]), ROOT / "views/tdmon.lef"]
    lefs += [pdk / f"sg13g2_sram/lef/{m}.lef" for m in values["sram_masters"].split()]
    macros = lef_macros(lefs)
    design = parse_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]

    # outline
    die = design["die"]
    core_side = float(values["core_side"])
    core_offset = float(values["core_offset"])
    core = tuple(round(v * dbu) for v in (core_offset, core_offset, core_offset + core_side, core_offset + core_side))
    die_side = float(values["die_side"])
    report.check(die == (0, 0, round(die_side * dbu), round(die_side * dbu)), f"die is {die_side:.0f} um square")

    # utilization: standard cells without fill, and every macro, over the core
    cell_area = 0.0
    macro_area = 0.0
    for name, component in components.items():
        master = macros.get(component[0])
        if master is None:
            report.check(False, f"{name} has a master ({component[0]}) that no LEF describes")
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
        elif master["class"].startswith("CORE") and not re.match(r"sg13g2_(fill|decap)", component[0]):
            cell_area += width * height
    utilization = (cell_area + macro_area) / (core_side * core_side)
    target = float(values["utilization"])
    band = float(values["utilization_band"])
    report.check(abs(utilization - target) <= band,
                 f"utilization {utilization:.3f} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2) within {target} +- {band}")

    # keep-out: a fifth of the core side at the southwest corner, holding the monitor alone
    side = round(float(values["keepout_side"]) * dbu)
    report.check(abs(side / dbu - core_side / 5.0) <= core_side * 0.002, f"keep-out side {side / dbu:.2f} um is a fifth of the core side")
    keepout = (core[0], core[1], core[0] + side, core[1] + side)
    monitor = components.get("u_tdmon")
    report.check(monitor is not None and placed_box(monitor, macros, dbu) == keepout,
                 "the monitor u_tdmon fills the keep-out at the southwest core corner")
    intruders = [n for n, c in components.items() if n != "u_tdmon" and c[0] in macros
                 and not macros[c[0]]["class"].startswith(("PAD", "COVER")) and overlaps(placed_box(c, macros, dbu), keepout)]
    report.check(not intruders, f"no other cell in the keep-out ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
    blocked = {layer for layer, *_ in macros["tdmon"]["obs"]}
    report.check(all(layer in blocked for layer in KEEPOUT_LAYERS), "the monitor abstract obstructs Metal1 to TopMetal1")
    crossing = [(net, layer) for net, layer, coords in design["wires"] if layer in KEEPOUT_LAYERS
                and any(overlaps(box, keepout) for box in segment_boxes(coords))]
    report.check(not crossing, f"no signal wire in the keep-out below TopMetal2 ({len(crossing)} found)")
    # the grid's only way down is a via onto one of the monitor's own supply bars
    bars = []
    if monitor is not None:
        for layer, x0, y0, x1, y1 in macros["tdmon"]["supply"]:
            bars.append((layer, monitor[1] + round(x0 * dbu), monitor[2] + round(y0 * dbu),
                         monitor[1] + round(x1 * dbu), monitor[2] + round(y1 * dbu)))
    def on_bar(layer, coords, via):
        if via is None or len(coords) != 1:
            return False
        x, y = int(coords[0][0]), int(coords[0][1])
        return any(layer == bar[0] and bar[1] <= x <= bar[3] and bar[2] <= y <= bar[4] for bar in bars)
    supply = [layer for layer, width, coords, via in design["special"] if layer in KEEPOUT_LAYERS
              and any(overlaps(box, keepout) for box in segment_boxes(coords, width // 2))
              and not on_bar(layer, coords, via)]
    report.check(not supply, f"only TopMetal2 of the grid crosses the keep-out, with vias onto the monitor's supply bars ({len(supply)} other shapes below it)")

    # pads on their planned sides, in the planned order
    def pad_of(entry):
        if entry in components:
            return entry
        for instance, pin in design["nets"].get(entry, []):
            if instance in components and macros[components[instance][0]]["class"].startswith("PAD") and pin in ("pad",):
                return instance
        for net, pins in design["nets"].items():
            if ("PIN", entry) in pins:
                for instance, pin in pins:
                    if pin == "pad" and instance in components:
                        return instance
        return None

    die_um = die[2] / dbu
    for side_name, count in SIDE_COUNTS.items():
        entries = values[f"pad_order.{side_name}"].split()
        report.check(len(entries) == count, f"{side_name} side plans {count} pads ({len(entries)})")
        positions = []
        misplaced = []
        for entry in entries:
            instance = pad_of(entry)
            if instance is None:
                misplaced.append(f"{entry} has no pad")
                continue
            box = placed_box(components[instance], macros, dbu)
            centre_x = (box[0] + box[2]) / 2 / dbu
            centre_y = (box[1] + box[3]) / 2 / dbu
            found = {"south": centre_y, "north": die_um - centre_y, "west": centre_x, "east": die_um - centre_x}
            if min(found, key=found.get) != side_name:
                misplaced.append(f"{entry} on the {min(found, key=found.get)} side")
            positions.append(centre_x if side_name in ("north", "south") else centre_y)
            if entry in design["pins"] and design["pins"][entry] is not None:
                x, y = (v / dbu for v in design["pins"][entry])
                pin_found = {"south": y, "north": die_um - y, "west": x, "east": die_um - x}
                if min(pin_found, key=pin_found.get) != side_name:
                    misplaced.append(f"port {entry} on the {min(pin_found, key=pin_found.get)} side")
        report.check(not misplaced, f"{side_name} pads where planned{': ' + ', '.join(misplaced[:4]) if misplaced else ''}")
        report.check(positions == sorted(positions), f"{side_name} pads in the planned order")

    # macros
    def orient_of(name):
        component = components.get(name)
        return component[3] if component else None

    banks = {b: f"u_core/u_bank{b}/u_macro" for b in range(8)}
    for bank, name in banks.items():
        key = name if name in components else name.replace("/", "\\/")
        banks[bank] = key
    rows = {}
    for bank, name in banks.items():
        component = components.get(name)
        if component is None:
            report.check(False, f"bank {bank} ({name}) is placed")
            continue
        rows.setdefault(bank // 2, []).append(component)
    for row, placed in sorted(rows.items()):
        expected = "N" if row % 2 == 0 else "FS"
        report.check(all(c[3] == expected for c in placed), f"bank row {row + 1} is {expected}")
    west = [components[banks[b]][1] for b in (0, 2, 4, 6) if banks[b] in components]
    east = [components[banks[b]][1] for b in (1, 3, 5, 7) if banks[b] in components]
    report.check(west and east and max(west) < min(east), "banks 0, 2, 4, 6 west of banks 1, 3, 5, 7")
    heights = [components[banks[b]][2] for b in range(0, 8, 2) if banks[b] in components]
    report.check(heights == sorted(heights, reverse=True), "bank rows from north to south")
    fifo = components.get("u_core\\/u_stub_ram\\/u_macro") or components.get("u_core/u_stub_ram/u_macro")
    report.check(fifo is not None and fifo[3] in ("N", "FS"), f"FIFO unrotated ({fifo[3] if fifo else 'missing'})")
    if fifo:
        report.check(fifo[1] > (core[0] + core[2]) / 2 and fifo[2] < (core[1] + core[3]) / 2, "FIFO in the southeast")
    for name in ("u_factor_a", "u_factor_b"):
        table = components.get(f"u_core\\/{name}\\/u_macro") or components.get(f"u_core/{name}/u_macro")
        lowest_bank = min(heights) if heights else 0
        report.check(table is not None and table[2] < lowest_bank, f"{name} below the banks")

    # scan chains from the stitch's own record
    chains = json.load(open(args.chains))["chains"]
    report.check(len(chains) == int(values["scan_chains"]) == 10, f"{len(chains)} scan chains")
    inputs = [c["scan_in"] for c in chains]
    report.check(len(set(inputs)) == len(inputs) and all(i.startswith("fe_") for i in inputs),
                 "each chain starts on its own front-end input")
    report.check([c["scan_out"] for c in chains] == [f"stub_data[{i}]" for i in range(len(chains))],
                 "chain i ends on stub_data[i]")
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
    ends_ok = True
    for chain in chains:
        net = net_of.get((pad_of(chain["scan_out"]), "c2p"))
        reached = False
        inversions = 0
        # repair may leave buffers or pairs of inverters between the flop and its pad
        for _ in range(12):
            if net is None:
                break
            if (chain["last"], "Q") in design["nets"][net]:
                reached = inversions % 2 == 0
                break
            drivers = [(inst, pin) for inst, pin in design["nets"][net]
                       if (pin, components.get(inst, ("",))[0][:11]) in (("X", "sg13g2_buf_"), ("Y", "sg13g2_inv_"))]
            if drivers and drivers[0][1] == "Y":
                inversions += 1
            net = net_of.get((drivers[0][0], "A")) if drivers else None
        if not reached or re.search(r"stage1", chain["first"] + chain["last"]):
            print(f"      chain {chain['index']} does not end at {chain['last']} behind {chain['scan_out']}")
            ends_ok = False
    report.check(ends_ok, "every chain ends at a scan flop behind its stub pad, none at a synchronizer's first stage")

    # routing layers
    report.check(values["signal_layers"] == "Metal1-Metal5" and values["top_signal_layer"] == "Metal5",
                 f"signal routing on Metal1 to Metal5 ({values['signal_layers']})")
    high = [net for net, layer, _ in design["wires"] if layer not in SIGNAL_LAYERS]
    report.check(not high, f"no signal wire above Metal5 ({len(high)} found)")

    return finish(report)


if __name__ == "__main__":
    sys.exit(main())

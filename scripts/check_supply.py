#!/usr/bin/env python3
"""Static IR drop and DC current density of the supply grid at 1.25 times the power of a sign-off run (the peak workload, or the memory self-test)."""
import argparse
import collections
import csv
import hashlib
import json
import pathlib
import re
import sys

SCALE = 1.25
DROP_LIMIT_PCT = 2.0
DENSITY_SHARE = 0.70
NETS = ("VDD", "VSS")
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 50.0
TOLERANCE_UM = 0.01


class CheckError(Exception):
    pass


# limits and cut sizes from the technology LEF
def read_lef(path):
    text = pathlib.Path(path).read_text()
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.MULTILINE)
        if kind is None or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body, re.MULTILINE)
        if density is None and "DCCURRENTDENSITY" in body:
            raise CheckError(f"the DCCURRENTDENSITY of {name} in {path} cannot be read")
        layers[name] = {
            "kind": kind.group(1),
            "limit_ma": float(density.group(1)) if density else None,
        }
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL | re.IGNORECASE):
        cuts = collections.Counter()
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer is not None:
                cuts[layer] += 1
        cut_layers = [name for name in cuts if layers.get(name, {}).get("kind") == "CUT"]
        metal_layers = [name for name in cuts if layers.get(name, {}).get("kind") == "ROUTING"]
        if len(cut_layers) == 1 and len(metal_layers) == 2:
            vias[match.group(1)] = (frozenset(metal_layers), cut_layers[0], cuts[cut_layers[0]])
    if not layers:
        raise CheckError(f"{path} has no routing or cut layer")
    return layers, vias


# pin shapes of the pad ring cells, from their LEF
def read_macros(paths):
    macros = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(2), re.MULTILINE)
            if size is None:
                raise CheckError(f"macro {match.group(1)} in {path} has no SIZE")
            pins = collections.defaultdict(list)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", match.group(2), re.MULTILINE | re.DOTALL):
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer is not None:
                        pins[pin.group(1)].append((layer, tuple(float(word) for word in words[1:5])))
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    if not macros:
        raise CheckError("no pad view was read")
    return macros


def place(box, width, height, orient, origin):
    corners = [(box[0], box[1]), (box[2], box[3])]
    moved = []
    for x, y in corners:
        x, y = {
            "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
        }[orient]
        moved.append((x + origin[0], y + origin[1]))
    return (min(moved[0][0], moved[1][0]), min(moved[0][1], moved[1][1]),
            max(moved[0][0], moved[1][0]), max(moved[0][1], moved[1][1]))


class Index:
    """Rectangles of one layer, binned for point queries."""

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, box, payload):
        x0, y0, x1, y1 = box
        for bx in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for by in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                self.bins[(bx, by)].append((box, payload))

    def at(self, x, y):
        found = []
        for box, payload in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), []):
            if box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM:
                found.append((box, payload))
        return found


# supply wires and vias of one net from the DEF
def read_def(path, net, lef_vias, pad_macros):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if units is None:
        raise CheckError(f"{path} has no UNITS")
    scale = float(units.group(1))

    via_defs = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.MULTILINE | re.DOTALL)
    for statement in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", statement)
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
        cut = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", statement)
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", statement)
        enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        stack = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if name is None:
            continue
        if not (cut and spacing and enclosure and stack):
            raise CheckError(f"via {name.group(1)} in {path} is not a generated array")
        # DEF leaves ROWCOL out for a single cut
        rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = (cols * int(cut.group(1)) + (cols - 1) * int(spacing.group(1))) / scale
        height = (rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))) / scale
        margin = max(int(value) for value in enclosure.groups()) / scale
        via_defs[name.group(1)] = (frozenset((stack.group(1), stack.group(3))), stack.group(2), rows * cols,
                                   width / 2 + margin, height / 2 + margin)

    section = re.search(rf"^\s*-\s+{re.escape(net)}\s(.*?);\s*$", text[text.find("\nSPECIALNETS"):], re.MULTILINE | re.DOTALL)
    if section is None:
        raise CheckError(f"{path} has no special net {net}")
    wires = collections.defaultdict(Index)
    vias = collections.defaultdict(Index)
    ring = None
    wire_count = 0
    via_count = 0
    for path_text in re.split(r"\+\s*ROUTED|\bNEW\b", section.group(1))[1:]:
        words = path_text.replace("(", " ( ").replace(")", " ) ").split()
        layer, width = words[0], int(words[1]) / scale
        shape = words[words.index("SHAPE") + 1] if "SHAPE" in words else ""
        points = []
        via_name = None
        position = 2
        while position < len(words):
            if words[position] == "(":
                x_word, y_word = words[position + 1], words[position + 2]
                x = points[-1][0] if x_word == "*" else int(x_word) / scale
                y = points[-1][1] if y_word == "*" else int(y_word) / scale
                points.append((x, y))
                position = words.index(")", position) + 1
            elif words[position] in ("+", "SHAPE", "MASK") or words[position - 1] in ("SHAPE", "MASK"):
                position += 1
            else:
                via_name = words[position]
                position += 1
        if shape == "DRCFILL":
            continue
        if via_name is not None:
            if via_name in via_defs:
                pair, cut_layer, cuts, half_x, half_y = via_defs[via_name]
            elif via_name in lef_vias:
                pair, cut_layer, cuts = lef_vias[via_name]
                half_x = half_y = 1.0
            else:
                raise CheckError(f"via {via_name} of {net} is defined neither in the DEF nor in the LEF")
            x, y = points[-1]
            vias[pair].add((x - half_x, y - half_y, x + half_x, y + half_y),
                           {"cuts": cuts, "layer": cut_layer, "at": (x, y), "current": 0.0})
            via_count += 1
        for start, end in zip(points, points[1:]):
            half = width / 2
            vertical = start[0] == end[0]
            if vertical:
                box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
            else:
                box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
            wires[layer].add(box, {"width": width, "vertical": vertical, "shape": shape})
            wire_count += 1
            if shape == "RING":
                ring = box if ring is None else (min(ring[0], box[0]), min(ring[1], box[1]),
                                                 max(ring[2], box[2]), max(ring[3], box[3]))
    if wire_count == 0 or via_count == 0:
        raise CheckError(f"{net} in {path} has {wire_count} wires and {via_count} vias")

    # pad ring cells on the net: every cell of the pad views by its supply pin,
    # and the bond pads that the net names
    pads = collections.defaultdict(Index)
    named = dict(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", section.group(1).split("+")[0]))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if components is None:
        raise CheckError(f"{path} has no COMPONENTS")
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            components.group(1), re.MULTILINE):
        if master not in pad_macros:
            continue
        pin = named.get(name, net.lower())
        width, height, pins = pad_macros[master]
        for layer, box in pins.get(pin, []):
            pads[layer].add(place(box, width, height, orient, (int(x) / scale, int(y) / scale)), {"cell": master})
    if ring is None:
        raise CheckError(f"{net} in {path} has no core ring")
    return wires, vias, pads, ring


def read_rows(path, columns):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [column.strip() for column in next(reader, [])]
        if header != columns:
            raise CheckError(f"{path} has the columns {header}, not {columns}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise CheckError(f"{path} line {number} has {len(row)} fields")
            yield number, row


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{path} line {line}: '{text}' is not a number")
    if value != value:
        raise CheckError(f"{path} line {line}: not a number")
    return value


# a wire across the segment carries it only where the segment lies wholly inside
def contains(box, segment):
    x0, y0, x1, y1 = segment
    return (box[0] - TOLERANCE_UM <= min(x0, x1) and max(x0, x1) <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= min(y0, y1) and max(y0, y1) <= box[3] + TOLERANCE_UM)


def check_net(run, net, lef_layers, lef_vias, pad_macros, def_path, supply_v):
    wires, vias, pads, ring = read_def(def_path, net, lef_vias, pad_macros)

    # static drop from the pin voltages
    voltage_path = run / "ir" / f"{net}.voltage.csv"
    voltages = [(number(voltage_path, line, row[5]), row[0]) for line, row in read_rows(voltage_path, VOLTAGE_COLUMNS)]
    if not voltages:
        raise CheckError(f"{voltage_path} holds no pin")
    if net == "VDD":
        worst_v, worst_at = min(voltages)
        drop_v = supply_v - worst_v
    else:
        worst_v, worst_at = max(voltages)
        drop_v = worst_v
    if not 0.0 <= drop_v < supply_v / 2:
        raise CheckError(f"{voltage_path}: a drop of {drop_v} V does not fit a {supply_v} V supply")
    drop_pct = SCALE * 100.0 * drop_v / supply_v

    # current density of every segment and via
    current_path = run / "ir" / f"{net}.current.csv"
    items = []
    pin_shapes = collections.defaultdict(float)
    segments = 0
    for line, row in read_rows(current_path, CURRENT_COLUMNS):
        layer0, layer1 = row[0], row[3]
        x0, y0, x1, y1 = (number(current_path, line, row[index]) for index in (1, 2, 4, 5))
        current_ma = abs(number(current_path, line, row[6])) * 1000.0 * SCALE
        segments += 1
        if layer0 == layer1:
            if layer0 not in lef_layers or lef_layers[layer0]["limit_ma"] is None:
                raise CheckError(f"{current_path} line {line}: the LEF gives {layer0} no DCCURRENTDENSITY")
            horizontal = abs(y0 - y1) <= TOLERANCE_UM
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            matches = [payload["width"] for box, payload in wires[layer0].at(*middle)
                       if payload["vertical"] != horizontal or contains(box, (x0, y0, x1, y1))]
            outside = not (ring[0] <= middle[0] <= ring[2] and ring[1] <= middle[1] <= ring[3])
            if outside:
                kind = "pad connection"
            else:
                shapes = {payload["shape"] for box, payload in wires[layer0].at(*middle)}
                kind = "rail" if shapes == {"FOLLOWPIN"} else "ring" if "RING" in shapes else "strap"
            if not matches:
                matches = [box[3] - box[1] if horizontal else box[2] - box[0] for box, payload in pads[layer0].at(*middle)]
                kind = "pad ring"
            if not matches:
                if outside:
                    raise CheckError(f"{current_path} line {line}: no wire or pad pin of {net} on {layer0} at {middle}")
                # pin shapes of cells and macros, which their own ratings cover
                pin_shapes[layer0] = max(pin_shapes[layer0], current_ma)
                continue
            width = min(matches)
            allowed = DENSITY_SHARE * lef_layers[layer0]["limit_ma"] * width
            items.append((current_ma / allowed, kind, layer0, f"{width:g} um wide", middle, current_ma, allowed))
        else:
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            arrays = vias[frozenset((layer0, layer1))].at(*middle)
            if arrays:
                arrays[0][1]["current"] += current_ma
            else:
                # pin shapes on adjacent layers of a cell, macro or pad, joined by the analysis
                pin_shapes[f"{layer0}-{layer1}"] = max(pin_shapes[f"{layer0}-{layer1}"], current_ma)

    # a via array carries the sum of the resistors that the analysis put into it
    seen = set()
    for index in vias.values():
        for entries in index.bins.values():
            for box, payload in entries:
                if id(payload) in seen or payload["current"] == 0.0:
                    continue
                seen.add(id(payload))
                limit = lef_layers.get(payload["layer"], {}).get("limit_ma")
                if limit is None:
                    raise CheckError(f"the LEF gives {payload['layer']} no DCCURRENTDENSITY")
                per_cut = payload["current"] / payload["cuts"]
                allowed = DENSITY_SHARE * limit
                items.append((per_cut / allowed, "via", payload["layer"], f"{payload['cuts']} cuts", payload["at"], per_cut, allowed))
    if not items:
        raise CheckError(f"no segment of {net} matched a wire of {def_path}")
    return drop_v, drop_pct, worst_at, items, segments, pin_shapes


# the layout that the run analysed, which must not have changed since
def read_report(run):
    try:
        report = json.loads((run / "report.json").read_text())
    except ValueError as error:
        raise CheckError(f"{run}/report.json cannot be read ({error})")
    ir = report.get("checks", {}).get("ir")
    if ir is None or ir.get("status") not in ("pass", "fail"):
        reasons = "; ".join(item.get("text", "") for item in (ir or {}).get("items", []))
        raise CheckError(f"the run's ir check did not run ({reasons or 'not in the report'})")
    inputs = report.get("inputs", {})
    layouts = [path for path in inputs if path.endswith(".def")]
    databases = [path for path in inputs if path.endswith(".odb")]
    if len(layouts) == 1:
        digest = hashlib.sha256(pathlib.Path(layouts[0]).read_bytes()).hexdigest()
        if digest != inputs[layouts[0]]:
            raise CheckError(f"{layouts[0]} has changed since the run")
    elif not layouts and len(databases) == 1:
        # The database for sign-off is written from the DEF beside it, and
        # both are copied into place by one step, within seconds.
        database = pathlib.Path(databases[0])
        digest = hashlib.sha256(database.read_bytes()).hexdigest()
        if digest != inputs[databases[0]]:
            raise CheckError(f"{database} has changed since the run")
        layout = database.with_suffix(".def")
        if not layout.exists() or abs(layout.stat().st_mtime - database.stat().st_mtime) > 10.0:
            raise CheckError(f"{layout} is missing or was not written with the database {database}")
        layouts = [str(layout)]
    else:
        raise CheckError(f"{run}/report.json names {len(layouts)} DEF files and {len(databases)} databases")
    power_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(power_mw, (int, float)):
        raise CheckError(f"{run}/report.json has no power_mw")

    # the corner that the power came from gives the supply voltage
    texts = [item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", [])]
    corners = {match.group(1) for text in texts for match in re.finditer(r"\bcorner (\S+?)[,;]?(?:\s|$)", text)}
    if len(corners) != 1:
        raise CheckError(f"{run}/report.json names {len(corners)} corners for the power")
    corner = corners.pop()
    volts = re.search(r"_(\d+)p(\d+)V", corner)
    if volts is None:
        raise CheckError(f"no supply voltage in the corner name {corner}")
    return layouts[0], power_mw, corner, float(f"{volts.group(1)}.{volts.group(2)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder with report.json and ir/NET.current.csv and NET.voltage.csv")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--pad-lef", action="append", required=True, help="LEF of the pad ring cells and bond pads")
    parser.add_argument("--worst", type=int, default=3, help="items listed of each kind")
    args = parser.parse_args()

    failures = 0
    try:
        def_path, power_mw, corner, supply_v = read_report(pathlib.Path(args.run))
        print(f"run {args.run}: {power_mw:.2f} mW at {corner} ({supply_v} V) on {def_path}, judged at {SCALE} times")
        lef_layers, lef_vias = read_lef(args.lef)
        pad_macros = read_macros(args.pad_lef)
        for net in NETS:
            drop_v, drop_pct, worst_at, items, segments, pin_shapes = check_net(
                pathlib.Path(args.run), net, lef_layers, lef_vias, pad_macros, def_path, supply_v)
            over = [item for item in items if item[0] > 1.0]
            drop_ok = drop_pct <= DROP_LIMIT_PCT
            failures += (0 if drop_ok else 1) + len(over)
            print(f"{net}: drop {1000 * drop_v:.2f} mV at {worst_at}, {drop_pct:.3f} % at {SCALE} times the power "
                  f"(limit {DROP_LIMIT_PCT} %) {'pass' if drop_ok else 'FAIL'}")
            kinds = collections.Counter(item[1] for item in items)
            print(f"{net}: {segments} resistors; judged " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
                  + f"; {len(over)} over {100 * DENSITY_SHARE:.0f} % of the LEF limit")
            if pin_shapes:
                print(f"{net}: left to the ratings of cells, macros and pads, largest current (mA): "
                      + ", ".join(f"{name} {current:.3f}" for name, current in sorted(pin_shapes.items())))
            # worst items of each kind, as a share of the allowed current
            print(f"  {'share':>7}  {'kind':15} {'layer':10} {'size':14} {'x, y (um)':>20} {'mA':>9} {'allowed mA':>10}")
            for kind in sorted(kinds):
                worst = sorted((item for item in items if item[1] == kind), reverse=True)[:args.worst]
                for ratio, _, layer, size, (x, y), current_ma, allowed in worst:
                    print(f"  {100 * ratio:6.1f}%  {kind:15} {layer:10} {size:14} {x:9.2f}, {y:9.2f} {current_ma:9.4f} {allowed:10.4f}")
    except (OSError, CheckError, KeyError, ValueError) as error:
        print(f"SUPPLY FAIL: {error}")
        sys.exit(1)

    if failures:
        print(f"SUPPLY FAIL: {failures} over the limits")
        sys.exit(1)
    print(f"SUPPLY PASS: drop and current density of {', '.join(NETS)} within limits at {SCALE} times the run's power")


if __name__ == "__main__":
    main()

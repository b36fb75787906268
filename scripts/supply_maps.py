#!/usr/bin/env python3
"""Drop maps, supply pad currents and the worst supply items of a sign-off run.

Reads the run's report.json and ir/NET.voltage.csv and ir/NET.current.csv,
the final DEF that the run analysed and the feed points of the sign-off
configuration. Writes one PNG drop map a rail and a reStructuredText section
with the current of each supply pad and the worst rail, strap, via array,
ring segment, pad ring segment and pad connection at 1.25 times the peak
power. The section and pictures are generated: make supply-maps renews them.
"""
import argparse
import collections
import pathlib
import struct
import sys
import tomllib
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_supply  # noqa: E402
import pinout  # noqa: E402

PIXEL_UM = 4.0
# share of the net's load current that the pad currents must add up to
BALANCE = 0.01
KINDS = ("pad connection", "pad ring", "ring", "strap", "via", "rail")
PAD_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}

# colour scale from no drop to the worst drop
SCALE_COLOURS = [(0.0, (48, 18, 59)), (0.25, (70, 107, 227)), (0.5, (41, 187, 236)),
                 (0.75, (164, 252, 60)), (0.9, (251, 185, 56)), (1.0, (226, 52, 11))]
EMPTY = (40, 40, 40)
OUTLINE = (255, 255, 255)

# 5 x 7 glyphs for the labels
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
}


class MapError(Exception):
    pass


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(SCALE_COLOURS, SCALE_COLOURS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_colour, high_colour))
    return SCALE_COLOURS[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    pathlib.Path(path).write_bytes(data)


def draw_text(pixels, text, x, y, size, fill):
    for glyph in text:
        rows = GLYPHS[glyph]
        for row_index, row in enumerate(rows):
            for column, bit in enumerate(row):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            py, px = y + row_index * size + dy, x + column * size + dx
                            if 0 <= py < len(pixels) and 0 <= px < len(pixels[0]):
                                pixels[py][px] = fill
        x += 6 * size


def draw_box(pixels, box, to_pixel, fill):
    (x0, y0), (x1, y1) = to_pixel(box[0], box[1]), to_pixel(box[2], box[3])
    for x in range(min(x0, x1), max(x0, x1) + 1):
        for y in (y0, y1):
            if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                pixels[y][x] = fill
    for y in range(min(y0, y1), max(y0, y1) + 1):
        for x in (x0, x1):
            if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                pixels[y][x] = fill


def read_die(def_path):
    design = pinout.read_def(def_path)
    dbu = design["dbu"]
    return tuple(value / dbu for value in design["die"]), design


# worst drop of the pins in each pixel
def drop_map(voltage_path, net, supply_v, die):
    columns = int((die[2] - die[0]) / PIXEL_UM) + 1
    rows = int((die[3] - die[1]) / PIXEL_UM) + 1
    cells = {}
    pins = 0
    for line, row in check_supply.read_rows(voltage_path, check_supply.VOLTAGE_COLUMNS):
        x, y, volts = (check_supply.number(voltage_path, line, row[index]) for index in (3, 4, 5))
        drop = supply_v - volts if net == "VDD" else volts
        if not 0.0 <= drop < supply_v / 2:
            raise MapError(f"{voltage_path} line {line}: a drop of {drop} V does not fit a {supply_v} V supply")
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            raise MapError(f"{voltage_path} line {line}: pin at {x}, {y} lies outside the die")
        key = (int((x - die[0]) / PIXEL_UM), int((y - die[1]) / PIXEL_UM))
        cells[key] = max(cells.get(key, 0.0), drop)
        pins += 1
    if not pins:
        raise MapError(f"{voltage_path} holds no pin")
    return cells, columns, rows, pins


def picture(path, net, cells, columns, rows, die, worst_v, feed_boxes, ring):
    bar = 40
    pixels = [[EMPTY] * columns for _ in range(rows + bar)]
    # The rows of cells stand 3.78 um apart, so an empty square between two
    # filled ones above and below takes the worse of them.
    filled = dict(cells)
    for (column, row) in cells:
        gap = (column, row + 1)
        if gap not in cells and (column, row + 2) in cells:
            filled[gap] = max(cells[(column, row)], cells[(column, row + 2)])
    for (column, row), drop in filled.items():
        pixels[rows - 1 - row][column] = colour(drop / worst_v if worst_v > 0 else 0.0)

    def to_pixel(x, y):
        return (min(columns - 1, max(0, int((x - die[0]) / PIXEL_UM))),
                min(rows - 1, max(0, rows - 1 - int((y - die[1]) / PIXEL_UM))))

    draw_box(pixels, die, to_pixel, OUTLINE)
    draw_box(pixels, ring, to_pixel, OUTLINE)
    for box in feed_boxes:
        for grow in (0, 1, 2):
            draw_box(pixels, (box[0] - grow * PIXEL_UM, box[1] - grow * PIXEL_UM,
                              box[2] + grow * PIXEL_UM, box[3] + grow * PIXEL_UM), to_pixel, OUTLINE)
    # colour bar under the map, labelled with its ends
    left, right = 120, columns - 150
    for x in range(left, right):
        for y in range(rows + 8, rows + 22):
            pixels[y][x] = colour((x - left) / (right - left - 1))
    draw_text(pixels, net, 10, rows + 8, 2, OUTLINE)
    draw_text(pixels, "0", left - 16, rows + 8, 2, OUTLINE)
    draw_text(pixels, f"{1000 * worst_v:.2f} mV", right + 6, rows + 8, 2, OUTLINE)
    write_png(path, pixels)


# current through each feed point: the resistors that leave its square
def pad_currents(current_path, net, sources, wires, pads):
    feeds = []
    for layer, x, y in sources:
        widths = {payload["width"] for _, payload in wires[layer].at(x, y)}
        if not widths:
            raise MapError(f"no wire of {net} on {layer} at the feed point {x}, {y}")
        half = max(widths) / 2
        feed_pads = [row for row in pads if row["master"] == PAD_CELLS[net]]
        nearest = min(feed_pads, key=lambda row: (row["x"] - x) ** 2 + (row["y"] - y) ** 2)
        feeds.append({"layer": layer, "x": x, "y": y, "half": half, "pad": nearest, "amps": 0.0, "resistors": 0})
    names = [feed["pad"]["name"] for feed in feeds]
    if len(set(names)) != len(names):
        raise MapError(f"two feed points of {net} share a pad: {sorted(names)}")

    def inside(layer, x, y):
        for index, feed in enumerate(feeds):
            if (layer == feed["layer"] and abs(x - feed["x"]) <= feed["half"] + check_supply.TOLERANCE_UM
                    and abs(y - feed["y"]) <= feed["half"] + check_supply.TOLERANCE_UM):
                return index
        return None

    for line, row in check_supply.read_rows(current_path, check_supply.CURRENT_COLUMNS):
        x0, y0, x1, y1 = (check_supply.number(current_path, line, row[index]) for index in (1, 2, 4, 5))
        amps = abs(check_supply.number(current_path, line, row[6]))
        start, end = inside(row[0], x0, y0), inside(row[3], x1, y1)
        if start == end:
            continue
        if start is not None and end is not None:
            raise MapError(f"{current_path} line {line} joins two feed points")
        feed = feeds[start if start is not None else end]
        feed["amps"] += amps
        feed["resistors"] += 1
    for feed in feeds:
        if feed["resistors"] == 0:
            raise MapError(f"no resistor of {net} leaves the feed point at {feed['x']}, {feed['y']}")
        feed["box"] = (feed["x"] - feed["half"], feed["y"] - feed["half"], feed["x"] + feed["half"], feed["y"] + feed["half"])
    return feeds


def rst_table(header, lines):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(value).ljust(widths[column]) for column, value in enumerate(header)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(str(value).ljust(widths[column]) for column, value in enumerate(line)).rstrip())
    out.append(rule)
    return out


def feed_points(config):
    """The [power] sources of a configuration and of the files that it includes."""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    sources = dict(data.get("power", {}).get("sources", {}))
    includes = data.get("include", [])
    for path in [includes] if isinstance(includes, str) else includes:
        for net, points in feed_points(path).items():
            if net in sources:
                raise MapError(f"{config} and {path} both give {net} feed points")
            sources[net] = points
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder with report.json and ir/")
    parser.add_argument("--config", required=True, help="sign-off configuration with the feed points under [power]")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--pad-lef", action="append", required=True, help="LEF of the pad ring cells and bond pads")
    parser.add_argument("--out-dir", required=True, help="folder of the pictures")
    parser.add_argument("--rst", required=True, help="section to write")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    out_dir = pathlib.Path(args.out_dir)
    try:
        def_path, power_mw, corner, supply_v = check_supply.read_report(run)
        report = __import__("json").loads((run / "report.json").read_text())
        pad_mw = report.get("figures", {}).get("pad_power_mw")
        if not isinstance(pad_mw, (int, float)):
            raise MapError(f"{run}/report.json has no pad_power_mw")
        core_ma = (power_mw - pad_mw) / supply_v
        sources = feed_points(args.config)
        die, design = read_die(def_path)
        pads = pinout.pinout(design)
        lef_layers, lef_vias = check_supply.read_lef(args.lef)
        pad_macros = check_supply.read_macros(args.pad_lef)

        text = [
            ".. Generated by scripts/supply_maps.py (make supply-maps) from the sign-off run's",
            "   report.json and ir/ results; not edited by hand.",
            "",
            f"Peak power {power_mw:.2f} mW at the corner {corner} ({supply_v:g} V), of which "
            f"{pad_mw:.2f} mW in the pad cells' own supplies and {power_mw - pad_mw:.2f} mW, "
            f"{core_ma:.2f} mA, drawn from the core grid. The currents below are at that peak; the "
            f"limits are judged at {check_supply.SCALE} times it against "
            f"{100 * check_supply.DENSITY_SHARE:.0f}% of the technology LEF's DCCURRENTDENSITY.",
            "",
        ]
        for net in check_supply.NETS:
            if net not in sources:
                raise MapError(f"{args.config} gives {net} no feed points")
            wires, _, _, ring = check_supply.read_def(def_path, net, lef_vias, pad_macros)
            feeds = pad_currents(run / "ir" / f"{net}.current.csv", net, sources[net], wires, pads)
            total_ma = 1000.0 * sum(feed["amps"] for feed in feeds)
            if abs(total_ma - core_ma) > BALANCE * core_ma:
                raise MapError(f"the {net} pads carry {total_ma:.3f} mA and the core grid draws {core_ma:.3f} mA")
            cells, columns, rows, pins = drop_map(run / "ir" / f"{net}.voltage.csv", net, supply_v, die)
            worst_v = max(cells.values())
            image = out_dir / f"drop_{net}.png"
            picture(image, net, cells, columns, rows, die, worst_v, [feed["box"] for feed in feeds], ring)
            drop_v, drop_pct, worst_at, items, _, _ = check_supply.check_net(
                run, net, lef_layers, lef_vias, pad_macros, def_path, supply_v)

            title = f"{net}: drop and currents"
            text += [title, "^" * len(title), ""]
            text.append(f"Worst static drop {1000 * drop_v:.2f} mV at {worst_at}, {100 * drop_v / supply_v:.3f}% of "
                        f"{supply_v:g} V at the peak and {drop_pct:.3f}% at {check_supply.SCALE} times, over "
                        f"{pins} supply pins. The map shows the worst pin drop in each {PIXEL_UM:g} um square, "
                        f"from 0 to {1000 * worst_v:.2f} mV; the white squares are the feed points in the pads' "
                        "connections, the white outlines the die and the core ring.")
            text += ["", f".. image:: {image.name}", f"   :alt: static drop map of {net}", f"   :width: 60%", ""]
            lines = []
            for feed in sorted(feeds, key=lambda feed: (feed["pad"]["side"], feed["pad"]["order"])):
                pad = feed["pad"]
                lines.append((f"``{pad['name']}``", pad["side"], pad["order"], pad["master"],
                              f"{1000 * feed['amps']:.2f}", f"{1000 * check_supply.SCALE * feed['amps']:.2f}",
                              f"{100 * feed['amps'] * 1000 / total_ma:.1f}"))
            lines.append(("total", "", "", "", f"{total_ma:.2f}", f"{check_supply.SCALE * total_ma:.2f}", "100.0"))
            text += [f"Current of each {net} pad, through its connection to the core ring:", ""]
            text += rst_table(("Pad", "Side", "Order", "Cell", "mA", f"mA x{check_supply.SCALE}", "Share (%)"), lines)
            text += ["", f"Worst item of each kind at {check_supply.SCALE} times the peak:", ""]
            lines = []
            kinds = collections.Counter(item[1] for item in items)
            for kind in KINDS:
                of_kind = [item for item in items if item[1] == kind]
                if not of_kind:
                    raise MapError(f"no {kind} of {net} was judged")
                ratio, _, layer, size, (x, y), current_ma, allowed = max(of_kind)
                lines.append((kind, kinds[kind], layer, size, f"{x:.2f}, {y:.2f}", f"{current_ma:.3f}",
                              f"{allowed:.3f}", f"{100 * ratio:.1f}"))
            text += rst_table(("Kind", "Judged", "Layer", "Size", "x, y (um)", "mA", "Allowed mA", "Share (%)"), lines)
            text.append("")
            print(f"{net}: {len(feeds)} pads carry {total_ma:.2f} mA (core grid {core_ma:.2f} mA); "
                  f"worst drop {1000 * worst_v:.2f} mV; {image}")
        pathlib.Path(args.rst).write_text("\n".join(text))
    except (OSError, KeyError, ValueError, MapError, check_supply.CheckError, pinout.PinoutError,
            tomllib.TOMLDecodeError) as error:
        print(f"SUPPLY MAPS FAIL: {error}")
        return 1
    print(f"wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

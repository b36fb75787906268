#!/usr/bin/env python3
"""The kit's antenna deck made stricter at run time, and its report read.

derive: the kit's antenna deck judges every gate against the limit with a
diode (Ant.e) as soon as a diode joins its net at any metal. A diode that
only a higher metal joins does not protect the gate while the lower metals
are etched. The derived deck evaluates the diode at each step of the
cumulative ratio with the connectivity of that step: a ratio counts as zero
only where the diode is already joined, and every gate is then held to the
limit without a diode (Ant.b). The copy is written into the build folder;
nothing of the kit is kept in the project.

report: reads the report database of a run and lists its markers. A missing,
empty or unreadable report fails; so does any marker.
"""
import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

# each edit must match exactly once in the kit's deck
EDITS = [
    # the deck finds its rule values beside itself, so the copy names the kit's folder
    ("rule value folder", re.compile(r"^(\s*)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)\s*$", re.MULTILINE),
     lambda match, kit_dir: f"{match.group(1)}script_dir = '{kit_dir}'"),
    # the diode joins each ratio's evaluation at the connectivity of that step
    ("diode at each step", re.compile(r"\{ var => eval\(layer\.to_s\) \},"),
     lambda match, kit_dir: "{ 'd' => diode, var => eval(layer.to_s) },"),
    ("ratio without a joined diode", re.compile(r"\"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)\""),
     lambda match, kit_dir: "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    # no gate is judged against the limit with a diode
    ("no diode flag", re.compile(r"\"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)\""),
     lambda match, kit_dir: "\"put('has_diode', 0)\""),
]


FIRST_RULE = "Ant.a"
LAST_RULE = "Ant.i"


class AntennaError(Exception):
    pass


def derive(kit_deck, out):
    kit_deck = pathlib.Path(kit_deck)
    text = kit_deck.read_text()
    kit_dir = str(kit_deck.resolve().parent)
    for name, pattern, replacement in EDITS:
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            raise AntennaError(f"the edit '{name}' matches {len(matches)} times in {kit_deck}, not once")
        text = pattern.sub(lambda match: replacement(match, kit_dir), text)
    out = pathlib.Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(f"# derived from {kit_deck} by scripts/strict_antenna.py; not for editing\n" + text)
    print(f"derived {out} from {kit_deck} with {len(EDITS)} edits")


def report(database, log):
    # the deck writes nothing at its end, so its last rule stands for it
    if not pathlib.Path(log).is_file() or f"Executing rule {LAST_RULE}" not in pathlib.Path(log).read_text(errors="replace"):
        raise AntennaError(f"{log} does not show the run reaching its last rule, {LAST_RULE}")
    try:
        root = ElementTree.parse(database).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise AntennaError(f"cannot read {database} ({error})")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise AntennaError(f"{database} is not a report database with categories and items")
    descriptions = {}
    for category in root.find("categories").iter("category"):
        name = category.findtext("name")
        if name is None:
            raise AntennaError(f"a category of {database} has no name")
        descriptions[name.strip("'")] = (category.findtext("description") or "").strip("'")
    missing = [rule for rule in (FIRST_RULE, LAST_RULE) if rule not in descriptions]
    if missing:
        raise AntennaError(f"{database} has no category {', '.join(missing)}")
    counts = {}
    markers = []
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in descriptions:
            raise AntennaError(f"a marker of {database} names the unknown category '{category}'")
        counts[category] = counts.get(category, 0) + 1
        values = [value.text or "" for value in item.iter("value")]
        ratios = [float(match.group(1)) for value in values for match in [re.search(r"ratio\S*\] float: (\S+)", value)] if match]
        where = next((value for value in values if value.startswith("polygon:")), "no polygon")
        markers.append(f"  {category} at {where}" + (f", largest single ratio {max(ratios):.1f}" if ratios else ""))
    print(f"{database}: {len(descriptions)} rules, {sum(counts.values())} markers")
    for category, count in sorted(counts.items()):
        print(f"  {category}: {count} ({descriptions[category]})")
    for line in markers[:20]:
        print(line)
    return sum(counts.values())


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    derive_parser = commands.add_parser("derive")
    derive_parser.add_argument("--kit-deck", required=True)
    derive_parser.add_argument("--out", required=True)
    report_parser = commands.add_parser("report")
    report_parser.add_argument("database")
    report_parser.add_argument("--log", required=True, help="log of the run that wrote the database")
    args = parser.parse_args()
    try:
        if args.command == "derive":
            derive(args.kit_deck, args.out)
            return 0
        markers = report(args.database, args.log)
    except (OSError, AntennaError) as error:
        print(f"ANTENNA FAIL: {error}")
        return 1
    if markers:
        print(f"ANTENNA FAIL: {markers} markers")
        return 1
    print("ANTENNA PASS: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())

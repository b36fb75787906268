#!/usr/bin/env python3
"""Hold the hand-off netlist with supply pins against the one without them.

Both must have the same instances of the same cells with the same signal
connections. The supply netlist must add only the ports IOVDD, IOVSS, VDD and
VSS, and every instance must join each of its supply pins to its rail: vdd and
vddarray to VDD, vss to VSS, iovdd to IOVDD and iovss to IOVSS, in any case and
with or without the macros' trailing '!'. An instance without a supply pin
fails.

usage: check_pg_netlist.py NETLIST.v SUPPLY_NETLIST.v
"""
import collections
import re
import sys

RAILS = {"vdd": "VDD", "vddarray": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
SUPPLY_PORTS = {"IOVDD", "IOVSS", "VDD", "VSS"}
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({NAME})\s*({NAME})\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(rf"\.\s*({NAME})\s*\(\s*([^()]*?)\s*\)")


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path} ({error})")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.DOTALL)
    if len(modules) != 1:
        raise NetlistError(f"{path} holds {len(modules)} modules, not one")
    _, _, body = modules[0]
    ports = set()
    instances = {}
    # statements end at a semicolon outside an escaped name
    for statement in re.findall(r"(?:\\\S+\s|[^;\\])+;", body):
        statement = statement.strip()[:-1]
        keyword = statement.split(None, 1)[0] if statement.split() else ""
        if keyword in ("input", "output", "inout"):
            declared = re.sub(r"^\w+\s*(\[[^]]*\])?", "", statement)
            ports.update(clean(name) for name in declared.split(","))
            continue
        if keyword in ("wire", "assign", "supply0", "supply1", "tri") or not statement:
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise NetlistError(f"{path}: cannot read the statement '{statement[:80]}'")
        master, name, body_text = clean(match.group(1)), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in CONNECTION.findall(body_text):
            pins[clean(pin)] = clean(net)
        if name in instances:
            raise NetlistError(f"{path}: instance {name} appears twice")
        instances[name] = (master, pins)
    if not instances:
        raise NetlistError(f"{path} has no instance")
    return ports, instances


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    failures = []
    try:
        ports, instances = read(sys.argv[1])
        supply_ports, supply_instances = read(sys.argv[2])
    except NetlistError as error:
        print(f"SUPPLY NETLIST FAIL: {error}")
        return 1

    if supply_ports - ports != SUPPLY_PORTS or ports - supply_ports:
        failures.append(f"ports added {sorted(supply_ports - ports)}, lost {sorted(ports - supply_ports)}")
    if set(instances) != set(supply_instances):
        failures.append(f"{len(set(instances) - set(supply_instances))} instances only in {sys.argv[1]}, "
                        f"{len(set(supply_instances) - set(instances))} only in {sys.argv[2]}")
    joined = collections.Counter()
    for name in sorted(set(instances) & set(supply_instances)):
        master, pins = instances[name]
        supply_master, supply_pins = supply_instances[name]
        if master != supply_master:
            failures.append(f"{name} is {master} and {supply_master}")
            continue
        rails = {pin: net for pin, net in supply_pins.items() if pin.rstrip("!").lower() in RAILS}
        signals = {pin: net for pin, net in supply_pins.items() if pin not in rails}
        if signals != pins:
            failures.append(f"{name} ({master}) has other signal connections in the supply netlist")
        if not rails:
            failures.append(f"{name} ({master}) has no supply pin")
        for pin, net in sorted(rails.items()):
            want = RAILS[pin.rstrip("!").lower()]
            if net != want:
                failures.append(f"{name} ({master}) has its {pin} pin on {net}, not {want}: {want} on {net}")
            joined[(pin, net)] += 1

    print(f"{sys.argv[2]}: {len(supply_instances)} instances, ports {len(supply_ports)} "
          f"({len(supply_ports - ports)} supply ports added)")
    print("supply pins joined: " + ", ".join(f"{pin}->{net} {count}" for (pin, net), count in sorted(joined.items())))
    if failures:
        for failure in failures[:20]:
            print(f"SUPPLY NETLIST FAIL: {failure}")
        print(f"SUPPLY NETLIST FAIL: {len(failures)} problems")
        return 1
    print("SUPPLY NETLIST PASS: same instances and signal connections, every supply pin on its rail")
    return 0


if __name__ == "__main__":
    sys.exit(main())

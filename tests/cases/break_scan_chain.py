#!/usr/bin/env python3
"""Break the scan chains of a netlist, which the scan shift simulation must reject."""
import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.DOTALL)
OUTPUTS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "p2c"}


def plain(name):
    return name.replace("\\", "").strip()


def read_instances(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances[name] = {"cell": cell, "pins": pins, "span": match.span(3)}
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    return instances, drivers


# flops from scan input to scan output, traced back from the last one
def trace(instances, drivers, last):
    order = [last]
    name = last
    while True:
        net = instances[name]["pins"].get("SCD")
        while True:
            driver = drivers.get(net)
            if driver is None:
                sys.exit(f"scan net {net} has no driver")
            pins = instances[driver]["pins"]
            if "SCD" in pins:
                break
            if "p2c" in pins:
                return list(reversed(order))
            inputs = [pin for pin in ("D", "A") if pin in pins]
            if not inputs:
                sys.exit(f"scan path runs into {driver} ({instances[driver]['cell']})")
            net = pins[inputs[0]]
        order.append(driver)
        name = driver


def reconnect(text, instance, net):
    start, end = instance["span"]
    body = text[start:end]
    # an escaped name ends at white space
    if net.startswith("\\"):
        net += " "
    body, count = re.subn(r"\.SCD\(\s*.*?\s*\)", lambda match: f".SCD({net})", body, count=1, flags=re.DOTALL)
    if count != 1:
        sys.exit("no SCD pin to reconnect")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["cut", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    record = json.load(open(args.chains))
    instances, drivers = read_instances(text)
    chains = [trace(instances, drivers, plain(chain["last"])) for chain in record["chains"]]
    for chain, order in zip(record["chains"], chains):
        if len(order) != chain["length"]:
            sys.exit(f"chain {chain['index']} traced to {len(order)} flops, the record says {chain['length']}")

    # Edits are made from the end of the file backwards, so that earlier spans stay valid.
    if args.kind == "cut":
        victim = chains[4][len(chains[4]) // 2]
        edits = [(instances[victim], "1'b0")]
        summary = f"chain 4 cut at flop {len(chains[4]) // 2}, {victim}"
    else:
        first, second = chains[2][100], chains[7][300]
        first_net = instances[first]["pins"]["SCD"]
        second_net = instances[second]["pins"]["SCD"]
        edits = [(instances[first], second_net), (instances[second], first_net)]
        summary = f"scan inputs of flop 100 of chain 2 ({first}) and flop 300 of chain 7 ({second}) swapped"
    for instance, net in sorted(edits, key=lambda edit: edit[0]["span"][0], reverse=True):
        text = reconnect(text, instance, net)
    open(args.out, "w").write(text)
    print(summary)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy of a supply netlist with the first cell's VDD pin on VSS.

usage: swap_supply_pin.py SUPPLY_NETLIST.v OUT.v
"""
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    text = open(sys.argv[1]).read()
    if ".VDD(VDD)" not in text:
        print(f"no .VDD(VDD) connection in {sys.argv[1]}")
        return 1
    open(sys.argv[2], "w").write(text.replace(".VDD(VDD)", ".VDD(VSS)", 1))
    print(f"wrote {sys.argv[2]} with the first VDD pin on VSS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

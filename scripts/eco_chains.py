#!/usr/bin/env python3
"""Chain record of a layout whose change stitched spare flops into the chains.

Each chain of the frozen layout's record is traced through the changed
netlist (scripts/scan_order.py), and its length and end flops are taken from
the trace. The only flops that may join are the stitched ones that the change
lists, one name a line, and the chains' ports stay as they were.

usage: eco_chains.py --chains scan_chains.json --netlist maesteg.v --stitched scan_stitch.txt --out scan_chains.json
"""
import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_pg_netlist  # noqa: E402
import scan_order  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitched", required=True, help="lines of: register before, stitched flops, register after")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        record = json.loads(pathlib.Path(args.chains).read_text())
        stitched = set()
        for line in pathlib.Path(args.stitched).read_text().splitlines():
            names = line.split()
            if len(names) < 3:
                raise ValueError(f"{args.stitched}: unread line {line!r}")
            stitched.update(name.replace("\\", "") for name in names[1:-1])
        ports, instances = check_pg_netlist.read(args.netlist)
        drivers = {}
        loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                (drivers if pin in scan_order.OUTPUT_PINS else loads).setdefault(net, []).append((name, pin))
        found = set()
        for chain in record["chains"]:
            flops, _, _ = scan_order.trace(chain, ports, instances, drivers, loads)
            names = [name for name, _ in flops]
            spares = {name for name in names if name.startswith("spare_")}
            if spares - stitched:
                raise scan_order.TraceError(f"chain {chain['index']} holds unlisted spare flops {sorted(spares - stitched)}")
            found |= spares
            chain["length"] = len(names)
            chain["last"] = names[0]
            chain["first"] = names[-1]
        if found != stitched:
            raise scan_order.TraceError(f"stitched flops in no chain: {sorted(stitched - found)}")
        record["flops"] = sum(chain["length"] for chain in record["chains"])
        pathlib.Path(args.out).write_text(json.dumps(record, indent=2) + "\n")
    except (OSError, ValueError, KeyError, scan_order.TraceError, check_pg_netlist.NetlistError) as error:
        print(f"ECO CHAINS FAIL: {error}")
        return 1
    print(f"ECO CHAINS PASS: {len(record['chains'])} chains, {record['flops']} flops, {len(stitched)} stitched; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

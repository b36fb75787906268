#!/usr/bin/env python3
"""Order of every scan chain, traced through the netlist.

Each chain is traced backwards from its scan output port: through the output
pad, buffers and inverters, to a scan flop's Q, from the flop to the net on
its SCD pin, through lock-up latches, and so on until an input pad whose pad
pin is the chain's scan input. Any other cell on the way fails the trace. The
lengths and end flops must match the chain record that the layout flow wrote.

The output lists, for each chain, its flops from the one shifted out first
(position 1, next to the scan output) to the one shifted out last (next to
the scan input), with the number of inversions between the
flop and the scan output.

usage: scan_order.py --netlist maesteg.v --chains scan_chains.json --out scan_order.txt
"""
import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_pg_netlist  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "p2c", "GCLK", "pad"}


class TraceError(Exception):
    pass


def trace(chain, ports, instances, drivers, loads):
    scan_in, scan_out = chain["scan_in"], chain["scan_out"]
    if scan_out.split("[")[0] not in ports or scan_in.split("[")[0] not in ports:
        raise TraceError(f"chain {chain['index']}: port {scan_out} or {scan_in} is not in the netlist")
    pads = [name for name, pin in loads.get(scan_out, []) if pin == "pad"] + \
        [name for name, pin in drivers.get(scan_out, []) if pin == "pad"]
    if len(pads) != 1:
        raise TraceError(f"chain {chain['index']}: {len(pads)} pads on {scan_out}")
    net = instances[pads[0]][1].get("c2p")
    if net is None:
        raise TraceError(f"chain {chain['index']}: pad {pads[0]} of {scan_out} has no c2p pin")
    flops = []
    latches = 0
    inversions = 0
    seen = set()
    while True:
        driven = drivers.get(net, [])
        if len(driven) != 1:
            raise TraceError(f"chain {chain['index']}: net {net} has {len(driven)} drivers")
        name, pin = driven[0]
        if name in seen:
            raise TraceError(f"chain {chain['index']}: the trace returns to {name}")
        seen.add(name)
        master, pins = instances[name]
        if master.startswith("sg13g2_sdf"):
            flops.append((name, inversions + (1 if pin == "Q_N" else 0)))
            inversions += 1 if pin == "Q_N" else 0
            net = pins.get("SCD")
        elif master.startswith("sg13g2_dllrq"):
            latches += 1
            net = pins.get("D")
        elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins.get("A")
        elif master.startswith("sg13g2_inv_"):
            inversions += 1
            net = pins.get("A")
        elif master == "sg13g2_IOPadIn" and pin == "p2c":
            if pins.get("pad") != scan_in:
                raise TraceError(f"chain {chain['index']} starts at {pins.get('pad')}, not at {scan_in}")
            break
        else:
            raise TraceError(f"chain {chain['index']}: {name} ({master}) pin {pin} lies on the chain")
        if net is None:
            raise TraceError(f"chain {chain['index']}: {name} ({master}) has no scan data pin connected")
    return flops, latches, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.json written by the layout flow")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        record = json.loads(pathlib.Path(args.chains).read_text())
        chains = record["chains"]
        ports, instances = check_pg_netlist.read(args.netlist)
        drivers = {}
        loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                (drivers if pin in OUTPUT_PINS else loads).setdefault(net, []).append((name, pin))
        lines = [f"# scan chain order of {pathlib.Path(args.netlist).name}, traced by scripts/scan_order.py",
                 "# position 1 is shifted out first; inversions count from the flop to the scan output",
                 "# chain position instance inversions"]
        total = 0
        for chain in chains:
            flops, latches, inversions = trace(chain, ports, instances, drivers, loads)
            first = chain["first"].replace("\\", "")
            last = chain["last"].replace("\\", "")
            if len(flops) != chain["length"]:
                raise TraceError(f"chain {chain['index']} holds {len(flops)} flops, its record {chain['length']}")
            if flops[0][0] != last or flops[-1][0] != first:
                raise TraceError(f"chain {chain['index']} runs from {flops[-1][0]} to {flops[0][0]}, "
                                 f"its record from {first} to {last}")
            lines.append(f"# chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, {len(flops)} flops, "
                         f"{latches} lock-up latches, {inversions} inversions in all")
            lines += [f"{chain['index']} {position} {name} {inverted}"
                      for position, (name, inverted) in enumerate(flops, start=1)]
            total += len(flops)
            print(f"chain {chain['index']}: {len(flops)} flops, {latches} lock-up latches, {inversions} inversions")
        pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    except (OSError, ValueError, KeyError, TraceError, check_pg_netlist.NetlistError) as error:
        print(f"SCAN ORDER FAIL: {error}")
        return 1
    print(f"SCAN ORDER PASS: {len(chains)} chains, {total} flops, as the chain record gives them; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

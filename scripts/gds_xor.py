#!/usr/bin/env python3
"""XOR two layouts layer by layer and hold the differences to the named layers.

usage: gds_xor.py A.gds B.gds LAYER...   (no LAYER: the layouts must be equal)
"""
import sys

import klayout.db as db

# IHP SG13G2 drawing layers of the metal stack, by GDS layer number
NAMES = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
         66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def flat(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    first, second = flat(sys.argv[1]), flat(sys.argv[2])
    expected = set(sys.argv[3:])
    unknown = expected - set(NAMES.values())
    if unknown:
        sys.exit(f"unknown layers: {' '.join(sorted(unknown))}")
    keys = {(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()}
    # hierarchical regions, so that cells alike on both sides cancel without flattening
    store = db.DeepShapeStore()
    store.threads = 4
    differing = set()
    print(f"{'layer':<16} {'polygons':>8} {'area um2':>10}")
    for number, datatype in sorted(keys):
        regions = []
        for layout in (first, second):
            index = layout.find_layer(number, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index), store)
            regions.append(region)
        xor = regions[0] ^ regions[1]
        if xor.is_empty():
            continue
        name = f"{NAMES.get(number, number)}/{datatype}"
        differing.add(NAMES.get(number, str(number)))
        area = xor.area() * first.dbu * first.dbu
        print(f"{name:<16} {xor.count():>8} {area:>10.4f}")
    if not differing:
        print("no layer differs")
    unexpected = differing - expected
    missing = expected - differing
    if unexpected or missing:
        if unexpected:
            print(f"XOR FAIL: differs in {' '.join(sorted(unexpected))}, not named")
        if missing:
            print(f"XOR FAIL: no difference in {' '.join(sorted(missing))}")
        return 1
    if differing:
        print(f"XOR PASS: {' '.join(sorted(differing))} alone differs")
    else:
        print("XOR PASS: the layouts are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import sys
import time

import klayout.db as db

# sky130 GDS layers that a metal-only change may touch: mcon and every datatype of met1 to met5, which hold
# the vias via to via4 as datatype 44 of the metal below.
MCON = (67, 44)
METAL_LAYERS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
DATATYPES = {20: "drawing", 44: "via", 16: "pin", 5: "label", 28: "fill"}


def layer_name(layer, datatype):
    if (layer, datatype) == MCON:
        return "mcon"
    if layer == 67:
        return f"li1.{DATATYPES.get(datatype, datatype)}"
    if layer in METAL_LAYERS:
        if datatype == 44:
            return "via" if layer == 68 else f"via{layer - 67}"
        return f"{METAL_LAYERS[layer]}.{DATATYPES.get(datatype, datatype)}"
    return f"{layer}/{datatype}"


def may_change(layer, datatype):
    return (layer, datatype) == MCON or layer in METAL_LAYERS


def read(path):
    if not os.path.isfile(path):
        print(f"FAIL  no GDS {path}")
        sys.exit(1)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL  {path} has {len(tops)} top cells")
        sys.exit(1)
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


LAYOUTS = {}


def xor_count(task):
    """Polygons and text places that differ on one layer over the whole die, on the hierarchy."""
    key, threads = task
    store = db.DeepShapeStore()
    store.threads = threads
    regions = []
    texts = []
    for side in ("base", "respin"):
        layout, top, layers = LAYOUTS[side]
        regions.append(db.Region(top.begin_shapes_rec(layers[key]), store))
        texts.append(db.Texts(top.begin_shapes_rec(layers[key]), store).polygons(1))
    polygons = (regions[0] ^ regions[1]).merged().count()
    labels = (texts[0] ^ texts[1]).merged().count()
    return key, polygons, labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    start = time.time()
    base = read(options.base)
    respin = read(options.respin)
    failures = 0
    if base[1].name != respin[1].name:
        print(f"FAIL  top cells {base[1].name} and {respin[1].name} differ")
        failures += 1

    keys = sorted(set(base[2]) | set(respin[2]))
    checked = [key for key in keys if not may_change(*key)]
    if not checked:
        print("FAIL  no layer below mcon in the GDS")
        sys.exit(1)
    present = []
    for key in keys:
        if key not in base[2] or key not in respin[2]:
            side = "base" if key not in base[2] else "respin"
            print(f"FAIL  {layer_name(*key)} ({key[0]}/{key[1]}) missing from the {side} GDS")
            failures += 1
        else:
            present.append(key)

    # Layers go to worker processes that share both layouts from the fork.
    LAYOUTS["base"] = base
    LAYOUTS["respin"] = respin
    context = multiprocessing.get_context("fork")
    with context.Pool(options.workers) as pool:
        results = pool.map(xor_count, [(key, options.threads) for key in present], chunksize=1)
    for key, polygons, texts in results:
        if may_change(*key):
            verdict = "info"
        elif polygons or texts:
            verdict = "FAIL"
            failures += 1
        else:
            verdict = "pass"
        print(f"{verdict:5s} {layer_name(*key):16s} {key[0]:3d}/{key[1]:<3d} {polygons:8d} shapes {texts:6d} texts differ")

    print(f"{len(checked)} layers below mcon compared, {len(keys) - len(checked)} metal and via layers listed, "
          f"{time.time() - start:.0f} s")
    if failures:
        print(f"layer XOR: {failures} failed")
        sys.exit(1)
    print("layer XOR: no change below mcon")


if __name__ == "__main__":
    main()

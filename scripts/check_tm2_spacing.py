#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)


def read_layer(path, layer):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    layer_map.map(db.LayerInfo(*layer), 0)
    options.set_layer_map(layer_map, False)
    layout.read(path, options)
    return layout


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise ValueError(f"no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells; name one")
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this, um")
    parser.add_argument("--space", type=float, default=5.0, help="least space to them, um")
    parser.add_argument("--run", type=float, default=50.0, help="over parallel runs longer than this, um")
    parser.add_argument("--require-shapes", action="store_true",
                        help="fail where the layout has no TopMetal2 at all")
    arguments = parser.parse_args()

    try:
        layout = read_layer(arguments.gds, TOP_METAL2)
        cell = top_cell(layout, arguments.top)
    except (RuntimeError, ValueError) as error:
        print(f"check-tm2-spacing: {arguments.gds}: {error}")
        print("check-tm2-spacing: FAIL")
        return 1

    def dbu(value):
        return int(round(value / layout.dbu))

    index = layout.find_layer(db.LayerInfo(*TOP_METAL2))
    metal = db.Region()
    if index is not None:
        metal = db.Region(cell.begin_shapes_rec(index))
        metal.merge()

    # Wide parts are what survives shrinking by half the width threshold, so
    # a line of exactly the threshold is not wide. A spacing fault is a
    # long, close pair of edges of which one lies on a wide part.
    half = dbu(arguments.width / 2)
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()
    close = metal.space_check(dbu(arguments.space), False, db.Metrics.Euclidian, None,
                              dbu(arguments.run) + 1, None)
    pairs = db.EdgePairs()
    for pair in close.each():
        if any((db.Edges([edge]) & wide_edges).length() > 0 for edge in (pair.first, pair.second)):
            pairs.insert(pair)

    print(f"{cell.name}: {metal.count()} TopMetal2 shapes, {wide.count()} wide parts, "
          f"{pairs.count()} places under {arguments.space} um beside a line wider than "
          f"{arguments.width} um over more than {arguments.run} um")
    for number, pair in enumerate(pairs.each()):
        if number == 20:
            print(f"  and {pairs.count() - 20} more")
            break
        box = pair.bbox()
        print(f"  ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to "
              f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) um, "
              f"space {pair.distance() * layout.dbu:.3f} um")

    faults = []
    if pairs.count():
        faults.append(f"{pairs.count()} TM2.bR spacing faults")
    if arguments.require_shapes and metal.is_empty():
        faults.append("no TopMetal2 shapes, where the supply grid should have them")
    for fault in faults:
        print(f"check-tm2-spacing: {cell.name}: {fault}")
    print(f"check-tm2-spacing: {cell.name} {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

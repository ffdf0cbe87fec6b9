#!/usr/bin/env python3
import argparse
import os
import sys

# READING
# Only what the chip's floorplan rests on is compared: the macro's size and
# class, and each pin's direction, use and port shapes. Antenna figures
# follow the layout and may change. A comparison of two different macros
# (--pair) also lists their other statements and obstructions.

EPSILON = 1e-6


def read_lef(path):
    if not os.path.isfile(path):
        sys.exit(f"compare-lef: no LEF {path}")
    macros = {}
    macro = pin = None
    layer = None
    obstruction = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro = macros.setdefault(words[1], {"size": None, "class": None, "pins": {}, "statements": {},
                                                 "obstructions": {}})
        elif macro is None:
            continue
        elif key == "SIZE" and pin is None:
            macro["size"] = (words[1], words[3])
        elif key == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif key in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and pin is None and not obstruction:
            macro["statements"][key] = " ".join(words[1:])
        elif key == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        elif key == "OBS":
            obstruction = True
        elif key == "END" and obstruction and len(words) == 1:
            obstruction = False
        elif obstruction and key == "LAYER":
            layer = words[1]
        elif obstruction and key == "RECT":
            if len(words) != 5:
                sys.exit(f"compare-lef: {path}:{number}: unread RECT line")
            macro["obstructions"].setdefault(layer, []).append(tuple(float(value) for value in words[1:]))
        elif key == "END" and pin is not None and len(words) > 1:
            pin = None
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif pin is not None and key == "LAYER":
            layer = words[1]
        elif pin is not None and key == "RECT":
            if len(words) != 5:
                sys.exit(f"compare-lef: {path}:{number}: unread RECT line")
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:])))
        elif key == "END" and len(words) > 1 and words[1] in macros:
            macro = None
    if not macros:
        sys.exit(f"compare-lef: {path} holds no macro")
    return macros


# RELEASE AGAINST RELEASE
# Every difference of size, class or pins is a fault.
def compare_releases(reference, candidate):
    faults = []
    for name, old in reference.items():
        new = candidate.get(name)
        if new is None:
            faults.append(f"macro {name} is missing")
            continue
        for key in ("size", "class"):
            if old[key] != new[key]:
                faults.append(f"{name}: {key} {old[key]} became {new[key]}")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in new["pins"]:
                faults.append(f"{name}: pin {pin} is missing")
            elif pin not in old["pins"]:
                faults.append(f"{name}: pin {pin} is new")
            else:
                a, b = old["pins"][pin], new["pins"][pin]
                for key in ("direction", "use"):
                    if a[key] != b[key]:
                        faults.append(f"{name}: pin {pin} {key} {a[key]} became {b[key]}")
                if sorted(a["shapes"]) != sorted(b["shapes"]):
                    faults.append(f"{name}: pin {pin} shapes differ")
    for name in set(candidate) - set(reference):
        faults.append(f"macro {name} is new")
    return faults


# ONE MACRO AGAINST ANOTHER
# Size, statements, obstructions and pin shapes may differ and are listed.
# A pin that is missing or new, changes direction or use, leaves its edge or
# passes another pin along it is a fault.
def edge_of(shapes, size):
    width, height = size
    edges = set()
    for layer, (x0, y0, x1, y1) in shapes:
        if abs(x0) < EPSILON:
            edges.add("west")
        if abs(x1 - width) < EPSILON:
            edges.add("east")
        if abs(y0) < EPSILON:
            edges.add("south")
        if abs(y1 - height) < EPSILON:
            edges.add("north")
    return edges


def position(edge, shapes):
    centres = [((x0 + x1) / 2, (y0 + y1) / 2) for layer, (x0, y0, x1, y1) in shapes]
    index = 1 if edge in ("west", "east") else 0
    return sum(centre[index] for centre in centres) / len(centres)


def shift_of(old, new):
    """The one offset that takes every old shape to a new one, if there is one."""
    if len(old) != len(new) or not old:
        return None
    old, new = sorted(old), sorted(new)
    dx = new[0][1][0] - old[0][1][0]
    dy = new[0][1][1] - old[0][1][1]
    for (layer_a, a), (layer_b, b) in zip(old, new):
        if layer_a != layer_b or any(abs(b[i] - a[i] - (dx, dy)[i % 2]) > EPSILON for i in range(4)):
            return None
    return dx, dy


def shapes_text(shapes):
    return ", ".join(f"{layer} ({x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f})" for layer, (x0, y0, x1, y1) in sorted(shapes))


def compare_macros(old_name, old, new_name, new):
    notes = []
    faults = []
    if old["class"] != new["class"]:
        faults.append(f"class {old['class']} became {new['class']}")
    if old["size"] != new["size"]:
        notes.append(f"size {old['size'][0]} x {old['size'][1]} became {new['size'][0]} x {new['size'][1]} um")
    for key in sorted(set(old["statements"]) | set(new["statements"])):
        if old["statements"].get(key) != new["statements"].get(key):
            notes.append(f"{key} {old['statements'].get(key, 'absent')} became {new['statements'].get(key, 'absent')}")
    for layer in sorted(set(old["obstructions"]) | set(new["obstructions"])):
        a = sorted(old["obstructions"].get(layer, []))
        b = sorted(new["obstructions"].get(layer, []))
        if a != b:
            removed = [(layer, box) for box in sorted(set(a) - set(b))]
            added = [(layer, box) for box in sorted(set(b) - set(a))]
            notes.append(f"obstruction on {layer}: {len(a)} rectangles became {len(b)}; "
                         f"removed {shapes_text(removed) or 'none'}; added {shapes_text(added) or 'none'}")

    old_size = tuple(float(value) for value in old["size"])
    new_size = tuple(float(value) for value in new["size"])
    edges = {}
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        if pin not in new["pins"]:
            faults.append(f"pin {pin} is missing")
            continue
        if pin not in old["pins"]:
            faults.append(f"pin {pin} is new")
            continue
        a, b = old["pins"][pin], new["pins"][pin]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                faults.append(f"pin {pin} {key} {a[key]} became {b[key]}")
        if sorted(a["shapes"]) == sorted(b["shapes"]):
            continue
        shift = shift_of(a["shapes"], b["shapes"])
        if shift is not None:
            notes.append(f"pin {pin} moved by ({shift[0]:+.3f}, {shift[1]:+.3f}) um")
        else:
            removed = sorted(set(a["shapes"]) - set(b["shapes"]))
            added = sorted(set(b["shapes"]) - set(a["shapes"]))
            notes.append(f"pin {pin}: {len(a['shapes'])} shapes became {len(b['shapes'])}; "
                         f"removed {shapes_text(removed) or 'none'}; added {shapes_text(added) or 'none'}")
        layers_a = sorted({layer for layer, _ in a["shapes"]})
        layers_b = sorted({layer for layer, _ in b["shapes"]})
        if layers_a != layers_b:
            notes.append(f"pin {pin} layer {' '.join(layers_a)} became {' '.join(layers_b)}")

    # Edges and order of the signal pins
    for pin in sorted(set(old["pins"]) & set(new["pins"])):
        a, b = old["pins"][pin], new["pins"][pin]
        if a["use"] in ("POWER", "GROUND") or not a["shapes"] or not b["shapes"]:
            continue
        wanted = edge_of(a["shapes"], old_size)
        found = edge_of(b["shapes"], new_size)
        if len(wanted) != 1 or found != wanted:
            faults.append(f"pin {pin} on {'/'.join(sorted(found)) or 'no edge'}, "
                          f"{'/'.join(sorted(wanted)) or 'no edge'} in {old_name}")
            continue
        edges.setdefault(next(iter(wanted)), []).append(pin)
    for edge, pins in sorted(edges.items()):
        ranks = {}
        for pin in pins:
            ranks.setdefault(round(position(edge, old["pins"][pin]["shapes"]), 3), []).append(pin)
        ordered = [ranks[key] for key in sorted(ranks)]
        for lower, upper in zip(ordered, ordered[1:]):
            last = max(lower, key=lambda pin: position(edge, new["pins"][pin]["shapes"]))
            first = min(upper, key=lambda pin: position(edge, new["pins"][pin]["shapes"]))
            if position(edge, new["pins"][last]["shapes"]) >= position(edge, new["pins"][first]["shapes"]) - EPSILON:
                faults.append(f"pins {last} and {first} changed their order on the {edge} edge")
    counts = ", ".join(f"{len(pins)} {edge}" for edge, pins in sorted(edges.items()))
    return notes, faults, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--pair", nargs=2, metavar=("REFERENCE_MACRO", "CANDIDATE_MACRO"),
                        help="compare one macro with another of a different name, listing every difference")
    args = parser.parse_args()

    reference = read_lef(args.reference)
    candidate = read_lef(args.candidate)
    if args.pair is None:
        faults = compare_releases(reference, candidate)
        for fault in faults:
            print(f"compare-lef: {fault}")
        pins = sum(len(macro["pins"]) for macro in reference.values())
        verdict = "FAIL" if faults else "PASS"
        print(f"compare-lef: {verdict}: {len(reference)} macros, {pins} pins of {args.reference}")
        sys.exit(1 if faults else 0)

    old_name, new_name = args.pair
    for name, macros, path in ((old_name, reference, args.reference), (new_name, candidate, args.candidate)):
        if name not in macros:
            sys.exit(f"compare-lef: {path} holds no macro {name}")
        if macros[name]["size"] is None or macros[name]["class"] is None:
            sys.exit(f"compare-lef: macro {name} of {path} has no SIZE or CLASS")
    notes, faults, counts = compare_macros(old_name, reference[old_name], new_name, candidate[new_name])
    for note in notes:
        print(f"compare-lef: {new_name} against {old_name}: {note}")
    for fault in faults:
        print(f"compare-lef: {new_name} against {old_name}: FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"compare-lef: {verdict}: {new_name} against {old_name}, {len(notes)} differences listed, "
          f"{len(faults)} faults; signal pins by edge of {old_name}: {counts}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

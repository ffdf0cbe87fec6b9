#!/usr/bin/env python3

import argparse
import csv
import hashlib
import os
import re
import sys

import klayout.db as db


class ViewError(Exception):
    pass


def lef_size(path):
    with open(path) as handle:
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.MULTILINE)
    if not found:
        raise ViewError(f"{path}: no SIZE")
    return float(found.group(1)), float(found.group(2))


# The layout holds exactly one top cell of the level's name, whose extent
# is the abstract's outline
def check_gds(path, level, outline):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewError(f"{path}: unreadable ({error})")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ViewError(f"{path}: top cells {tops}, expected {level}")
    box = layout.top_cell().dbbox()
    width, height = outline
    if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
        raise ViewError(f"{path}: extent {box} lies outside the outline {width} by {height} um")
    if box.width() < 0.99 * width or box.height() < 0.99 * height:
        raise ViewError(f"{path}: extent {box} falls short of the outline {width} by {height} um")
    return f"{len(list(layout.top_cell().each_inst()))} instances"


# The file name's corner is the one in the library header
def check_liberty(path):
    found = re.search(r"_(slow|typ|fast)_(\d+)p(\d+)V_(m?\d+)C\.lib$", os.path.basename(path))
    if not found:
        raise ViewError(f"{path}: the name gives no process, voltage and temperature")
    voltage = float(f"{found.group(2)}.{found.group(3)}")
    temperature = float(found.group(4).replace("m", "-"))
    header = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*(-?[\d.]+)\s*;", line)
            if match:
                header[match.group(1)] = float(match.group(2))
            if len(header) == 2:
                break
    if header.get("nom_voltage") != voltage or header.get("nom_temperature") != temperature:
        raise ViewError(f"{path}: header gives {header}, the name {voltage} V and {temperature} C")
    return f"{voltage} V, {temperature} C"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off files and list them in a manifest.")
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--view", nargs=5, action="append", required=True,
                        metavar=("LEVEL", "FILE", "CORNER", "MODE", "SOURCE"),
                        help="a file of the folder and where it came from")
    parser.add_argument("--root", required=True, help="folder that sources are named from")
    arguments = parser.parse_args()

    rows = []
    try:
        for level, name, corner, mode, source in arguments.view:
            path = os.path.join(arguments.folder, level, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise ViewError(f"{path} is missing or empty")
            note = ""
            if name.endswith(".gds"):
                note = check_gds(path, level, lef_size(os.path.join(arguments.folder, level, level + ".lef")))
            elif name.endswith(".lib"):
                note = check_liberty(path)
            rows.append([f"{level}/{name}", os.path.getsize(path), corner, mode,
                         os.path.relpath(source, arguments.root), digest(path)])
            print(f"{level}/{name}: {os.path.getsize(path)} bytes {note}".rstrip())
    except (ViewError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    manifest = os.path.join(arguments.folder, "manifest.csv")
    with open(manifest + ".new", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "corner", "mode", "source", "sha256"])
        writer.writerows(rows)
    os.replace(manifest + ".new", manifest)
    print(f"{manifest}: {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter

# CLASSES BY INSTANCE NAME
# Names as the flow's stages give them. The reset and scan enable trees and
# the top's tile clock branch are named by the calls of build_buffer_tree in
# the place and clock scripts, and drive_port names the buffers of the scan
# outputs. Both the design repair of timing-driven
# placement and the setup repair name their buffers rebuffer, so the stage
# logs tell them apart. Tie cells go by their master.
RESET_TREES = ("reset_tree", "core_reset", "tile_reset")
CLASSES = [
    ("clock tree", re.compile(r"^(clkbuf_.+|clkload\d+|tile_clock(_delay)?(_\d+)*_buffer)$")),
    ("reset tree", re.compile(r"^(%s)(_\d+)*_buffer$|^core_reset_data_buffer$" % "|".join(RESET_TREES))),
    ("scan enable tree", re.compile(r"^scan_enable(_\d+)*_buffer$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|scan_out_\d+_buffer)$")),
    ("repair of slew, load and fanout", re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d+$")),
    ("buffers of rebuffered nets", re.compile(r"^(rebuffer|split)\d+(_\d+)?$")),
    ("resizing and restructuring", re.compile(r"^(remap|clone)\d+$")),
    ("antenna diodes", re.compile(r"^ANTENNA_\d+$")),
]
TIE = "tie cells"
TIE_MASTERS = re.compile(r"^sg13g2_tie(hi|lo)$")
RESIZING = "resizing and restructuring"
OTHER = "other"

# Cells of the synthesized netlist. One that is gone from the final
# database was taken out by the repair that rebuilds logic.
NETLIST_CELL = re.compile(r"^_\d+_$")

FILL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
BLOCK_CLASSES = ("BLOCK", "PAD", "RING", "COVER")

DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS", "STYLES"}


class InputError(Exception):
    pass


def read_lines(path, kind):
    try:
        with open(path, encoding="ascii") as stream:
            return stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {kind} {path}: {error}")


# LEF
def read_lef(path, library):
    macro = None
    site = None
    in_pin = False
    skipping = False
    found = 0
    for number, line in enumerate(read_lines(path, "LEF"), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if skipping:
            skipping = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            skipping = True
        elif words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            in_pin = False
            library["macros"][macro] = {"class": None, "size": None}
            found += 1
        elif words[0] == "SITE" and len(words) == 2 and macro is None:
            site = words[1]
        elif words[0] == "PIN" and macro is not None:
            in_pin = True
        elif words[0] == "CLASS" and macro is not None and not in_pin:
            library["macros"][macro]["class"] = " ".join(words[1:])
        elif words[0] == "SIZE" and (macro is not None or site is not None):
            if len(words) != 4 or words[2] != "BY":
                raise InputError(f"{path}:{number}: unreadable SIZE")
            try:
                size = (float(words[1]), float(words[3]))
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable SIZE")
            if macro is not None:
                library["macros"][macro]["size"] = size
            else:
                library["sites"][site] = size
        elif words[0] == "END" and len(words) == 2:
            if macro is not None and words[1] == macro:
                entry = library["macros"][macro]
                if entry["class"] is None or entry["size"] is None:
                    raise InputError(f"{path}: macro {macro} has no CLASS or SIZE")
                macro = None
            elif site is not None and words[1] == site:
                site = None
            elif in_pin:
                in_pin = False
    if macro is not None:
        raise InputError(f"{path}: ends inside macro {macro}")
    if not found:
        raise InputError(f"{path}: no macros")


# DEF
def statements(lines, start):
    """Statements up to each semicolon, from a line on: (words, next line)."""
    words = []
    index = start
    while index < len(lines):
        for word in lines[index].split("#")[0].split():
            if word == ";":
                yield words, index + 1
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words, index + 1
                words = []
            else:
                words.append(word)
        index += 1
    if words:
        raise InputError(f"statement without its semicolon: {' '.join(words[:6])}")


def read_def(path):
    lines = read_lines(path, "DEF")
    design = {"components": None, "rows": []}
    index = 0
    while index < len(lines):
        words = lines[index].split("#")[0].split()
        if not words:
            index += 1
        elif words[0] in DEF_SECTIONS:
            end = ["END", words[0]]
            index += 1
            while index < len(lines) and lines[index].split()[:2] != end:
                index += 1
            if index == len(lines):
                raise InputError(f"{path}: no END of {words[0]}")
            index += 1
        elif words[0] == "COMPONENTS":
            if design["components"] is not None:
                raise InputError(f"{path}: a second COMPONENTS section")
            index = read_components(path, lines, index, design)
        elif words[0] == "ROW":
            row, index = next(statements(lines, index))
            design["rows"].append(read_row(path, row))
        elif words[:2] == ["END", "DESIGN"]:
            break
        else:
            _, index = next(statements(lines, index))
    if design["components"] is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if not design["rows"]:
        raise InputError(f"{path}: no ROW statements")
    return design


def read_row(path, words):
    # ROW name site x y orient [DO columns BY rows [STEP x y]]
    if len(words) < 6:
        raise InputError(f"{path}: unreadable {' '.join(words)}")
    columns, rows = 1, 1
    if len(words) > 6:
        if len(words) < 10 or words[6] != "DO" or words[8] != "BY":
            raise InputError(f"{path}: unreadable {' '.join(words)}")
        try:
            columns, rows = int(words[7]), int(words[9])
        except ValueError:
            raise InputError(f"{path}: unreadable {' '.join(words)}")
    return words[1], words[2], columns * rows


def read_components(path, lines, start, design):
    heading = lines[start].split()
    try:
        declared = int(heading[1])
    except (IndexError, ValueError):
        raise InputError(f"{path}: unreadable {lines[start].strip()}")
    if declared == 0:
        raise InputError(f"{path}: no components")
    components = {}
    for words, index in statements(lines, start + 1):
        if words[:2] == ["END", "COMPONENTS"]:
            # The END line has no semicolon, so the next statement took it in.
            raise InputError(f"{path}: {len(components)} components of the {declared} declared")
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"{path}: unreadable component {' '.join(words[:6])}")
        if words[1] in components:
            raise InputError(f"{path}: component {words[1]} appears twice")
        components[words[1]] = words[2]
        if len(components) == declared:
            while index < len(lines) and not lines[index].strip():
                index += 1
            if index == len(lines) or lines[index].split()[:2] != ["END", "COMPONENTS"]:
                raise InputError(f"{path}: more components than the {declared} declared")
            design["components"] = components
            return index + 1
    raise InputError(f"{path}: {len(components)} components of the {declared} declared")


# AREAS
class Level:
    def __init__(self, path, library):
        self.path = path
        design = read_def(path)
        self.cells = {}
        self.left_out = Counter()
        self.fill_area = 0.0
        for name, master in design["components"].items():
            if master not in library["macros"]:
                raise InputError(f"{path}: unknown master {master} of {name}")
            entry = library["macros"][master]
            if entry["class"] in FILL_CLASSES:
                self.left_out["fill, decap and tap cells"] += 1
                self.fill_area += area(library, master)
            elif entry["class"].split()[0] in BLOCK_CLASSES:
                self.left_out["macros and blocks"] += 1
            else:
                self.cells[name] = master
        self.row_area = 0.0
        for row, site, count in design["rows"]:
            if site not in library["sites"]:
                raise InputError(f"{path}: row {row} is of an unknown site {site}")
            width, height = library["sites"][site]
            self.row_area += count * width * height
        if self.row_area <= 0:
            raise InputError(f"{path}: the rows have no area")
        self.cell_area = sum(area(library, master) for master in self.cells.values())


def area(library, master):
    width, height = library["macros"][master]["size"]
    return width * height


def class_of(name, master=""):
    if TIE_MASTERS.match(master):
        return TIE
    plain = name.replace("\\", "")
    for title, pattern in CLASSES:
        if pattern.match(plain):
            return title
    return OTHER


def prefix_of(name):
    return re.match(r"[^\d.\[$]*", name.replace("\\", "")).group(0) or "(digits)"


def growth(placed, final, library):
    titles = [title for title, _ in CLASSES] + [TIE, OTHER]
    rows = {title: {"added": 0, "removed": 0, "resized": 0, "area": 0.0} for title in titles}
    others = Counter()
    other_area = Counter()

    for name, master in final.cells.items():
        before = placed.cells.get(name)
        if before is None:
            title = class_of(name, master)
            rows[title]["added"] += 1
            rows[title]["area"] += area(library, master)
            if title == OTHER:
                others["added " + prefix_of(name)] += 1
                other_area["added " + prefix_of(name)] += area(library, master)
        elif before != master:
            rows[RESIZING]["resized"] += 1
            rows[RESIZING]["area"] += area(library, master) - area(library, before)

    for name, master in placed.cells.items():
        if name in final.cells:
            continue
        title = class_of(name, master)
        if title == OTHER and NETLIST_CELL.match(name):
            title = RESIZING
        rows[title]["removed"] += 1
        rows[title]["area"] -= area(library, master)
        if title == OTHER:
            others["removed " + prefix_of(name)] += 1
            other_area["removed " + prefix_of(name)] -= area(library, master)

    total = sum(row["area"] for row in rows.values())
    if abs(total - (final.cell_area - placed.cell_area)) > 1e-3:
        raise InputError(f"the classes add up to {total:.3f} um2, not to the growth "
                         f"{final.cell_area - placed.cell_area:.3f} um2")
    return rows, others, other_area


# TABLE
def table(header, body, footer):
    widths = [max(len(line[column]) for line in [header] + body + footer)
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [cells[0].ljust(widths[0])]
        text += [cell.rjust(width) for cell, width in zip(cells[1:], widths[1:])]
        return "  ".join(text).rstrip()

    return [rule, line(header), rule] + [line(cells) for cells in body] + \
        [line(cells) for cells in footer] + [rule]


def report(level, placed, final, rows, others, other_area, source):
    header = ["class", "added", "removed", "resized", "area (um2)"]
    body = [[title, f"{row['added']:,}", f"{row['removed']:,}", f"{row['resized']:,}",
             f"{row['area']:,.1f}"] for title, row in rows.items()]
    footer = [["total", f"{sum(row['added'] for row in rows.values()):,}",
               f"{sum(row['removed'] for row in rows.values()):,}",
               f"{sum(row['resized'] for row in rows.values()):,}",
               f"{final.cell_area - placed.cell_area:,.1f}"]]
    text = [f"Cell area growth of {level} from placement to the final database", ""]
    text += table(header, body, footer)
    text.append("")

    placed_share = 100 * placed.cell_area / placed.row_area
    final_share = 100 * final.cell_area / final.row_area
    text.append(f"placed: {placed.cell_area:,.1f} um2 in {len(placed.cells):,} cells, "
                f"{placed_share:.2f}% of {placed.row_area:,.1f} um2 of core rows")
    text.append(f"final: {final.cell_area:,.1f} um2 in {len(final.cells):,} cells, "
                f"{final_share:.2f}% of {final.row_area:,.1f} um2 of core rows")
    text.append(f"growth: {final.cell_area - placed.cell_area:,.1f} um2, "
                f"{final_share - placed_share:+.2f} points of utilization")
    for stage, layout in (("placed", placed), ("final", final)):
        left_out = ", ".join(f"{count:,} {kind}" for kind, count in sorted(layout.left_out.items()))
        text.append(f"left out of the {stage} area: {left_out or 'nothing'}")
    if others:
        text.append("other, by name prefix:")
        for key, count in sorted(others.items()):
            text.append(f"  {key}*: {count:,}, {other_area[key]:,.1f} um2")
    else:
        text.append("other: no instances")
    text += ["", f"Generated from {placed.path} and {final.path} by {source or 'scripts/area_growth.py'}."]
    return "\n".join(text) + "\n"


def stage_report(level, stages, library, source):
    steps = list(zip(stages, stages[1:]))
    results = [growth(before, after, library)[0] for (_, before), (_, after) in steps]
    titles = list(results[0])
    header = ["class"] + [f"{first} to {second}" for (first, _), (second, _) in steps] + ["total"]
    text = [f"Cells added and cell area growth of {level} at each stage", ""]
    for figure, label in (("added", "cells added"), ("area", "area (um2)")):
        body = []
        for title in titles:
            values = [rows[title][figure] for rows in results]
            total = sum(values)
            cells = [f"{value:,}" if figure == "added" else f"{value:,.1f}" for value in values + [total]]
            body.append([title] + cells)
        sums = [sum(rows[title][figure] for title in titles) for rows in results]
        footer = [["total"] + [f"{value:,}" if figure == "added" else f"{value:,.1f}"
                               for value in sums + [sum(sums)]]]
        text += [label, ""] + table(header, body, footer) + [""]
    header = ["stage", "cells", "cell area (um2)", "utilization", "fill cells", "fill area (um2)"]
    body = [[name, f"{len(layout.cells):,}", f"{layout.cell_area:,.1f}",
             f"{100 * layout.cell_area / layout.row_area:.2f}%",
             f"{layout.left_out['fill, decap and tap cells']:,}", f"{layout.fill_area:,.1f}"]
            for name, layout in stages]
    text += table(header, body, [])
    text += ["", "Resizing counts the area change of cells that kept their name, and the removal of "
             "the synthesized cells that repair rebuilt.",
             "", f"Generated from {', '.join(layout.path for _, layout in stages)} by "
             f"{source or 'scripts/area_growth.py'}."]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--placed", help="placed DEF")
    parser.add_argument("--final", help="final DEF")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="DEF of a stage, in flow order; replaces --placed and --final")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of blocks or memories placed in the level, left out of the area")
    parser.add_argument("--cell-lef", help="standard cell LEF, by default the platform's")
    parser.add_argument("--source", default="", help="command and build named in the last line")
    parser.add_argument("--output", help="file for the table as well")
    arguments = parser.parse_args()

    try:
        cell_lef = arguments.cell_lef
        if cell_lef is None:
            if not os.environ.get("FLOW_HOME"):
                raise InputError("FLOW_HOME is not set and no --cell-lef was given")
            cell_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef",
                                    "sg13g2_stdcell.lef")
        library = {"macros": {}, "sites": {}}
        read_lef(cell_lef, library)
        for path in arguments.lef:
            read_lef(path, library)
        if arguments.stage:
            if len(arguments.stage) < 2 or arguments.placed or arguments.final:
                raise InputError("give two or more --stage and neither --placed nor --final")
            stages = []
            for stage in arguments.stage:
                name, separator, path = stage.partition("=")
                if not separator or not name or not path:
                    raise InputError(f"--stage {stage} is not NAME=DEF")
                stages.append((name, Level(path, library)))
            text = stage_report(arguments.level, stages, library, arguments.source)
        else:
            if not arguments.placed or not arguments.final:
                raise InputError("give --placed and --final, or --stage")
            placed = Level(arguments.placed, library)
            final = Level(arguments.final, library)
            rows, others, other_area = growth(placed, final, library)
            text = report(arguments.level, placed, final, rows, others, other_area, arguments.source)
    except InputError as error:
        print(f"area-growth: ERROR {error}", file=sys.stderr)
        return 1

    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

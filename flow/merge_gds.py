#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db

MEMORY = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LEVELS = {
    "dds_tile": {"memories": [], "blocks": []},
    "bicske_dds": {"memories": [MEMORY], "blocks": ["dds_tile"]},
}


def main():
    parser = argparse.ArgumentParser(description="Stream a routed level to GDS with the layouts of its cells.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--build", required=True, help="build folder")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    level = LEVELS[arguments.level]
    folder = os.path.join(arguments.build, arguments.level, "final")
    def_file = os.path.join(folder, "final.def")
    output = os.path.join(folder, "final.gds")

    # VIEWS
    lefs = [os.path.join(platform, "lef", name + ".lef")
            for name in ["sg13g2_tech", "sg13g2_stdcell"] + level["memories"]]
    layouts = [os.path.join(platform, "gds", name + ".gds")
               for name in ["sg13g2_stdcell"] + level["memories"]]
    for block in level["blocks"]:
        lefs.append(os.path.join(arguments.build, block, "views", block + ".lef"))
        layouts.append(os.path.join(arguments.build, block, "final", "final.gds"))
    missing = [path for path in [def_file] + lefs + layouts if not os.path.isfile(path)]
    if missing:
        sys.exit(f"missing input {missing[0]}")

    # READ
    # Every macro comes from a layout file, never from LEF geometry, and the
    # map file gives the GDS layers of wires, vias, pins and labels.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.macro_resolution_mode = 2
    config.macro_layout_files = layouts
    config.produce_cell_outlines = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(def_file, options)

    # CHECKS
    top = layout.top_cell()
    if top is None or top.name != arguments.level:
        sys.exit(f"the DEF gives no top cell {arguments.level}")
    # Cells inside the SRAM layouts may be empty by design, so only the
    # masters that the DEF places are held to having a layout.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA_"):
            empty.append(cell.name)
    if empty:
        sys.exit(f"{len(empty)} cells have no layout, such as {sorted(empty)[0]}")
    unnamed = [info for info in (layout.get_info(index) for index in layout.layer_indexes())
               if info.layer < 0]
    if unnamed:
        sys.exit(f"shapes on layers that the map file does not give, such as {unnamed[0]}")

    layout.write(output)
    print(f"wrote {output}: {len(list(top.each_inst()))} instances, "
          f"{len(list(top.called_cells()))} cells below {top.name}")


if __name__ == "__main__":
    main()

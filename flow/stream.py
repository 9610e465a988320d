# ------------------------------------------------------------------------------
# stream.py  GDS of the final layout with cell layouts
# ------------------------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db

from design import FlowError, read_settings


def stream(settings, def_path, gds_path):
    technology = db.Technology()
    technology.load(settings["stream_tech"])
    options = technology.load_layout_options
    config = options.lefdef_config

    # Absolute paths throughout: the reader resolves relative ones from the
    # DEF's folder and silently drops the vias it cannot find.
    config.lef_files = [settings["tech_lef"], settings["cell_lef"], settings["macro_lef"]]
    config.map_file = settings["stream_map"]
    config.macro_layout_files = [settings["cell_gds"], settings["macro_gds"]]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(settings["design"])
    if top is None:
        raise FlowError(f"{def_path}: no cell {settings['design']}")

    # Top cells of the cell libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Every placed master must have come with its layout
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and child.child_cells() == 0:
            empty.append(child.name)
    if empty:
        raise FlowError("cells without layout: " + " ".join(sorted(empty)[:20]))

    layout.write(gds_path)
    return len(list(top.each_child_cell()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        cells = stream(settings, os.path.abspath(arguments.def_path), arguments.gds)
    except FlowError as error:
        print(f"stream.py: {error}", file=sys.stderr)
        return 1
    print(f"wrote {arguments.gds} with {cells} cell masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())

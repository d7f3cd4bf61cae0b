# ==========================================================================
# merge_gds.py  DEF to GDS with cell and block layouts
# ==========================================================================
"""Streams a routed DEF to GDS with the layouts of its cells and blocks."""

import re
import sys

import klayout.db as db


def words(name):
    return [word for word in globals().get(name, "").split() if word]


def main():
    tech = db.Technology()
    tech.load(lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = words("lefs")
    config.read_lef_with_def = False
    # Cells come only from their GDS, never from LEF geometry.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)

    # A cell already filled by the kit's GDS keeps its first layout, so a
    # block's own copies of the standard cells cannot double it.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in words("gds"):
        layout.read(path, merge)

    allowed = [re.compile(pattern) for pattern in words("empty")]
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"merge_gds: no cell {top} in {def_file}")
    missing = []
    for index in top_cell.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not any(pattern.fullmatch(cell.name) for pattern in allowed):
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    # Only the top and what it calls go out, so stray cells of the block
    # files stay behind.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(top_cell)
    result.write(out)
    print(f"merge_gds: {out} with {len(list(top_cell.called_cells()))} cells below {top}")


main()

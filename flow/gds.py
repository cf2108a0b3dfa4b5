# -----------------------------------------------------------------------------
# gds.py   Stream the routed DEF and merge the cell layouts
# -----------------------------------------------------------------------------
"""Usage: gds.py PLATFORM_DIR DEF GDS_OUT

Cells come from the kit's GDS files. The history macros have no layout in
the kit and stay empty cells, which sign-off takes as black boxes.
"""

import glob
import os
import re
import sys

import klayout.db as db

EMPTY_ALLOWED = re.compile(r"^fakeregfile_128x64$")


def fail(message):
    print(f"GDS FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip())
    platform, def_file, gds_out = sys.argv[1:4]

    lyt = os.path.join(platform, "KLayout", "asap7.lyt")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", "fakeregfile_128x64.lef")]
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    for path in [lyt, def_file, *lefs, *cell_gds]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # LEF paths are given in full, so that the DEF's folder does not matter.
    tech = db.Technology()
    tech.load(lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None or top.name != "kohala_lzd":
        fail("the DEF has no top cell kohala_lzd")

    # Cell layouts replace the empty cells that the DEF left.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in cell_gds:
        layout.read(path, merge)

    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and not EMPTY_ALLOWED.match(name))
    if empty:
        fail(f"{len(empty)} cells without layout, such as {', '.join(empty[:5])}")

    # Library cells that the design does not use are left out.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Without dates in the records, a rebuild of the same layout gives the
    # same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(gds_out, options)
    print(f"GDS: {gds_out}, {len(used)} cells under {top.name}")


if __name__ == "__main__":
    main()

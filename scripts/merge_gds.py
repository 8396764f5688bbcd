#!/usr/bin/env python3
# GDS merge of the final DEF with the cell library layouts

import os
import sys

import klayout.db as db


def main():
    def_path, gds_path = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL")]
    lef_files += [os.path.join(lef_dir, f"{macro}.lef")
                  for macro in ("fakeram7_64x256", "fakeram_256x64", "fakeregfile_64x64")]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL")]

    # Read the DEF with the platform's layer map and absolute LEF paths, so
    # that no via is lost to a LEF path relative to the DEF
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    layout = db.Layout()
    print(f"merge: reading {def_path}")
    layout.read(def_path, options)
    top = layout.top_cell()

    # Replace the cell abstracts by the library layouts
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in cell_gds:
        print(f"merge: reading {path}")
        layout.read(path, gds_options)

    # Drop library cells that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
    layout.delete_cells(unused)

    # Every used cell but the macros, which have no layout, must have shapes
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith(("fakeram", "fakeregfile")):
            continue
        if cell.is_empty() or all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            empty.append(cell.name)
    if empty:
        print(f"merge: cells without layout: {' '.join(sorted(empty)[:10])}")
        return 1

    layout.write(gds_path)
    print(f"merge: wrote {gds_path} with top cell {top.name}, {len(used) - 1} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

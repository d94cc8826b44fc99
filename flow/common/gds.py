"""Streams a routed DEF to GDS and puts the cells' and macros' own layouts in place of their LEF views."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ROUTED DESIGN
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.read_lef_with_def = False
    # Cells and macros come in empty, so that their own layouts fill them below.
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)

    # CELL LAYOUTS
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    # CHECKS
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"no cell {args.top} in {args.def_file}")
    # The macros' own layouts hold a few empty placeholder cells, so only the instances of the DEF are checked.
    placed = {instance.cell_index for instance in top.each_inst()}
    empty = sorted(layout.cell(index).name for index in placed if layout.cell(index).is_empty())
    if empty:
        raise SystemExit(f"{len(empty)} placed cells without a layout, such as {empty[0]}")

    # Only the design and what it holds: the libraries bring many cells that it does not use.
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"GDS: {args.out}, {len(top.called_cells())} cells under {args.top}")


if __name__ == "__main__":
    main()

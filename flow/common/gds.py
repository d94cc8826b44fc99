"""Streams a routed DEF to GDS and puts the cells' and macros' own layouts in place of their LEF views."""

import argparse
import os

import klayout.db as db


def lef_sizes(paths):
    """Returns the SIZE of every macro in the LEF files, in microns, by macro name."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]), path)
    return sizes


def def_masters(path):
    """Returns the masters of the components in a DEF."""
    masters = set()
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS "):
                break
        for line in design:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                masters.add(words[2])
    return masters


def outline_layer(map_file):
    """Returns the layer and datatype that the map gives the die area, on which every cell draws its outline."""
    with open(map_file) as mapping:
        for line in mapping:
            words = line.split()
            if len(words) >= 4 and words[0] == "DIEAREA":
                return int(words[2]), int(words[3])
    raise SystemExit(f"{map_file} gives no layer for DIEAREA, so the cells' outlines cannot be checked")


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
    # The reader looks for a relative LEF under the DEF's folder, and a macro that it misses there only gets a
    # warning and an empty stand-in cell, so every LEF is given by its absolute path.
    lefs = [os.path.abspath(path) for path in args.lef]
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.map_file = os.path.abspath(args.map)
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
    # The macros' own layouts hold a few empty placeholder cells, so only the components of the DEF are checked.
    masters = def_masters(args.def_file)
    placed = sorted({instance.cell_index for instance in top.each_inst()
                     if layout.cell(instance.cell_index).name in masters})
    names = [layout.cell(index).name for index in placed]
    sizes = lef_sizes(lefs)
    faults = [f"{name} is placed in the DEF but is no cell of the layout" for name in sorted(masters - set(names))]
    faults += [f"{name} is in no LEF" for name in names if name not in sizes]
    faults += [f"{name} has no layout" for name, index in zip(names, placed) if layout.cell(index).is_empty()]

    # A stale layout of a hardened block would still merge under its name, so every placed cell's outline must
    # match the SIZE of its LEF.
    outline = layout.find_layer(*outline_layer(args.map))
    for name, index in zip(names, placed):
        if name not in sizes or layout.cell(index).is_empty():
            continue
        width, height, lef = sizes[name]
        box = layout.cell(index).dbbox_per_layer(outline) if outline is not None else db.DBox()
        if box.empty():
            faults.append(f"{name} has no outline on the die area's layer")
        elif abs(box.width() - width) > layout.dbu or abs(box.height() - height) > layout.dbu:
            faults.append(f"{name} is {box.width():.3f} x {box.height():.3f} um in its GDS but "
                          f"{width:.3f} x {height:.3f} um in {lef}")
    if faults:
        lines = [f"GDS merge: {fault}" for fault in faults]
        lines.append(f"GDS merge failed, {args.out} removed")
        # An earlier GDS of the same name is removed, so that nothing downstream takes it for this merge's result.
        if os.path.exists(args.out):
            os.remove(args.out)
        raise SystemExit("\n".join(lines))

    # Only the design and what it holds: the libraries bring many cells that it does not use.
    # Without the date of writing, equal inputs give an equal file, so the levels above follow a layout's content.
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"GDS: {args.out}, {len(top.called_cells())} cells under {args.top}, "
          f"{len(placed)} placed cells match their LEF sizes")


if __name__ == "__main__":
    main()

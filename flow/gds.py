"""Stream the final DEF to GDS with the standard cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths are relative to its own folder, so the
    # LEFs are named here in full. Vias would otherwise be lost, with no
    # more than a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # cell abstracts out, drawn layouts in
    library_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in library_cells or (allowed and allowed.fullmatch(cell.name)):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # the top and what it places, nothing else
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    empty = []
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is placed nowhere")
            errors += 1
    if result.top_cells()[0].name != args.top or len(result.top_cells()) != 1:
        print("gds: more than one top cell")
        errors += 1

    # no time stamps, so that the same DEF gives the same file
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    result.write(args.out, save)
    placed = sum(1 for _ in result.cell(args.top).each_inst())
    print(f"gds: {args.out}, {result.cells()} cells, {placed} instances in {args.top}, "
          f"left as boxes without layout: {', '.join(sorted(empty)) or 'none'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

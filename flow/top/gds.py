import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="the cell libraries' GDS")
    parser.add_argument("--macros", nargs="+", default=[], help="hardened blocks' GDS, one top cell each")
    args = parser.parse_args()

    # The reader takes LEF paths relative to the DEF's folder, and without
    # them loses the vias with a warning only, so they are given in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # cells and macros as instances, their layout from the libraries
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.cells:
        layout.read(path)

    # Each block's tree is copied into its abstract's cell. Its own cells and
    # vias come in beside the top's as NAME$1, so that neither overwrites the
    # other.
    for path in args.macros:
        block = db.Layout()
        block.read(path)
        tops = block.top_cells()
        if len(tops) != 1:
            print(f"{path}: {len(tops)} top cells")
            return 1
        target = layout.cell(tops[0].name)
        if target is None:
            print(f"{path}: the design places no {tops[0].name}")
            return 1
        if abs(block.dbu - layout.dbu) > 1e-9:
            print(f"{path}: database unit {block.dbu} um, the design's is {layout.dbu} um")
            return 1
        target.copy_tree(tops[0])
        print(f"merged {tops[0].name} from {path}")

    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in used if layout.cell(name).is_empty() and not name.startswith("VIA"))
    if missing:
        print(f"cells without layout: {' '.join(missing)}")
        return 1

    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(args.top).copy_tree(top)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    stream.write(args.gds_file, options)
    print(f"wrote {args.gds_file}: {len(used)} cell masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())

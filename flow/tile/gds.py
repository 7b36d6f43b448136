import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="the cell libraries' GDS")
    args = parser.parse_args()

    # The .lyt names its LEFs relative to the DEF's folder, which loses the
    # vias without an error elsewhere, so they are given here in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # cells as instances, their layout from the libraries
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.cells:
        layout.read(path)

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

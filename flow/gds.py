"""GDS of a routed block: its DEF streamed with the platform's layer map, and
the cells' own layouts merged in, each cell kept as an instance."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regex)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's reader settings, with the LEFs by their full paths,
    # since the .lyt names them relative to a folder of its own
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells as the DEF reader drew them from their LEF give way to their layouts
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        placed.add(cell.name)
        cell.clear()
    for gds in args.gds:
        layout.read(gds)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in placed
                   if layout.cell(name).is_empty() and not (allowed and allowed.fullmatch(name)))
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

    # The block's own tree alone, without the libraries' unused cells
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # No dates in the stream, so an unchanged layout gives the same file and
    # the top's levels check still finds the block's own run of it
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"gds: {args.out}, {result.cells()} cells, top {args.top}")


if __name__ == "__main__":
    main()

"""Streams the final DEF to GDS with the platform's layer map and merges the cells' layouts."""

import argparse
import os
import re
import sys

import klayout.db as db


def technology_copy(platform, def_folder, lefs, out):
    """Writes a copy of the platform's .lyt whose LEF paths count from the DEF's folder."""
    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as source:
        text = source.read()
    entries = "".join(
        "<lef-files>%s</lef-files>" % os.path.relpath(os.path.realpath(lef), def_folder) for lef in lefs)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", lambda match: entries, text, count=1, flags=re.S)
    if count != 1:
        sys.exit("no LEF list in the platform's technology file")
    text = re.sub(r"<base-path>.*?</base-path>", "<base-path>%s</base-path>" % def_folder, text)
    with open(out, "w") as target:
        target.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--black-box", action="append", default=[],
                        help="cells without a layout, left empty in the stream")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def_folder = os.path.dirname(os.path.realpath(args.def_file))
    tech_file = os.path.join(def_folder, "final.lyt")
    technology_copy(args.platform, def_folder, args.lef, tech_file)
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options

    layout = db.Layout()
    layout.read(os.path.realpath(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("no cell %s in the DEF" % args.top)

    # The DEF gives each cell its LEF outline; those are dropped for the cells' own layouts. Vias
    # that the DEF made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(args.top).copy_tree(top)

    errors = 0
    black_boxes = set(args.black_box)
    for cell in stream.each_cell():
        if cell.is_empty() and cell.name not in black_boxes:
            print("cell %s has no layout" % cell.name)
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print("cell %s is placed nowhere" % cell.name)
            errors += 1
    vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        print("no via cells: the LEF files were not found from the DEF's folder")
        errors += 1
    if errors:
        sys.exit("%d errors, no GDS written" % errors)

    stream.write(args.out)
    print("cells %d, via cells %d, black boxes %s, written %s" % (
        sum(1 for _ in stream.each_cell()), vias, " ".join(sorted(black_boxes)) or "none", args.out))


if __name__ == "__main__":
    main()

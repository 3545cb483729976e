"""Stream a routed DEF to GDS, with the layouts of its cells, SRAMs and blocks merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # LEF and map files are named in full, because the technology would look for them beside the DEF
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.design} in {args.def_file}")

    for gds in args.gds:
        layout.read(gds)

    # The reader turns a hardened block about its DEF location without moving it back into its outline, so each
    # turned or mirrored block is shifted until its LEF outline starts at that location again
    for block in args.blocks:
        size = None
        for lef in args.lef:
            text = open(lef).read()
            found = re.search(r"MACRO\s+" + re.escape(block) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
            if found:
                size = (float(found.group(1)), float(found.group(2)))
                break
        if size is None:
            sys.exit(f"gds_merge: no LEF outline for block {block}")
        for inst in list(top.each_inst()):
            if inst.cell.name != block:
                continue
            trans = inst.dcplx_trans
            turn = db.DCplxTrans(1.0, trans.angle, trans.is_mirror(), 0.0, 0.0)
            corner = db.DBox(0, 0, size[0], size[1]).transformed(turn).p1
            inst.dcplx_trans = db.DCplxTrans(1.0, trans.angle, trans.is_mirror(), trans.disp - db.DVector(corner))
            print(f"gds_merge: {block} at {inst.dcplx_trans}")

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    out = db.Layout()
    out.dbu = layout.dbu
    out.cell(out.add_cell(args.design)).copy_tree(top)
    # No time stamps, so that the same layout always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    out.write(args.out, save)
    print(f"gds_merge: wrote {args.out} with {out.cells()} cells")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds_merge: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS libraries of the standard cells")
parser.add_argument("--block", nargs="*", default=[], help="GDS of a hardened block, one file each")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH EMPTY CELLS
# The DEF is read with the LEF abstracts, which the reader needs to place turned and mirrored
# instances, and every LEF macro is then emptied, so that no abstract ends up in the GDS. The LEF
# files are named by full path, since the reader takes a relative one from the DEF's folder.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gives {len(tops)} top cells")
design = tops[0]

macros = set()
for path in args.lef:
    macros.update(re.findall(r"^\s*MACRO\s+(\S+)", open(path).read(), re.M))
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.name in macros:
        cell.clear()
        cell.ghost_cell = True

# STANDARD CELLS
for path in args.cells:
    layout.read(path)

# HARDENED BLOCKS
# A block's cells are taken by name where the design already has them, so a standard cell used at
# both levels is drawn once. The rest, such as the block's own vias, are copied from the block.
for path in args.block:
    block_layout = db.Layout()
    block_layout.read(path)
    block_tops = block_layout.top_cells()
    if len(block_tops) != 1:
        fail(f"{path} holds {len(block_tops)} top cells")
    block_top = block_tops[0]
    target = layout.cell(block_top.name)
    if target is None or not target.is_ghost_cell():
        fail(f"{block_top.name} from {path} is not a placeholder of the design")
    layers = db.LayerMapping()
    layers.create_full(layout, block_layout)
    copied = 0
    for index in block_layout.each_cell_bottom_up():
        source = block_layout.cell(index)
        if source.name == block_top.name:
            continue
        if layout.cell(source.name) is not None:
            continue
        copy = layout.create_cell(source.name)
        copy.copy_shapes(source, layers)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = layout.cell(block_layout.cell(instance.cell_index).name).cell_index()
            copy.insert(array)
        copied += 1
    target.copy_shapes(block_top, layers)
    for instance in block_top.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = layout.cell(block_layout.cell(instance.cell_index).name).cell_index()
        target.insert(array)
    target.ghost_cell = False
    print(f"gds_merge: block {block_top.name} from {path}, {copied} of its cells copied")

for top in layout.top_cells():
    if top.cell_index() != design.cell_index():
        layout.prune_cell(top.cell_index(), -1)

# EMPTY CELLS
allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")

# The records carry no date, so an unchanged layout gives the same file, as the sign-off's check of
# the levels wants from a rebuilt slice.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"gds_merge: wrote {args.out} with top cell {design.name} and {layout.cells()} cells")

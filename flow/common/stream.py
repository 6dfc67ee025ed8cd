# Streams a routed DEF to GDS and merges the cells' and blocks' own GDS into it.
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--technology", required=True, help="the platform's .lyt")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="read in this order")
parser.add_argument("--allow-empty", default="", help="names of cells that may have no GDS")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

faults = []


def read_logged(layout, path, options):
    # KLayout's reader prints its warnings on stdout, so they are caught there.
    sys.stdout.flush()
    with tempfile.TemporaryFile(mode="w+") as log:
        saved = os.dup(1)
        os.dup2(log.fileno(), 1)
        try:
            layout.read(path, options)
        finally:
            sys.stdout.flush()
            os.dup2(saved, 1)
            os.close(saved)
        log.seek(0)
        text = log.read()
    sys.stdout.write(text)
    return text.splitlines()


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def same_shapes(first_layout, first, second_layout, second):
    first_layers = layers_of(first_layout)
    second_layers = layers_of(second_layout)
    for key in set(first_layers) | set(second_layers):
        mine = db.Region()
        theirs = db.Region()
        if key in first_layers:
            mine = db.Region(first.begin_shapes_rec(first_layers[key]))
        if key in second_layers:
            theirs = db.Region(second.begin_shapes_rec(second_layers[key]))
        if not (mine ^ theirs).is_empty():
            return False
    return True


# Routed DEF
# The platform's .lyt names its LEF relative to the DEF's folder, and a via
# that the reader can't find is dropped with only a warning. The LEF are
# given here with absolute paths, and any warning about a via stops the run.
technology = db.Technology()
technology.load(os.path.abspath(arguments.technology))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
layout = db.Layout()
for line in read_logged(layout, arguments.def_file, options):
    if re.search(r"\bvias?\b", line, re.IGNORECASE):
        faults.append(f"DEF reader: {line.strip()}")
top = layout.cell(arguments.design)
if top is None:
    sys.exit(f"stream: {arguments.def_file} holds no cell {arguments.design}")

# Cells from the LEF are outlines only, and are cleared for their GDS.
# Vias keep the reader's geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Cell and block GDS
# A cell that is already drawn must come again with the same shapes: a
# block's GDS repeats the kit's cells and may name vias as this DEF does.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in arguments.gds:
    incoming = db.Layout()
    incoming.read(path)
    for cell in incoming.each_cell():
        existing = layout.cell(cell.name)
        if existing is not None and not existing.is_empty() \
                and not same_shapes(layout, existing, incoming, cell):
            faults.append(f"{cell.name} in {path} differs from the cell of that name read before")
    layout.read(path, merge)

# Cells that the design doesn't use
for index in [cell.cell_index() for cell in layout.top_cells()]:
    if index != top.cell_index():
        layout.prune_cell(index, -1)

# Every cell drawn
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
used = [layout.cell(index) for index in top.called_cells()]
for cell in used:
    if not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"stream: {cell.name} has no GDS and stays empty, as allowed for {arguments.allow_empty}")
    else:
        faults.append(f"{cell.name} has no GDS")

for fault in faults:
    print(f"stream: FAIL {fault}")
if faults:
    sys.exit(1)

layout.write(arguments.output)
vias = sum(1 for cell in used if cell.name.startswith("VIA_"))
print(f"stream: {arguments.output} with {len(used)} cells below {arguments.design}"
      f" ({vias} vias), {os.path.getsize(arguments.output)} bytes")

import argparse
import os

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--block", help="cell placed in the top, counted with its orientations")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

layout = kdb.Layout()
layout.read(arguments.gds)

# LAYOUT
lines = [
    ("top_cells", " ".join(cell.name for cell in layout.top_cells())),
    ("cells", layout.cells()),
    ("layers", len(layout.layer_infos())),
    ("dbu_um", layout.dbu),
    ("empty_cells", " ".join(sorted(cell.name for cell in layout.each_cell() if cell.is_empty()))),
]

# PLACED BLOCKS
# An array placement counts once for each of its members.
if arguments.block:
    block = layout.cell(arguments.block)
    orientations = {}
    if block is not None:
        for top in layout.top_cells():
            for instance in top.each_inst():
                if instance.cell_index == block.cell_index():
                    name = instance.trans.to_s().split()[0]
                    orientations[name] = orientations.get(name, 0) + instance.size()
    lines.append(("block_empty", "missing" if block is None else ("yes" if block.is_empty() else "no")))
    lines.append(("block_placements", sum(orientations.values())))
    lines.append(("block_orientations", " ".join(f"{count} {name}" for name, count in sorted(orientations.items()))))

with open(arguments.out + ".part", "w") as output:
    for key, value in lines:
        output.write(f"{key}\t{value}\n")
os.replace(arguments.out + ".part", arguments.out)

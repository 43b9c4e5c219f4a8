import argparse
import os
import re
import sys

import klayout.db as db


def arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
    parser = argparse.ArgumentParser(
        description="Stream a routed DEF to GDS with the kit's cell layouts in place of the LEF views.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--platform", default=platform, help="the kit's platform folder")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEF files; default: the platform's LEF of each master")
    parser.add_argument("--gds", nargs="*", help="cell GDS files; default: the platform's standard cells")
    parser.add_argument("--allow-empty", default="fake.*",
                        help="masters that may stay empty cells, as a regular expression")
    parser.add_argument("--block", action="append", default=[], nargs=3, metavar=("MASTER", "LEF", "GDS"),
                        help="a hardened block placed in the DEF as MASTER, with its abstract and its layout")
    return parser.parse_args()


def same_cell(first, second):
    """Whether two cells of different layouts hold the same shapes and children."""
    first_layout, second_layout = first.layout(), second.layout()
    if first.bbox() != second.bbox() or first.child_instances() != second.child_instances():
        return False
    for index in first_layout.layer_indexes():
        other = second_layout.find_layer(first_layout.get_info(index))
        count = first.shapes(index).size()
        if count and (other is None or second.shapes(other).size() != count):
            return False
    return True


def merge_block(layout, master, gds):
    """Fill the DEF reader's empty stand-in for a block with the block's own layout.

    The block's cells that the layout already holds with the same shapes, the
    kit's cells above all, are shared. Any other cell is copied under a name of
    its own, so that a via of the block that shares a name with a via of the
    top keeps its own shapes.
    """
    target = layout.cell(master)
    if target is None:
        sys.exit(f"merge_gds: the DEF places no {master}")
    block = db.Layout()
    block.read(gds)
    tops = [cell for cell in block.top_cells() if cell.name == master]
    if not tops:
        sys.exit(f"merge_gds: {gds} has no top cell {master}")

    mapping = {tops[0].cell_index(): target.cell_index()}
    shared = copied = 0
    for index in tops[0].called_cells():
        cell = block.cell(index)
        existing = layout.cell(cell.name)
        if existing is not None and not existing.is_empty() and same_cell(cell, existing):
            mapping[index] = existing.cell_index()
            shared += 1
        else:
            name = cell.name if existing is None else layout.unique_cell_name(cell.name)
            mapping[index] = layout.add_cell(name)
            copied += 1

    for index, target_index in mapping.items():
        source, destination = block.cell(index), layout.cell(target_index)
        if index != tops[0].cell_index() and not destination.is_empty():
            continue
        for layer in block.layer_indexes():
            if not source.shapes(layer).is_empty():
                destination.shapes(layout.layer(block.get_info(layer))).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            destination.insert(array)
    print(f"merge_gds: {master} from {gds}, {shared} cells shared and {copied} copied")


def masters_lefs(def_file, lef_folder):
    with open(def_file) as handle:
        text = handle.read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.MULTILINE))
    lefs = sorted(os.path.join(lef_folder, name) for name in os.listdir(lef_folder)
                  if re.fullmatch(r"asap7sc7p5t_28_(L|R|SL)_1x_\d+a?\.lef", name))
    lefs += sorted(os.path.join(lef_folder, f"{master}.lef") for master in masters
                   if os.path.isfile(os.path.join(lef_folder, f"{master}.lef")))
    return lefs


def main():
    args = arguments()
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to its own folder, and vias
    # from a LEF that is not found are dropped with a warning only. The cells'
    # LEFs give their sizes, without which flipped rows are placed wrongly.
    lef_folder = os.path.join(args.platform, "lef")
    technology_lef = os.path.join(lef_folder, "asap7_tech_1x_201209.lef")
    lef_files = [technology_lef] + (args.lef or masters_lefs(args.def_file, lef_folder))
    lef_files += [lef for _, lef, _ in args.block]
    for lef in lef_files:
        if not os.path.isfile(lef):
            sys.exit(f"merge_gds: no LEF at {lef}")
    config.lef_files = lef_files
    config.paths_relative_to_cwd = True
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: {top.name} read from {args.def_file}, {top.child_instances()} instances")

    # CELL LAYOUTS
    # Every child of the top but the vias stands for a placed master, whose
    # stand-in from the DEF reader is replaced by the kit's layout.
    via_prefix = options.lefdef_config.via_cellname_prefix
    masters = [cell for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix)]
    for cell in masters:
        cell.clear()
    gds_files = args.gds or sorted(
        os.path.join(args.platform, "gds", name)
        for name in os.listdir(os.path.join(args.platform, "gds"))
        if re.fullmatch(r"asap7sc7p5t_28_(L|R|SL)_\d+a?\.gds", name))
    for gds in gds_files:
        layout.read(gds)
        print(f"merge_gds: read {gds}")
    for master, _, gds in args.block:
        if not os.path.isfile(gds):
            sys.exit(f"merge_gds: no layout of {master} at {gds}")
        merge_block(layout, master, gds)

    # EMPTY MASTERS
    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in masters if cell.is_empty() and cell.child_instances() == 0)
    kept = [name for name in empty if allowed.fullmatch(name)]
    missing = [name for name in empty if not allowed.fullmatch(name)]
    for name in kept:
        print(f"merge_gds: {name} has no layout and stays an empty cell")
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} masters: {' '.join(missing)}")

    # WRITE
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # No time stamps, so that a rebuild from the same layout gives the same file.
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out, save)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()

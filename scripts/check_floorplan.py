import argparse
import collections
import re
import sys
import tomllib

import numpy
import odb
import openroad

# ARGUMENTS
parser = argparse.ArgumentParser(
    description="Hold a placed design (DEF) and its flow settings to the floorplan and scan targets.")
parser.add_argument("--settings", required=True, help="the level's flow settings (settings.tcl)")
parser.add_argument("--limits", required=True, help="the level's limits file (*.limits.toml)")
parser.add_argument("--stitched", action="store_true", help="the design's scan chains are stitched, whatever the settings say")
parser.add_argument("--spare-list", help="write the unused spares here: instance, cell, group, clock, x and y in um")
parser.add_argument("def_file", help="placed or routed design")
args = parser.parse_args()

failures = []


def report(passed, item, detail):
    status = "PASS" if passed else "FAIL"
    print(f"{status} {item}: {detail}")
    if not passed:
        failures.append(item)


def skip(item, detail):
    print(f"SKIP {item}: {detail}")


# SETTINGS
tech_handle = openroad.Tech()
design = openroad.Design(tech_handle)
design.evalTclString(f"set settings_failed [catch {{source {{{args.settings}}}}} settings_message]")


def setting(name):
    return design.evalTclString(f"set {name}")


def setting_list(name):
    count = int(design.evalTclString(f"llength ${name}"))
    return [design.evalTclString(f"lindex ${name} {index}") for index in range(count)]


if setting("settings_failed") != "0":
    raise SystemExit(f"cannot read {args.settings}: {setting('settings_message')}")
with open(args.limits, "rb") as limits_file:
    limits = tomllib.load(limits_file)

level = setting("floorplan_level")
aspect_low, aspect_high = (float(value) for value in setting_list("aspect_range"))
utilization_limit = float(setting("utilization_limit"))
halo_x, halo_y = (float(value) for value in setting_list("macro_halo"))
orientations = setting_list("macro_orientations")
max_layer_name = setting("signal_layers").split("-")[-1]
supply_layer_name = setting("power_pin_layer")

# DESIGN
for lef in [setting("tech_lef")] + setting_list("cell_lefs") + setting_list("macro_lefs"):
    design.evalTclString(f"read_lef {{{lef}}}")
design.evalTclString(f"read_def {{{args.def_file}}}")
block = design.getBlock()
if block is None:
    raise SystemExit(f"cannot read {args.def_file}")
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def layer_level(name):
    layer = tech.findLayer(name)
    if layer is None:
        raise SystemExit(f"unknown layer {name}")
    return layer.getRoutingLevel()


die = block.getDieArea()
margin = round(float(setting("core_margin")) * dbu)
core = odb.Rect(die.xMin() + margin, die.yMin() + margin, die.xMax() - margin, die.yMax() - margin)
macros = [inst for inst in block.getInsts() if inst.isBlock()]
cells = [inst for inst in block.getInsts() if not inst.isBlock()]

# OUTLINE
die_width = microns(die.dx())
die_height = microns(die.dy())
corners = {(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()}
report(corners == {(die.xMin(), die.yMin()), (die.xMin(), die.yMax()), (die.xMax(), die.yMin()),
                   (die.xMax(), die.yMax())}, "outline",
       f"rectangular die {die_width:.3f} x {die_height:.3f} um, core {microns(core.dx()):.3f} x {microns(core.dy()):.3f} um")
aspect = die_width / die_height
report(aspect_low <= aspect <= aspect_high, "aspect ratio",
       f"width over height {aspect:.2f}, allowed {aspect_low} to {aspect_high}")

# UTILIZATION
core_area = microns(core.dx()) * microns(core.dy())
used_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
                for inst in block.getInsts()
                if inst.getMaster().getType() != "CORE_SPACER")
utilization = used_area / core_area
report(utilization <= utilization_limit, "utilization",
       f"cells, taps and macros {used_area:.0f} um2 over core {core_area:.0f} um2 = {100 * utilization:.1f}%, "
       f"limit {100 * utilization_limit:.0f}%")
row_area = sum(microns(row.getBBox().dx()) * microns(row.getBBox().dy()) for row in block.getRows())
cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in cells)
print(f"INFO rows: cells, taps and fill cover {100 * cell_area / row_area:.1f}% of {row_area:.0f} um2 of rows")

# MACROS
outside = [inst.getName() for inst in macros if not (
    inst.getBBox().xMin() >= core.xMin() and inst.getBBox().yMin() >= core.yMin()
    and inst.getBBox().xMax() <= core.xMax() and inst.getBBox().yMax() <= core.yMax())]
report(not outside and all(inst.isFixed() for inst in macros), "macro placement",
       f"{len(macros)} macros fixed inside the core" if not outside else f"outside the core: {outside}")

overlaps = []
for first_index, first in enumerate(macros):
    for second in macros[first_index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            overlaps.append(f"{first.getName()} and {second.getName()}")
report(not overlaps, "macro overlap", "none" if not overlaps else "; ".join(overlaps))

wrong_orientation = [f"{inst.getName()} {inst.getOrient()}" for inst in macros
                     if inst.getOrient() not in orientations]
report(not wrong_orientation, "macro orientation",
       f"all in {' '.join(orientations)}" if not wrong_orientation else "; ".join(wrong_orientation))

# KEEP-OUTS
keepouts = []
for inst in macros:
    box = inst.getBBox()
    keepouts.append((inst.getName(), box.xMin() - round(halo_x * dbu), box.yMin() - round(halo_y * dbu),
                     box.xMax() + round(halo_x * dbu), box.yMax() + round(halo_y * dbu)))
intruders = []
for inst in cells:
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    for name, lx, ly, ux, uy in keepouts:
        if box.xMin() < ux and lx < box.xMax() and box.yMin() < uy and ly < box.yMax():
            intruders.append(f"{inst.getName()} in {name}")
            break
report(not intruders, "keep-outs",
       f"no cell within {halo_x} x {halo_y} um of a macro" if not intruders
       else f"{len(intruders)} cells, such as {intruders[:3]}")

# PIN SIDES
pin_edges = [(entry.split()[0], entry.split()[1:]) for entry in setting_list("pin_edges")]


def edge_of(box):
    sides = []
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.yMax() == die.yMax():
        sides.append("north")
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    return sides


misplaced = []
side_count = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    wanted = next((edge for edge, patterns in pin_edges
                   if any(re.fullmatch(pattern.replace("*", ".*"), bterm.getName()) for pattern in patterns)), None)
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    sides = {side for box in boxes for side in edge_of(box)}
    if not boxes or wanted not in sides:
        misplaced.append(f"{bterm.getName()} on {sorted(sides) or 'no edge'}, wanted {wanted}")
    else:
        side_count[wanted] = side_count.get(wanted, 0) + 1
report(not misplaced, "pin sides",
       ", ".join(f"{count} on {side}" for side, count in sorted(side_count.items())) if not misplaced
       else f"{len(misplaced)} pins, such as {misplaced[:3]}")

# ROUTING LAYERS
top_layer = limits.get("routing", {}).get("top_layer")
top_supply_layer = limits.get("routing", {}).get("top_supply_layer")
if top_layer is None or top_supply_layer is None:
    report(False, "routing layers", "the limits file names no top_layer or top_supply_layer")
else:
    problems = []
    if layer_level(max_layer_name) > layer_level(top_layer):
        problems.append(f"settings route signals up to {max_layer_name}, above {top_layer}")
    if layer_level(supply_layer_name) > layer_level(top_supply_layer):
        problems.append(f"supply pins on {supply_layer_name}, above {top_supply_layer}")
    for bterm in block.getBTerms():
        limit = top_supply_layer if bterm.getSigType() in ("POWER", "GROUND") else top_layer
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > layer_level(limit):
                    problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    signal_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    layer = shape.getTechLayer() if not shape.isVia() else None
                    if layer is not None and layer.getRoutingLevel() > layer_level(top_supply_layer):
                        problems.append(f"supply wire of {net.getName()} on {layer.getName()}")
                        break
        elif net.getWire() is not None:
            signal_wires += 1
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            operation = decoder.next()
            while operation != decoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > layer_level(top_layer):
                    problems.append(f"wire of {net.getName()} on {layer.getName()}")
                    break
                operation = decoder.next()
    detail = (f"signals up to {max_layer_name} (limit {top_layer}), supply pins on {supply_layer_name} "
              f"(limit {top_supply_layer}), {signal_wires} routed signal nets checked")
    report(not problems, "routing layers", detail if not problems else f"{len(problems)} faults, such as {problems[:3]}")

# SCAN FLOPS
plain_pattern = re.compile(setting("plain_flop_pattern"))
scan_pattern = re.compile(setting("scan_flop_pattern"))
plain_flops = [inst for inst in cells if plain_pattern.match(inst.getMaster().getName())]
scan_flops = [inst for inst in cells if scan_pattern.match(inst.getMaster().getName())]
report(not plain_flops and scan_flops, "scan flops",
       f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops left")

# UNUSED SPARES
# A spare is told by its connections and never by its name, so that one taken
# into use meets the rules of a functional cell.
def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def tie_of(net):
    driver = driver_of(net) if net is not None else None
    if driver is not None and driver.getInst().getMaster().getName().startswith(("TIEHI", "TIELO")):
        return driver.getInst()
    return None


def has_loads(net):
    return any(iterm.isInputSignal() for iterm in net.getITerms()) \
        or any(bterm.getIoType() != "INPUT" for bterm in net.getBTerms())


def clock_pins(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK"]


def unused_spare(inst):
    inputs = [iterm for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getMTerm().getSigType() != "CLOCK"]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return bool(inputs) and all(tie_of(iterm.getNet()) is not None for iterm in inputs) \
        and not any(iterm.getNet() is not None and has_loads(iterm.getNet()) for iterm in outputs)


spares = {inst.getName() for inst in cells if unused_spare(inst)}
functional_flops = [inst for inst in scan_flops if inst.getName() not in spares]
spare_note = f", {len(scan_flops) - len(functional_flops)} unused spare flops exempt"

# SCAN ENABLE
enable_port = setting("scan_enable_port")


def driving_port(net, depth=0):
    if net is None or depth > 32:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inputs = [pin for pin in iterm.getInst().getITerms() if pin.isInputSignal()]
            if len(inputs) == 1:
                return driving_port(inputs[0].getNet(), depth + 1)
    return None


open_enables = [inst.getName() for inst in functional_flops
                if driving_port(inst.findITerm("SE").getNet()) != enable_port]
report(functional_flops and not open_enables, "scan enable",
       (f"every SE reaches {enable_port}" if not open_enables
        else f"{len(open_enables)} SE pins do not, such as {open_enables[:3]}") + spare_note)

# SCAN CHAINS
chain_count = int(setting("scan_chain_count"))
scan_in = setting("scan_in_port")
scan_out = setting("scan_out_port")
connected_inputs = [inst for inst in functional_flops if inst.findITerm("SI").getNet() is not None]
if setting("scan_chains_stitched") != "1" and not args.stitched:
    if connected_inputs:
        report(False, "scan chains", f"settings say unstitched, but {len(connected_inputs)} SI pins are wired")
    else:
        skip("scan chains", f"not stitched yet, all {len(functional_flops)} SI pins open" + spare_note)
else:
    def next_scan_input(net):
        pending = [(net, 0)]
        while pending:
            current, depth = pending.pop(0)
            for bterm in current.getBTerms():
                if bterm.getName().startswith(scan_out + "["):
                    return ("port", bterm.getName())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                name = iterm.getMTerm().getName()
                inst = iterm.getInst()
                if name == "SI" and scan_pattern.match(inst.getMaster().getName()):
                    return ("flop", inst)
                if inst.isBlock() and name.startswith(scan_in + "["):
                    return ("block", iterm)
                outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
                if depth < 32 and len(outputs) == 1 and outputs[0].getNet() is not None \
                        and not scan_pattern.match(inst.getMaster().getName()):
                    pending.append((outputs[0].getNet(), depth + 1))
        return None

    on_chain = set()
    chain_lengths = []
    broken = []
    for index in range(chain_count):
        port = block.findBTerm(f"{scan_in}[{index}]")
        step = ("start", None)
        net = port.getNet() if port else None
        length = 0
        while net is not None:
            step = next_scan_input(net)
            if step is None or step[0] == "port":
                break
            if step[0] == "flop":
                if step[1].getName() in on_chain:
                    step = None
                    break
                on_chain.add(step[1].getName())
                length += 1
                outputs = [pin for pin in step[1].getITerms() if pin.isOutputSignal() and pin.getNet()]
                net = outputs[0].getNet() if outputs else None
            else:
                out_name = step[1].getMTerm().getName().replace(scan_in, scan_out)
                out_pin = step[1].getInst().findITerm(out_name)
                net = out_pin.getNet() if out_pin else None
        if step is None or step[0] != "port":
            broken.append(f"chain {index}")
        chain_lengths.append(length)
    off_chain = [inst.getName() for inst in functional_flops if inst.getName() not in on_chain]
    report(not broken and not off_chain, "scan chains",
           f"{chain_count} chains of {min(chain_lengths)} to {max(chain_lengths)} flops, "
           f"{len(off_chain)} flops off chain" + (f" such as {off_chain[:3]}" if off_chain else "") + spare_note
           + (f", broken: {broken}" if broken else ""))

# SPARE CELLS
if design.evalTclString("info exists spare_kinds") == "1":
    kind_words = setting_list("spare_kinds")
    kinds = [(kind_words[index], kind_words[index + 1], int(kind_words[index + 2]))
             for index in range(0, len(kind_words), 3)]
    kind_of = {master: kind for kind, master, _ in kinds}
    tie_high = setting("spare_tie_high")
    tie_low = setting("spare_tie_low")
    tied_high = set(setting_list("spare_tied_high"))
    gate_pattern = re.compile(setting("clock_gate_pattern"))
    group_pattern = re.compile(r"spare_g(\d+)_")

    groups = {}
    for inst in cells:
        match = group_pattern.match(inst.getName())
        if match:
            groups.setdefault(int(match.group(1)), []).append(inst)
    numbers = sorted(groups)
    label = {number: f"spare_g{number:02d}" for number in numbers}
    strays = sorted(name for name in spares if not group_pattern.match(name))

    # contents
    # A spare that a fix has taken still counts in its group, and is judged
    # as a functional cell by the other rules.
    used = []
    group_faults = []
    for number in numbers:
        counts = collections.Counter()
        ties = {tie_high: [], tie_low: []}
        faults = []
        for inst in groups[number]:
            master = inst.getMaster().getName()
            if master in ties:
                ties[master].append(inst)
                continue
            counts[master] += 1
            if inst.getName() not in spares:
                used.append(inst.getName())
        for kind, master, count in kinds:
            if counts[master] != count:
                faults.append(f"{kind} {counts[master]} of {count}")
        faults += [f"{count} {master}, not a spare kind" for master, count in counts.items() if master not in kind_of]
        faults += [f"{len(found)} {master}" for master, found in ties.items() if len(found) != 1]
        for inst in groups[number]:
            if inst.getName() not in spares:
                continue
            wanted = tie_high if kind_of.get(inst.getMaster().getName()) in tied_high else tie_low
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getSigType() != "CLOCK":
                    tie = tie_of(iterm.getNet())
                    if tie not in ties[wanted]:
                        faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on {tie.getName()}, "
                                      f"not the group's {wanted}")
        if faults:
            group_faults.append(f"{label[number]}: {', '.join(faults[:4])}")
    spare_count = sum(count for _, _, count in kinds)
    report(numbers and not group_faults, "spare groups",
           f"{len(numbers)} groups, each with {spare_count} spares of {len(kinds)} kinds ({len(used)} used) on its own "
           f"{tie_high} and {tie_low}" if numbers and not group_faults
           else f"{len(group_faults)} of {len(numbers)} groups wrong, such as {'; '.join(group_faults[:3])}")
    print(f"INFO used spares: {len(used)}" + (f", {used[:8]}" if used else ""))
    if strays:
        print(f"INFO unused spares outside the groups: {len(strays)}, such as {strays[:3]}")

    # numbering
    if level == "top":
        wanted_numbers = list(range(int(setting("spare_spine_groups")) + 1))
    else:
        wanted_numbers = list(range(max(numbers, default=0) + 1))
    missing_numbers = [f"{number:02d}" for number in wanted_numbers if number not in groups]
    extra_numbers = [f"{number:02d}" for number in numbers if number not in wanted_numbers]
    report(not missing_numbers and not extra_numbers, "spare group count",
           f"{len(numbers)} groups, spare_g00 to spare_g{wanted_numbers[-1]:02d}"
           + (f", missing {missing_numbers}" if missing_numbers else "")
           + (f", beyond the plan {extra_numbers}" if extra_numbers else ""))

    # reach
    centres = numpy.array([
        [sum(inst.getBBox().xMin() + inst.getBBox().xMax() for inst in groups[number]) / 2 / len(groups[number]),
         sum(inst.getBBox().yMin() + inst.getBBox().yMax() for inst in groups[number]) / 2 / len(groups[number])]
        for number in numbers]) / dbu
    worst = None
    if level != "top":
        reach = float(setting("spare_reach"))
        row_count = 0
        for row in block.getRows() if numbers else []:
            box = row.getBBox()
            site = row.getSite()
            steps = numpy.arange(row.getSiteCount())
            if row.getDirection() == "HORIZONTAL":
                xs = (box.xMin() + steps * row.getSpacing() + site.getWidth() / 2) / dbu
                ys = numpy.full(xs.shape, (box.yMin() + box.yMax()) / 2 / dbu)
            else:
                ys = (box.yMin() + steps * row.getSpacing() + site.getHeight() / 2) / dbu
                xs = numpy.full(ys.shape, (box.xMin() + box.xMax()) / 2 / dbu)
            squares = (xs[:, None] - centres[None, :, 0]) ** 2 + (ys[:, None] - centres[None, :, 1]) ** 2
            nearest = squares.argmin(axis=1)
            distances = numpy.sqrt(squares[steps, nearest])
            far = int(distances.argmax())
            if worst is None or distances[far] > worst[0]:
                worst = (float(distances[far]), float(xs[far]), float(ys[far]), numbers[nearest[far]])
            row_count += 1
        if worst is None:
            report(False, "spare reach", f"nothing to measure, {len(numbers)} groups and {row_count} rows")
        else:
            report(worst[0] <= reach, "spare reach",
                   f"farthest site of {row_count} rows {worst[0]:.2f} um from a group centre, limit {reach} um, "
                   f"at ({worst[1]:.3f}, {worst[2]:.3f}) um next to {label[worst[3]]}")

    # clocks
    # The trace goes on through a clock gate to its clock input, so that a
    # gate on the way is named rather than taken for the source.
    def clock_source(net):
        gates = []
        for _ in range(64):
            if net is None:
                return "an open pin", gates
            port = next((bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"), None)
            if port is not None:
                return port, gates
            driver = driver_of(net)
            if driver is None:
                return f"undriven net {net.getName()}", gates
            inst = driver.getInst()
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if gate_pattern.match(inst.getMaster().getName()) and len(clock_pins(inst)) == 1:
                gates.append(inst.getName())
                net = clock_pins(inst)[0].getNet()
            elif len(inputs) == 1:
                net = inputs[0].getNet()
            else:
                return f"{inst.getName()} ({inst.getMaster().getName()})", gates
        return "a loop", gates

    spare_clock = setting("spare_clock")
    spine_groups = int(setting("spare_spine_groups")) if level == "top" else None
    clock_faults = []
    group_clocks = collections.Counter()
    clock_of_group = {}
    for number in numbers:
        wanted = spare_clock if spine_groups is None or number < spine_groups \
            else setting("spare_register_group_clock")
        flops = [inst for inst in groups[number] if inst.getName() in spares and clock_pins(inst)]
        sources = set()
        for inst in flops:
            source, gates = clock_source(clock_pins(inst)[0].getNet())
            sources.add(source)
            if source != wanted or gates:
                clock_faults.append(f"{inst.getName()} on {source}" + (f" through {gates[0]}" if gates else "")
                                    + f", wanted {wanted} without a clock gate")
        if not flops:
            clock_faults.append(f"{label[number]} has no unused spare flop")
        group_clocks.update(sources)
        clock_of_group[number] = "/".join(sorted(sources)) or "none"
    clock_summary = ", ".join(f"{port} {count}" for port, count in sorted(group_clocks.items()))
    report(numbers and not clock_faults, "spare clocks",
           f"groups by clock port: {clock_summary}, no clock gate on the way" if not clock_faults
           else f"{len(clock_faults)} faults, such as {clock_faults[:3]}")

    # summary
    members = [inst for number in numbers for inst in groups[number]]
    if args.spare_list:
        with open(args.spare_list, "w") as listing:
            listing.write("instance\tcell\tgroup\tclock\tx_um\ty_um\n")
            for number in numbers:
                for inst in sorted(groups[number], key=lambda item: item.getName()):
                    if inst.getName() not in spares:
                        continue
                    box = inst.getBBox()
                    listing.write(f"{inst.getName()}\t{inst.getMaster().getName()}\t{label[number]}\t"
                                  f"{clock_of_group[number]}\t{microns(box.xMin()):.3f}\t{microns(box.yMin()):.3f}\n")
        print(f"INFO spare list: {args.spare_list}")
    print(f"INFO spares at the {level}: {len(numbers)} groups, {len(members)} cells, "
          f"{sum(inst.getName() in spares for inst in members)} of them unused spares, "
          + (f"worst distance {worst[0]:.2f} um, " if worst else "") + f"groups by clock port: {clock_summary or 'none'}")
    if level != "top":
        def area(insts):
            return sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in insts)

        logic = [inst for inst in block.getInsts()
                 if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
        print(f"INFO utilization: cells and macros cover {100 * area(logic) / core_area:.1f}% of the core with "
              f"spares, {100 * (area(logic) - area(members)) / core_area:.1f}% without; the outline was drawn for "
              f"{100 * float(setting('start_utilization')):.0f}% of the synthesized netlist")

# PARTITION ROWS AND CHANNELS
if level == "top":
    channel_limit = float(setting("channel_limit"))
    middle = (die.yMin() + die.yMax()) / 2
    upper = sorted((inst for inst in macros if inst.getBBox().yMin() > middle), key=lambda inst: inst.getBBox().xMin())
    lower = sorted((inst for inst in macros if inst.getBBox().yMax() < middle), key=lambda inst: inst.getBBox().xMin())
    per_row = int(setting("partitions_per_row"))
    upper_orientation, lower_orientation = setting_list("row_orientations")
    report(len(upper) == per_row and len(lower) == per_row
           and all(inst.getOrient() == upper_orientation for inst in upper)
           and all(inst.getOrient() == lower_orientation for inst in lower),
           "partition rows", f"upper row {len(upper)} in {sorted({i.getOrient() for i in upper})}, "
           f"lower row {len(lower)} in {sorted({i.getOrient() for i in lower})}")
    gaps = [microns(right.getBBox().xMin() - left.getBBox().xMax())
            for row in (upper, lower) for left, right in zip(row, row[1:])]
    report(gaps and max(gaps) <= channel_limit and min(gaps) >= 0, "channels",
           f"{min(gaps):.2f} to {max(gaps):.2f} um between partitions, limit {channel_limit} um" if gaps
           else "no neighbouring partitions")
    if upper and lower:
        spine = microns(min(inst.getBBox().yMin() for inst in upper) - max(inst.getBBox().yMax() for inst in lower))
        print(f"INFO spine: {spine:.2f} um between the rows")

# RESULT
if failures:
    print(f"floorplan check failed: {', '.join(failures)}")
    sys.exit(1)
print("floorplan check passed")

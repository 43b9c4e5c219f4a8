#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCALES = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
GROUPS = ("clock", "register", "combinational")
GROUP_NAMES = {"clock": "clock network", "register": "registers", "combinational": "combinational"}


class CheckError(Exception):
    pass


# NETLIST
# Both levels are flat: ports, wires and cell instances whose pins name a
# net, a bit of a bus or a concatenation of them. The top also holds the
# partition instances.
def tokens(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    stream = list(tokens(path))
    position = 0
    module = None
    buses = {}
    ports = []
    instances = []

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def bits(expression):
        if expression[0] == "{":
            found = []
            inner = expression[1:-1]
            depth = 0
            start = 0
            for index, token in enumerate(inner + [","]):
                depth += token == "{"
                depth -= token == "}"
                if token == "," and depth == 0:
                    found += bits(inner[start:index])
                    start = index + 1
            return found
        name = expression[0]
        if "'" in name:
            return [None] * int(name.split("'")[0])
        if len(expression) >= 4 and expression[1] == "[":
            return [f"{name}[{expression[2]}]"]
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(stream):
        word = take()
        if word == "module":
            if module is not None:
                raise CheckError(f"{path} holds more than one module")
            module = take()
            while take() != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            declaration = []
            while stream[position] != ";":
                declaration.append(take())
            take(";")
            names = [name for name in declaration[5 if declaration[:1] == ["["] else 0:] if name != ","]
            if declaration[:1] == ["["]:
                high, low = int(declaration[1]), int(declaration[3])
                for name in names:
                    buses[name] = (high, low)
            if word != "wire":
                ports += [bit for name in names for bit in bits([name])]
        elif word == "endmodule":
            continue
        elif word == "assign":
            raise CheckError(f"{path}: assign statements are not read")
        else:
            name = take()
            take("(")
            pins = {}
            while stream[position] != ")":
                take(".")
                pin = take()
                take("(")
                depth = 0
                expression = []
                while depth or stream[position] != ")":
                    token = take()
                    depth += token == "{"
                    depth -= token == "}"
                    expression.append(token)
                take(")")
                if stream[position] == ",":
                    take()
                if not expression:
                    continue
                # Tied pins do not switch and are left out.
                nets = bits(expression)
                names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
                pins.update((name, net) for name, net in zip(names, nets) if net is not None)
            take(")")
            take(";")
            instances.append((word, name, pins))
    if module is None:
        raise CheckError(f"{path} holds no module")
    return module, ports, instances


# ACTIVITY
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_tree(path):
    with open(path) as source:
        text = source.read()
    stack = [[]]
    for token in re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise CheckError(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][:1] != ["SAIFILE"]:
        raise CheckError(f"{path} is not a SAIF file")
    return stack[0][0]


def child(level, name, path):
    found = next((item for item in level if isinstance(item, list) and item[:1] == ["INSTANCE"]
                  and unescape(item[1]) == name), None)
    if found is None:
        raise CheckError(f"{path} has no instance {name}")
    return found


def nets_of(level):
    nets = {}
    for block in level:
        if isinstance(block, list) and block[:1] == ["NET"]:
            for entry in block[1:]:
                nets[unescape(entry[0])] = {state[0]: int(state[1]) for state in entry[1:]}
    return nets


def read_activity(path, scope):
    """Time step, duration and the scope instance's subtree."""
    tree = read_tree(path)
    fields = {item[0]: item[1:] for item in tree[1:] if isinstance(item, list) and item and isinstance(item[0], str)}
    try:
        multiplier, unit = fields["TIMESCALE"]
        tick_ns = int(multiplier) * SCALES[unit]
        duration = int(fields["DURATION"][0])
    except (KeyError, ValueError):
        raise CheckError(f"{path} has no usable TIMESCALE or DURATION")
    level = tree
    for name in scope.split("/"):
        level = child(level, name, path)
    return tick_ns, duration, level


def entry(name, states):
    return (f"({name} (T0 {states.get('T0', 0)}) (T1 {states.get('T1', 0)}) "
            f"(TX {states.get('TX', 0)}) (TC {states.get('TC', 0)}))")


def pin_lines(ports, instances, nets, missing):
    """The nets' activity on every pin that they reach, which the timer reads."""
    lines = ["(NET"] + [entry(port, nets[port]) for port in ports if port in nets] + [")"]
    annotated = 0
    for _, instance, pins in instances:
        found = [(pin, nets[net]) for pin, net in pins.items() if net in nets]
        missing += [f"{instance}/{pin}" for pin, net in pins.items() if net not in nets]
        if found:
            lines += [f"(INSTANCE {instance}", "(NET"] + [entry(pin, states) for pin, states in found] + [")", ")"]
            annotated += len(found)
    return lines, annotated


def pins(arguments):
    _, top_ports, top_instances = read_netlist(arguments.top_netlist)
    partition_module, partition_ports, partition_instances = read_netlist(arguments.partition_netlist)
    partitions = sorted(name for master, name, _ in top_instances if master == partition_module)
    top_cells = [instance for instance in top_instances if instance[0] != partition_module]
    tick_ns, duration, dut = read_activity(arguments.activity, arguments.scope)
    unit = {value: key for key, value in SCALES.items()}[tick_ns]

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE 1 {unit})", f"(DURATION {duration})"]
    names = arguments.scope.split("/")
    lines += [f"(INSTANCE {name}" for name in names]
    missing = []
    top_nets = nets_of(dut)
    body, annotated = pin_lines(top_ports, top_cells, top_nets, missing)
    lines += body
    unknown = {"top": [sum(states.get("TX", 0) for states in top_nets.values()), len(top_nets)]}
    for partition in partitions:
        nets = nets_of(child(dut, partition, arguments.activity))
        body, count = pin_lines(partition_ports, partition_instances, nets, missing)
        lines += [f"(INSTANCE {partition}"] + body + [")"]
        annotated += count
        unknown[partition] = [sum(states.get("TX", 0) for states in nets.values()), len(nets)]
    lines += [")"] * len(names)
    lines.append(")")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")

    stats = {
        "length_ns": duration * tick_ns,
        "duration": duration,
        "partitions": partitions,
        "top_cells": len(top_cells),
        "partition_cells": len(partition_instances),
        "annotated": annotated,
        "missing": len(missing),
        "first_missing": missing[:5],
        "unknown": unknown,
        "ports": {port: top_nets[port] for port in top_ports if port in top_nets},
    }
    with open(arguments.out + ".json", "w") as output:
        json.dump(stats, output, indent=1)
    print(f"{arguments.activity}: {annotated} pins in {len(partitions)} partitions and the top take the activity "
          f"of their net, {len(missing)} have none")
    return 0


# CHECKS
def window(text):
    start, end = (float(value) for value in text.split(":"))
    if end <= start:
        raise CheckError(f"the window {text} ends before it starts")
    return start, end


def read_power(path):
    values = {}
    with open(path) as source:
        for line in source:
            key, value = line.split()
            values[key] = float(value)
    return values


Cell = collections.namedtuple("Cell", "name level unit master group total leakage")


def read_cells(path, partitions):
    """Each cell's level, unit, master, group and power in mW."""
    cells = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:3] != ["cell", "master", "group"]:
            raise CheckError(f"{path} is not a table of cell power")
        for line in source:
            name, master, group, _, _, leakage, total = line.rstrip("\n").split("\t")
            head, _, local = name.partition("/")
            level = "partitions" if local and head in partitions else "top"
            if level == "top":
                local = name
            unit = local.rpartition(".")[0] or f"(no unit, {GROUP_NAMES.get(group, group)})"
            cells.append(Cell(name, level, unit, master, group, float(total), float(leakage)))
    return cells


def figure(path, name):
    with open(path) as source:
        found = re.findall(rf"^FIGURE {name} (\S+)", source.read(), re.M)
    return float(found[-1]) if found else None


def check_window(name, text, stats, power, cells, arguments):
    """The problems of one window's activity and power."""
    problems = []
    start, end = window(text)
    partitions = stats["partitions"]
    ports = stats["ports"]

    # Recorded stretch, partitions and cells
    length_ns = stats["length_ns"]
    if abs(length_ns - (end - start)) > 1.0:
        problems.append(f"the {name} run recorded {length_ns:.1f} ns, not the {end - start:.1f} ns of its window")
    if len(partitions) != arguments.partitions or power["partitions"] != arguments.partitions:
        problems.append(f"{len(partitions)} partitions in the {name} activity and {power['partitions']:.0f} "
                        f"in the timer, not {arguments.partitions}")
    expected_cells = stats["top_cells"] + len(partitions) * stats["partition_cells"]
    if len(cells) != expected_cells or power["cells"] != expected_cells:
        problems.append(f"the timer has {len(cells)} cells in the {name} window, the netlists {expected_cells}")

    # Clocks
    for clock, period_ns in arguments.clock:
        toggles = ports.get(clock, {}).get("TC", 0)
        expected = 2 * length_ns / period_ns
        if abs(toggles - expected) > 0.01 * expected:
            problems.append(f"{clock} toggles {toggles} times in the {name} window, not {expected:.0f} "
                            f"(stopped or at another period)")

    # Valid
    valid = {port: states for port, states in ports.items() if re.fullmatch(arguments.valid, port)}
    if len(valid) != arguments.partitions:
        problems.append(f"the {name} activity has {len(valid)} valid inputs, not {arguments.partitions}")
    shares = [states.get("T1", 0) / stats["duration"] for states in valid.values()]
    stats["valid_share"] = sum(shares) / len(shares) if shares else float("nan")
    if name == "busy" and not min(shares, default=0) >= arguments.least_busy_valid / 100:
        problems.append(f"valid is high in {100 * min(shares, default=0):.1f}% of the busy window on the least "
                        f"busy antenna (at least {arguments.least_busy_valid:g}% on each)")
    if name == "idle":
        moving = [port for port, states in valid.items() if states.get("T0", 0) != stats["duration"]]
        if moving:
            problems.append(f"valid is not held low through the idle window on {len(moving)} antennas, first "
                            f"{moving[0]} ({100 * stats['valid_share']:.1f}% high on average)")

    # Unknown time switches nothing, so it lowers the power. In the busy
    # window that raises the ratio, and registers that the capture has not
    # loaded yet are allowed for.
    unknown_ticks = sum(ticks for ticks, _ in stats["unknown"].values())
    net_count = sum(count for _, count in stats["unknown"].values())
    stats["unknown_share"] = unknown_ticks / (stats["duration"] * net_count) if net_count else float("nan")
    most_unknown = arguments.most_busy_unknown if name == "busy" else arguments.most_idle_unknown
    if not stats["unknown_share"] <= most_unknown / 100:
        problems.append(f"nets are unknown for {100 * stats['unknown_share']:.2f}% of the {name} window "
                        f"(at most {most_unknown:g}%)")

    # Annotation
    if stats["missing"]:
        problems.append(f"{stats['missing']} pins have no activity in the {name} window, "
                        f"first {stats['first_missing'][0]}")
    annotated, unannotated = power["pins_annotated"], power["pins_unannotated"]
    if annotated <= 0 or unannotated < 0:
        problems.append(f"the timer read no activity for the {name} window")
    elif unannotated > arguments.most_unannotated / 100 * (annotated + unannotated):
        problems.append(f"{unannotated:.0f} pins are without activity in the timer in the {name} window "
                        f"(at most {arguments.most_unannotated:g}%)")
    drivers = power["unannotated_drivers"]
    if drivers < 0 or drivers > arguments.most_unparasitic / 100 * power["nets"]:
        problems.append(f"{drivers:.0f} drivers of {power['nets']:.0f} nets have no parasitics "
                        f"(at most {arguments.most_unparasitic:g}%)")

    # Groups against the timer's totals
    for group in ("macro",) + GROUPS:
        summed = sum(cell.total for cell in cells if cell.group == group)
        timer = power[f"design_{group}_mw"]
        if abs(summed - timer) > 0.005 * power["design_total_mw"] + 1e-6:
            problems.append(f"the {name} cells of group {group} add up to {summed:.3f} mW, the timer gives "
                            f"{timer:.3f} mW")
    if power["design_pad_mw"] > 1e-9:
        problems.append(f"the timer gives {power['design_pad_mw']:.3f} mW to pads in the {name} window")

    # Figures against the run that gave the window
    if name in arguments.from_reference:
        printed = "capture_start_ns" if name == "busy" else "idle_start_ns"
        reference = figure(arguments.reference, printed)
        netlist = figure(f"{arguments.work}/{name}.log", printed)
        if reference is None or netlist is None or abs(reference - netlist) > 1.0:
            problems.append(f"the routed netlists print {printed} {netlist}, the RTL {reference}")
    return problems


def standard_power(cells, level=None, group=None, field="total"):
    return sum(getattr(cell, field) for cell in cells if cell.group != "macro"
               and (level is None or cell.level == level) and (group is None or cell.group == group))


def verdict(arguments):
    problems = []
    windows = {}
    for name, text in (("busy", arguments.busy_window), ("idle", arguments.idle_window)):
        with open(f"{arguments.work}/{name}_pins.saif.json") as source:
            stats = json.load(source)
        power = read_power(f"{arguments.work}/{name}.power")
        cells = read_cells(f"{arguments.work}/{name}_cells.tsv", set(stats["partitions"]))
        problems += check_window(name, text, stats, power, cells, arguments)
        windows[name] = (window(text), stats, power, cells)
    busy_cells = windows["busy"][3]
    idle_cells = windows["idle"][3]
    partition_count = len(windows["busy"][1]["partitions"])

    # WINDOWS
    print(f"Power of chios_smon at the typical corner, {arguments.note}")
    print()
    print(f"{'window':8}{'from ns':>10}{'to ns':>10}{'valid %':>9}{'unknown %':>11}"
          + "".join(f"{clock + ' MHz':>11}" for clock, _ in arguments.clock) + f"{'pins':>10}{'unannotated':>13}")
    for name, ((start, end), stats, power, _) in windows.items():
        clocks = "".join(f"{stats['ports'].get(clock, {}).get('TC', 0) / 2 / stats['length_ns'] * 1e3:>11.1f}"
                         for clock, _ in arguments.clock)
        print(f"{name:8}{start:>10.1f}{end:>10.1f}{100 * stats['valid_share']:>9.1f}"
              f"{100 * stats['unknown_share']:>11.2f}{clocks}{power['pins_annotated']:>10.0f}"
              f"{power['pins_unannotated']:>13.0f}")
    print()

    # LEVELS
    idle_total = standard_power(idle_cells)
    print(f"{'standard cells, mW':30}{'busy':>10}{'idle':>10}{'idle/busy %':>13}{'idle share %':>14}")
    rows = (("top's own cells", "top"), (f"partitions' cells ({partition_count})", "partitions"), ("total", None))
    for label, level in rows:
        busy = standard_power(busy_cells, level)
        idle = standard_power(idle_cells, level)
        ratio = 100 * idle / busy if busy > 0 else float("inf")
        share = 100 * idle / idle_total if idle_total > 0 else float("nan")
        print(f"{label:30}{busy:>10.3f}{idle:>10.3f}{ratio:>13.1f}{share:>14.1f}")
    print(f"{'  of which leakage':30}{standard_power(busy_cells, field='leakage'):>10.3f}"
          f"{standard_power(idle_cells, field='leakage'):>10.3f}")
    macros = [sum(cell.total for cell in cells if cell.group == "macro") for cells in (busy_cells, idle_cells)]
    macro_count = sum(1 for cell in busy_cells if cell.group == "macro")
    print(f"{f'macros ({macro_count}), estimate':30}{macros[0]:>10.3f}{macros[1]:>10.3f}")
    print("The macros have typical views only, so their power is an estimate and is left out of the ratio.")
    print()

    # GROUPS
    print(f"{'by group, mW':20}{'busy top':>11}{'busy part.':>12}{'idle top':>11}{'idle part.':>12}")
    for group in GROUPS:
        values = [standard_power(cells, level, group) for cells in (busy_cells, idle_cells)
                  for level in ("top", "partitions")]
        print(f"{GROUP_NAMES[group]:20}" + "".join(f"{value:>{width}.3f}" for value, width in zip(values, (11, 12, 11, 12))))
    print()

    # HIGHEST
    units = collections.defaultdict(float)
    unit_cells = collections.Counter()
    for cell in idle_cells:
        if cell.group != "macro":
            key = ("chios_smon" if cell.level == "top" else f"smon_antenna x{partition_count}", cell.unit)
            units[key] += cell.total
            unit_cells[key] += 1
    print("Units with the most idle power, those of the partitions summed over the instances")
    print(f"  {'level':18}{'unit':42}{'cells':>8}{'idle mW':>10}")
    for (level, unit), total in sorted(units.items(), key=lambda item: -item[1])[:10]:
        print(f"  {level:18}{unit:42}{unit_cells[(level, unit)]:>8}{total:>10.4f}")
    print()
    print("Cells with the most idle power")
    print(f"  {'cell':58}{'master':24}{'group':15}{'idle mW':>10}")
    standard = [cell for cell in idle_cells if cell.group != "macro"]
    for cell in sorted(standard, key=lambda cell: -cell.total)[:10]:
        print(f"  {cell.name:58}{cell.master:24}{GROUP_NAMES[cell.group]:15}{cell.total:>10.4f}")
    print()

    # VERDICT
    busy_total = standard_power(busy_cells)
    ratio = 100 * idle_total / busy_total if busy_total > 0 else float("inf")
    if arguments.minutes is not None:
        print(f"run time {arguments.minutes:.0f} min")
    print(f"idle over busy standard-cell power of the whole design: {ratio:.1f}% (limit {arguments.limit:g}%)")
    if not ratio <= arguments.limit:
        problems.append(f"idle power is {ratio:.1f}% of the busy power, above {arguments.limit:g}%")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL idle-power: {len(problems)} problem(s), ratio {ratio:.1f}%")
        return 1
    print(f"PASS idle-power: ratio {ratio:.1f}% (limit {arguments.limit:g}%)")
    return 0


def clock(text):
    port, _, period = text.partition(":")
    return port, float(period)


def main():
    parser = argparse.ArgumentParser(description="activity on every pin of the design and the idle power verdict")
    commands = parser.add_subparsers(dest="command", required=True)
    mapping = commands.add_parser("pins", help="the activity of every net on the pins it reaches")
    mapping.add_argument("--top-netlist", required=True)
    mapping.add_argument("--partition-netlist", required=True)
    mapping.add_argument("--activity", required=True, help="SAIF with the nets of the top and its partitions")
    mapping.add_argument("--scope", required=True, help="instance path of the top, with / between levels")
    mapping.add_argument("--out", required=True)
    judging = commands.add_parser("verdict", help="both windows' checks, powers and ratio")
    judging.add_argument("--work", required=True)
    judging.add_argument("--busy-window", required=True)
    judging.add_argument("--idle-window", required=True)
    judging.add_argument("--clock", type=clock, action="append", default=[], help="PORT:PERIOD_NS")
    judging.add_argument("--valid", default=r"rx\d+_valid", help="pattern of the top's valid inputs")
    judging.add_argument("--partitions", type=int, default=8)
    judging.add_argument("--limit", type=float, default=15.0, help="percent")
    judging.add_argument("--least-busy-valid", type=float, default=80.0, help="percent of the busy window")
    judging.add_argument("--most-busy-unknown", type=float, default=10.0, help="percent of net time")
    judging.add_argument("--most-idle-unknown", type=float, default=1.0, help="percent of net time")
    judging.add_argument("--most-unannotated", type=float, default=0.5, help="percent of pins")
    judging.add_argument("--most-unparasitic", type=float, default=1.0, help="percent of nets")
    judging.add_argument("--reference", help="log of the RTL run that gave windows")
    judging.add_argument("--from-reference", action="append", default=[], choices=("busy", "idle"),
                         help="a window taken from that run")
    judging.add_argument("--minutes", type=float, help="run time up to the verdict")
    judging.add_argument("--note", default="")
    arguments = parser.parse_args()
    try:
        return pins(arguments) if arguments.command == "pins" else verdict(arguments)
    except (CheckError, OSError, ValueError, KeyError, ZeroDivisionError) as error:
        print(f"FAIL idle-power: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCALES = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


class CheckError(Exception):
    pass


# NETLIST
# The partition's netlist is flat: ports, wires and cell instances whose pins
# name a net, a bit of a bus or a concatenation of them.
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
            instances.append((name, pins))
    return ports, instances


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


def read_activity(path, scope):
    """Time step, duration and the nets directly inside the scope instance."""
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
        level = next((item for item in level if isinstance(item, list) and item[:1] == ["INSTANCE"]
                      and unescape(item[1]) == name), None)
        if level is None:
            raise CheckError(f"{path} has no instance {scope}")
    nets = {}
    for block in level:
        if isinstance(block, list) and block[:1] == ["NET"]:
            for entry in block[1:]:
                states = {state[0]: int(state[1]) for state in entry[1:]}
                nets[unescape(entry[0])] = states
    return tick_ns, duration, nets


def write_pin_activity(path, scope, tick_ns, duration, ports, instances, nets):
    """The nets' activity on every pin that they reach, which the timer reads."""
    unit = {value: key for key, value in SCALES.items()}[tick_ns]
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE 1 {unit})", f"(DURATION {duration})"]
    names = scope.split("/")
    lines += [f"(INSTANCE {name}" for name in names]

    def entry(pin, states):
        return f"({pin} (T0 {states.get('T0', 0)}) (T1 {states.get('T1', 0)}) (TX {states.get('TX', 0)}) (TC {states.get('TC', 0)}))"

    lines.append("(NET")
    lines += [entry(port, nets[port]) for port in ports if port in nets]
    lines.append(")")
    annotated = 0
    missing = []
    for instance, pins in instances:
        found = [(pin, nets[net]) for pin, net in pins.items() if net in nets]
        missing += [f"{instance}/{pin}" for pin, net in pins.items() if net not in nets]
        if found:
            lines += [f"(INSTANCE {instance}", "(NET"] + [entry(pin, states) for pin, states in found] + [")", ")"]
            annotated += len(found)
    lines += [")"] * len(names)
    lines.append(")")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return annotated, missing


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


def pins(arguments):
    tick_ns, duration, nets = read_activity(arguments.activity, arguments.scope)
    ports, instances = read_netlist(arguments.netlist)
    annotated, missing = write_pin_activity(arguments.out, arguments.scope, tick_ns, duration, ports, instances, nets)
    with open(arguments.out + ".json", "w") as stats:
        json.dump({"annotated": annotated, "missing": len(missing), "first_missing": missing[:5]}, stats)
    print(f"{arguments.activity}: {annotated} pins take the activity of their net, {len(missing)} have none")
    return 0


def verdict(arguments):
    problems = []
    rows = []
    powers = {}
    for name, text in (("busy", arguments.busy_window), ("idle", arguments.idle_window)):
        start, end = window(text)
        tick_ns, duration, nets = read_activity(f"{arguments.work}/{name}.saif", arguments.scope)
        length_ns = duration * tick_ns
        if abs(length_ns - (end - start)) > 1.0:
            problems.append(f"the {name} run recorded {length_ns:.1f} ns, not the {end - start:.1f} ns of its window")
        for port in (arguments.valid, arguments.clock):
            if port not in nets:
                raise CheckError(f"the {name} activity has no port {port}")
        valid_share = nets[arguments.valid].get("T1", 0) / duration
        clock_toggles = nets[arguments.clock].get("TC", 0)
        expected_toggles = 2 * length_ns / arguments.period_ns
        unknown = sum(states.get("TX", 0) for states in nets.values()) / (duration * len(nets))
        if abs(clock_toggles - expected_toggles) > 0.01 * expected_toggles:
            problems.append(f"{arguments.clock} toggles {clock_toggles} times in the {name} window, "
                            f"not {expected_toggles:.0f} (stopped or at another period)")
        if name == "busy" and valid_share < arguments.least_busy_valid / 100:
            problems.append(f"{arguments.valid} is high in only {100 * valid_share:.1f}% of the busy window "
                            f"(at least {arguments.least_busy_valid:g}%)")
        if name == "idle" and (nets[arguments.valid].get("T1", 0) or nets[arguments.valid].get("TC", 0)):
            problems.append(f"{arguments.valid} is high in {100 * valid_share:.1f}% of the idle window")
        # Unknown time switches nothing, so it lowers the power. In the busy
        # window that raises the ratio, and reads of memory words that the run
        # never wrote are allowed for.
        most_unknown = arguments.most_busy_unknown if name == "busy" else arguments.most_idle_unknown
        if unknown > most_unknown / 100:
            problems.append(f"nets are unknown for {100 * unknown:.1f}% of the {name} window "
                            f"(at most {most_unknown:g}%)")
        with open(f"{arguments.work}/{name}_pins.saif.json") as source:
            mapped = json.load(source)
        if mapped["missing"]:
            problems.append(f"{mapped['missing']} pins have no activity in the {name} window, "
                            f"first {mapped['first_missing'][0]}")
        power = read_power(f"{arguments.work}/{name}.power")
        powers[name] = power["cells_mw"]
        rows.append((name, start, end, 100 * valid_share, clock_toggles / 2 / length_ns * 1e3, 100 * unknown,
                     power["cells_mw"], power["macro_mw"], mapped["annotated"]))
    if arguments.figures:
        with open(f"{arguments.work}/idle.log") as source:
            printed = re.findall(r"^FIGURE idle_start_ns (\S+)", source.read(), re.M)
        start, _ = window(arguments.idle_window)
        if not printed or abs(float(printed[-1]) - start) > 1.0:
            problems.append(f"the routed netlist does not start its idle window at {start} ns, as the RTL does")

    print(f"Standard-cell power at the typical corner, {arguments.note}")
    print()
    print(f"{'window':8}{'from ns':>10}{'to ns':>10}{'valid %':>9}{'clock MHz':>11}{'unknown %':>11}"
          f"{'cells mW':>10}{'macros mW':>11}{'pins':>9}")
    for name, start, end, valid_share, clock_mhz, unknown, cells, macros, annotated in rows:
        print(f"{name:8}{start:>10.1f}{end:>10.1f}{valid_share:>9.1f}{clock_mhz:>11.1f}{unknown:>11.1f}"
              f"{cells:>10.3f}{macros:>11.3f}{annotated:>9}")
    ratio = 100 * powers["idle"] / powers["busy"] if powers["busy"] > 0 else float("inf")
    print()
    print(f"idle over busy standard-cell power: {ratio:.1f}% (limit {arguments.limit:g}%)")
    if ratio > arguments.limit:
        problems.append(f"idle power is {ratio:.1f}% of the busy power, above {arguments.limit:g}%")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL idle-power: {len(problems)} problem(s), ratio {ratio:.1f}%")
        return 1
    print(f"PASS idle-power: ratio {ratio:.1f}% (limit {arguments.limit:g}%)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="activity on the partition's pins and the idle power verdict")
    commands = parser.add_subparsers(dest="command", required=True)
    mapping = commands.add_parser("pins", help="the activity of every net on the pins it reaches")
    mapping.add_argument("--netlist", required=True)
    mapping.add_argument("--activity", required=True, help="SAIF with the nets of the scope instance")
    mapping.add_argument("--scope", required=True, help="instance path with / between levels")
    mapping.add_argument("--out", required=True)
    judging = commands.add_parser("verdict", help="both windows' checks, powers and ratio")
    judging.add_argument("--work", required=True)
    judging.add_argument("--scope", required=True)
    judging.add_argument("--busy-window", required=True)
    judging.add_argument("--idle-window", required=True)
    judging.add_argument("--period-ns", type=float, required=True)
    judging.add_argument("--limit", type=float, default=15.0, help="percent")
    judging.add_argument("--least-busy-valid", type=float, default=80.0, help="percent of the busy window")
    judging.add_argument("--most-busy-unknown", type=float, default=10.0, help="percent of net time")
    judging.add_argument("--most-idle-unknown", type=float, default=1.0, help="percent of net time")
    judging.add_argument("--valid", default="rx_valid")
    judging.add_argument("--clock", default="clk")
    judging.add_argument("--figures", action="store_true", help="the idle window came from the RTL's figures")
    judging.add_argument("--note", default="the partition")
    arguments = parser.parse_args()
    try:
        return pins(arguments) if arguments.command == "pins" else verdict(arguments)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL idle-power: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import random
import re
import shlex
import subprocess
import sys

SHIFT_HALF_NS = 5  # 100 MHz shift clock
VT_COPIES = ("L", "SL")


class CheckError(Exception):
    pass


# NETLIST READING
def statements(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def read_netlist(path, modules):
    instance_pattern = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(")
    declaration_pattern = re.compile(r"^(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$")
    names = []
    module = None
    for statement in statements(path):
        words = statement.split()
        if words[0] == "module":
            name = re.match(r"module\s+(\\\S+|[\w$]+)", statement).group(1)
            module = {"ports": {}, "order": [], "instances": {}, "pins": {}, "assigned": set()}
            modules[name] = module
            names.append(name)
        elif module is None:
            continue
        elif words[0] == "endmodule":
            module = None
        elif declaration_pattern.match(statement):
            direction, msb, lsb, rest = declaration_pattern.match(statement).groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
            for port in rest.replace(",", " ").split():
                module["ports"][port] = (direction, width, int(lsb) if lsb is not None else 0)
                module["order"].append(port)
        elif words[0] == "assign":
            module["assigned"].update(net_names(statement[len("assign"):]))
        elif words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        else:
            match = instance_pattern.match(statement)
            if match:
                instance = unescape(match.group(2))
                module["instances"][instance] = match.group(1)
                module["pins"][instance] = {pin: net_names(expression) for pin, expression in
                                            connection_pattern.findall(statement[match.end():])}
    return names


connection_pattern = re.compile(r"\.([\w$]+)\s*\(((?:\\\S+\s|[^()])*)\)")


def net_names(expression):
    parts = re.findall(r"\\\S+\s*(?:\[\d+\])?|[A-Za-z_][\w$]*\s*(?:\[\d+\])?|\d*'[bBdDhH]\w+", expression)
    return [re.sub(r"\s+", "", unescape(part.strip())) for part in parts]


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# Each cell maps its pins to their directions. A pin that starts a path
# delay on an edge is the clock and maps to "clock".
def read_cell_ports(paths):
    cells = {}
    header = re.compile(r"^\s*module\s+([\w$]+)\s*\(([^)]*)\)(.*?)\bendmodule\b", re.M | re.S)
    for path in paths:
        with open(path) as source:
            for name, ports, body in header.findall(source.read()):
                pins = {port.strip(): "" for port in ports.split(",") if port.strip()}
                for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
                    for pin in names.replace(",", " ").split():
                        if pin in pins:
                            pins[pin] = direction
                for pin in re.findall(r"\(\s*(?:posedge|negedge)\s+(\w+)\s*=>", body):
                    if pins.get(pin) == "input":
                        pins[pin] = "clock"
                cells[name] = pins
    return cells


# KIT CELL MODELS
# The kit ships models of its RVT cells only. LVT and SLVT copies are made
# under the work folder by renaming the modules, which have the same function.
def cell_models(work):
    stdcell = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    originals = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_*.v")))
    originals.append(os.path.join(stdcell, "empty.v"))
    if len(originals) < 6 or not all(os.path.isfile(path) for path in originals):
        raise CheckError(f"no cell models of the kit under {stdcell} (is FLOW_HOME set?)")
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    models = list(originals)
    for path in originals:
        with open(path) as source:
            text = source.read()
        for vt in VT_COPIES:
            copy = os.path.join(folder, os.path.basename(path).replace("RVT", f"{vt}VT").replace("empty", f"empty_{vt}"))
            with open(copy, "w") as target:
                target.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            models.append(copy)
    return models


# CHAIN FILE
# Each line gives a chain, optionally a position, and a flop's instance path
# with "/" between levels of hierarchy. Position 0 is next to scan_in. Further
# columns and a first line of column names are passed over.
def read_chains(path):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split("#", 1)[0].split()
            if not words or (not chains and not words[0].isdigit() and words[0].isidentifier()):
                continue
            if len(words) >= 3 and words[0].isdigit() and words[1].isdigit():
                chain, position, flop = int(words[0]), int(words[1]), words[2]
            elif len(words) >= 2 and words[0].isdigit():
                chain, position, flop = int(words[0]), None, words[1]
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            entries = chains.setdefault(chain, [])
            entries.append((position if position is not None else len(entries), flop))
    ordered = {}
    for chain, entries in sorted(chains.items()):
        entries.sort()
        positions = [position for position, _ in entries]
        if positions != list(range(len(entries))):
            raise CheckError(f"chain {chain}: positions are not 0 to {len(entries) - 1} without gaps")
        ordered[chain] = [flop for _, flop in entries]
    return ordered


def resolve_flop(path, top, modules, cells):
    parts = [re.sub(r"\\(.)", r"\1", part) for part in re.split(r"(?<!\\)/", path)]
    path = "/".join(parts)
    module = modules[top]
    for part in parts[:-1]:
        master = module["instances"].get(part)
        if master not in modules:
            raise CheckError(f"flop {path}: no block instance {part}")
        module = modules[master]
    master = module["instances"].get(parts[-1])
    if master is None:
        raise CheckError(f"flop {path} is not in the netlist")
    ports = cells.get(master, [])
    if "SI" not in ports:
        raise CheckError(f"flop {path} is a {master}, which has no scan input")
    if "QN" in ports:
        return path, parts, "QN", 1
    if "Q" in ports:
        return path, parts, "Q", 0
    raise CheckError(f"flop {path} is a {master}, with neither Q nor QN")


def scan_flops(top, modules, cells, prefix=""):
    found = []
    for name, master in modules[top]["instances"].items():
        if master in modules:
            found += scan_flops(master, modules, cells, f"{prefix}{name}/")
        elif "SI" in cells.get(master, []) and "SE" in cells.get(master, []):
            found.append(prefix + name)
    return found


# UNUSED SPARES
# A spare is told by its connections and never by its name: every input but
# the clock on a net that a tie cell drives, every output open or on a net
# without loads.
def unused_spares(top, modules, cells, prefix=""):
    module = modules[top]
    drivers = {}
    loads = collections.Counter(module["assigned"])
    for name, master in module["instances"].items():
        for pin, nets in module["pins"][name].items():
            direction = cells.get(master, {}).get(pin, "") if master not in modules else ""
            for net in nets:
                if direction == "output":
                    drivers[net] = master
                else:
                    loads[net] += 1
    for port, (direction, width, lsb) in module["ports"].items():
        if direction != "input":
            loads[port] += 1
            for index in range(width):
                loads[f"{port}[{lsb + index}]"] += 1

    found = set()
    for name, master in module["instances"].items():
        if master in modules:
            found |= unused_spares(master, modules, cells, f"{prefix}{name}/")
            continue
        pins = cells.get(master, {})
        connections = module["pins"][name]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        tied = inputs and all(len(connections.get(pin, [])) == 1
                              and drivers.get(connections[pin][0], "").startswith(("TIEHI", "TIELO"))
                              for pin in inputs)
        if tied and not any(loads[net] for pin in outputs for net in connections.get(pin, [])):
            found.add(prefix + name)
    return found


# TESTBENCH
def reference(parts):
    return "dut." + ".".join(f"\\{part} " for part in parts)


def port_bit(name, width, lsb, index):
    return f"{name}[{lsb + index}]" if width else name


def write_bench(path, top, module, chains, flops, clocks, settings, patterns, cycles):
    ports = module["ports"]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for port in module["order"]:
        direction, width, lsb = ports[port]
        kind = "logic" if direction == "input" else "wire"
        bus = f"[{lsb + width - 1}:{lsb}] " if width else ""
        lines.append(f"  {kind} {bus}\\{port} ;")
    lines.append("")
    chain_numbers = sorted(chains)
    for chain in chain_numbers:
        lines.append(f"  logic [{cycles - 1}:0] pattern_{chain} = {cycles}'b{''.join(reversed(patterns[chain]))};")
        lines.append(f"  logic [{cycles - 1}:0] observed_{chain};")
    lines.append("")
    connections = ",\n".join(f"    .\\{port} (\\{port} )" for port in module["order"])
    lines += [f"  \\{top}  dut (", connections, "  );", ""]

    _, in_width, in_lsb = ports["scan_in"]
    _, out_width, out_lsb = ports["scan_out"]
    lines += ["  initial begin"]
    for port in module["order"]:
        direction, width, _ = ports[port]
        if direction == "input" and port not in clocks and port != "scan_in":
            value = settings.get(port, 0)
            lines.append(f"    \\{port}  = {max(width, 1)}'d{value};")
    for clock in clocks:
        lines.append(f"    \\{clock}  = 1'b0;")
    lines.append("    \\scan_in  = '0;")
    lines.append(f"    #({2 * SHIFT_HALF_NS});")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for chain in chain_numbers:
        bit = port_bit("\\scan_in ", in_width, in_lsb, chain)
        lines.append(f"      {bit} = pattern_{chain}[cycle];")
    lines.append(f"      #({SHIFT_HALF_NS - 1});")
    for chain in chain_numbers:
        bit = port_bit("\\scan_out ", out_width, out_lsb, chain)
        lines.append(f"      observed_{chain}[cycle] = {bit};")
    lines.append("      #1;")
    lines.append("      " + " ".join(f"\\{clock}  = 1'b1;" for clock in clocks))
    lines.append(f"      #({SHIFT_HALF_NS});")
    lines.append("      " + " ".join(f"\\{clock}  = 1'b0;" for clock in clocks))
    lines.append("    end")
    lines.append(f"    #({SHIFT_HALF_NS});")
    for chain in chain_numbers:
        lines.append(f'    $display("SCAN OUT {chain} %b", observed_{chain});')
        values = ",\n      ".join(f"{reference(parts)}.{pin}" for _, parts, pin, _ in reversed(flops[chain]))
        lines.append(f'    $display("SCAN FLOPS {chain} %b", {{\n      {values}}});')
    lines += ['    $display("SCAN DONE");', "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


# JUDGEMENT
def first_match(observed, pattern, start_delay, least_samples=16):
    for delay in range(start_delay, len(observed) - least_samples + 1):
        for polarity in (0, 1):
            tail = range(delay, len(observed))
            if all(observed[cycle] == str(int(pattern[cycle - delay]) ^ polarity) for cycle in tail):
                return delay, polarity
    return None


def judge(names, inversions, pattern, observed, held):
    length = len(names)
    cycles = len(pattern)
    parity = 0
    expected_flops = []
    for position in range(length):
        parity ^= inversions[position]
        expected_flops.append(str(int(pattern[cycles - 1 - position]) ^ parity))
    problems = []

    expected_out = [str(int(pattern[cycle - length]) ^ parity) for cycle in range(length, cycles)]
    if list(observed[length:]) != expected_out:
        found = first_match(observed, pattern, 1)
        if found:
            delay, polarity = found
            state = "inverted" if polarity else "not inverted"
            problems.append(f"the pattern came out after {delay} shifts ({state}), the chain lists {length} flops "
                            f"that give {'an inverted' if parity else 'a true'} copy")
        else:
            unknown = sum(value not in "01" for value in observed[length:])
            problems.append(f"the pattern never came out at scan_out ({unknown} unknown of {cycles - length} samples "
                            f"after {length} shifts)")

    wrong = [position for position in range(length) if held[position] != expected_flops[position]]
    if wrong:
        position = wrong[0]
        problems.append(f"wrong bit in {len(wrong)} of {length} flops, first at position {position} "
                        f"({names[position]}: {held[position]}, expected {expected_flops[position]})")
    return problems


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("chains", help="chain file: chain, position and flop path on each line")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--netlist", dest="blocks", action="append", default=[], help="netlist of a block inside it")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--top", help="top module (default: the one that nothing instantiates)")
    parser.add_argument("--clock", action="append", help="shift clock port (default: clk and pclk)")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE", help="held input")
    parser.add_argument("--extra", type=int, default=32, help="shifts beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default="build/ownchecks/scan_shift")
    arguments = parser.parse_args()
    if not arguments.simulator.strip():
        print("FAIL scan-shift: no simulator command given")
        return 1
    try:
        return run(arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL scan-shift: {error}")
        return 1


def run(arguments):
    name = os.path.splitext(os.path.basename(arguments.netlist))[0]
    work = os.path.join(arguments.work, name)
    os.makedirs(work, exist_ok=True)
    for path in [arguments.netlist, arguments.chains] + arguments.blocks + arguments.model:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    # DESIGN
    modules = {}
    tops = read_netlist(arguments.netlist, modules)
    for block in arguments.blocks:
        read_netlist(block, modules)
    instantiated = {master for module in modules.values() for master in module["instances"].values()}
    top = arguments.top or next((module for module in reversed(tops) if module not in instantiated), None)
    if top not in modules:
        raise CheckError(f"no top module in {arguments.netlist}")
    module = modules[top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module["ports"]:
            raise CheckError(f"{top} has no port {port}")
    clocks = arguments.clock or [port for port in ("clk", "pclk") if port in module["ports"]]
    if not clocks or any(module["ports"].get(clock, ("",))[0] != "input" for clock in clocks):
        raise CheckError(f"no shift clock among the inputs of {top}")
    settings = {"scan_en": 1, "test_mode": 1}
    for item in arguments.set:
        port, _, value = item.partition("=")
        if port not in module["ports"] or not value.isdigit():
            raise CheckError(f"cannot hold {item}")
        settings[port] = int(value)

    models = cell_models(work)
    cells = read_cell_ports(models)

    # CHAINS
    chains = read_chains(arguments.chains)
    if not chains:
        raise CheckError(f"no chain in {arguments.chains}")
    width = max(module["ports"]["scan_in"][1], 1)
    missing = [str(chain) for chain in range(width) if chain not in chains]
    extra = [str(chain) for chain in chains if chain >= width]
    if missing or extra:
        raise CheckError(f"{top} has {width} chains, the file lacks {missing or 'none'} and adds {extra or 'none'}")
    flops = {chain: [resolve_flop(flop, top, modules, cells) for flop in names] for chain, names in chains.items()}
    listed = [path for entries in flops.values() for path, _, _, _ in entries]
    repeated = sorted(flop for flop, count in collections.Counter(listed).items() if count > 1)
    if repeated:
        raise CheckError(f"{len(repeated)} flops stand twice in the chains, first {repeated[0]}")
    spares = unused_spares(top, modules, cells)
    off_chain = sorted(set(scan_flops(top, modules, cells)) - set(listed))
    exempt = [flop for flop in off_chain if flop in spares]
    off_chain = [flop for flop in off_chain if flop not in spares]
    if off_chain:
        raise CheckError(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]} "
                         f"({len(exempt)} unused spare flops exempt)")
    print(f"INFO scan-shift: {len(exempt)} unused spare flops on no chain, exempt")

    # PATTERN
    cycles = max(len(names) for names in chains.values()) + arguments.extra
    generator = random.Random(arguments.seed)
    patterns = {chain: [str(generator.getrandbits(1)) for _ in range(cycles)] for chain in chains}

    # RUN
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_bench(bench, top, module, chains, flops, clocks, settings, patterns, cycles)
    files = models + arguments.model + arguments.blocks + [arguments.netlist, bench]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files) + "\n")
    command = arguments.simulator.replace("{files}", file_list).replace("{top}", "scan_shift_tb")
    command = command.replace("{seed}", str(arguments.seed))
    log = os.path.join(work, "run.log")
    with open(log, "w") as output:
        status = subprocess.call(shlex.split(command), stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        text = output.read()
    if status != 0 or "SCAN DONE" not in text:
        for line in [line for line in text.splitlines() if re.search(r"error|fatal", line, re.I)][:5]:
            print(line)
        raise CheckError(f"the simulation ended with exit {status} before its last line (log {log})")

    # VERDICT
    results = {}
    for kind, chain, bits in re.findall(r"^SCAN (OUT|FLOPS) (\d+) (\S+)$", text, re.M):
        results[(kind, int(chain))] = bits[::-1].lower()
    failed = 0
    for chain in sorted(chains):
        names = [path for path, _, _, _ in flops[chain]]
        observed = results.get(("OUT", chain), "")
        held = results.get(("FLOPS", chain), "")
        if len(observed) != cycles or len(held) != len(names):
            raise CheckError(f"chain {chain}: the simulation printed no full result (log {log})")
        inversions = [inverting for _, _, _, inverting in flops[chain]]
        problems = judge(names, inversions, patterns[chain], observed, held)
        if problems:
            failed += 1
            for problem in problems:
                print(f"chain {chain}: {problem}")
        else:
            print(f"chain {chain}: {len(names)} flops, the pattern came out after exactly {len(names)} shifts")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} scan-shift {arguments.netlist}: {len(chains) - failed} of {len(chains)} chains shift, "
          f"{cycles} cycles at 100 MHz, {len(exempt)} unused spare flops exempt")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys


class SetupError(Exception):
    pass


# NETLIST READING
def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def read_modules(path):
    with open(path) as source:
        text = source.read()
    instance = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(")
    modules = {}
    module = None
    for statement in statements(text):
        first = statement.split(None, 1)[0]
        if first == "module":
            name = re.match(r"module\s+(\\\S+|[\w$]+)", statement).group(1)
            module = modules.setdefault(name, [])
        elif first == "endmodule":
            module = None
        elif module is not None and first not in ("input", "output", "inout", "wire", "reg", "assign", "supply0",
                                                  "supply1", "tri"):
            match = instance.match(statement)
            if match:
                module.append((match.group(1), match.group(2)))
    return modules


def defined_modules(path):
    with open(path) as source:
        return set(re.findall(r"^\s*module\s+([\w$]+)", source.read(), re.M))


# KIT CELL MODELS
# The kit has models of its RVT cells only. An LVT or SLVT cell of the netlist
# becomes a shell around its RVT twin, which has the same function.
def kit_models():
    stdcell = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    paths = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_*.v")))
    if len(paths) < 5:
        raise SetupError(f"no cell models of the kit under {stdcell} (is FLOW_HOME set?)")
    cells = {}
    header = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
    for path in paths:
        with open(path) as source:
            for name, ports, body in header.findall(source.read()):
                directions = {}
                for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                    for port in names.split(","):
                        directions[port.strip()] = direction
                order = [port.strip() for port in ports.split(",") if port.strip()]
                cells[name] = [(port, directions.get(port, "input")) for port in order]
    return paths, cells


def shell(name, twin, ports):
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for direction in ("output", "inout", "input"):
        names = [port for port, kind in ports if kind == direction]
        if names:
            lines.append(f"  {direction} {', '.join(names)};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines += [f"  {twin} rvt ({connections});", "endmodule", ""]
    return "\n".join(lines)


# CLOCK GATES
def reference(path):
    parts = []
    for part in path:
        name = part[1:] if part.startswith("\\") else part
        parts.append(name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} ")
    return "dut." + ".".join(parts)


def clock_gates(modules, top, path=()):
    found = []
    for master, name in modules[top]:
        if master in modules:
            found += clock_gates(modules, master, path + (name,))
        elif master.startswith("ICG"):
            found.append((path + (name,), master))
    return found


def main():
    parser = argparse.ArgumentParser(description="file list and clock gate list of a netlist's reset run")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--model", action="append", default=[], help="model of a macro or cell")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except (SetupError, OSError) as error:
        print(f"setup: {error}")
        return 1


def run(arguments):
    for path in [arguments.netlist, arguments.bench] + arguments.model:
        if not os.path.isfile(path):
            raise SetupError(f"missing file {path}")
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        raise SetupError(f"no module {arguments.top} in {arguments.netlist}")
    os.makedirs(arguments.work, exist_ok=True)

    # CELLS
    own = set()
    for path in arguments.model:
        own |= defined_modules(path)
    kit_paths, kit_cells = kit_models()
    masters = {master for instances in modules.values() for master, _ in instances} - set(modules)
    shells = []
    missing = []
    for master in sorted(masters - own - set(kit_cells)):
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if twin != master and twin in kit_cells:
            shells.append(shell(master, twin, kit_cells[twin]))
        else:
            missing.append(master)
    if missing:
        raise SetupError(f"no model of {len(missing)} cell or macro kinds, first {missing[0]}")
    shell_path = os.path.join(arguments.work, "cell_shells.v")
    with open(shell_path, "w") as target:
        target.write("`timescale 1ns/1ps\n\n" + "\n".join(shells))

    # GATE LIST
    gates = sorted(clock_gates(modules, arguments.top))
    if not gates:
        raise SetupError(f"no clock gate in {arguments.netlist}")
    lines = []
    for path, master in gates:
        name = ".".join(part.lstrip("\\") for part in path).replace("\\", "\\\\").replace('"', '\\"')
        inferred = "1'b1" if "clockgate$" in path[-1] else "1'b0"
        cell = reference(path)
        lines.append(f'check_gate("{name}", {inferred}, {cell}.ENA, {cell}.GCLK);')
    with open(os.path.join(arguments.work, "clock_gates.svh"), "w") as target:
        target.write("\n".join(lines) + "\n")

    # FILE LIST
    files = kit_paths + [shell_path] + arguments.model + [arguments.netlist, arguments.bench]
    with open(os.path.join(arguments.work, "files.f"), "w") as target:
        target.write(f"+incdir+{arguments.work}\n" + "\n".join(files) + "\n")

    inferred = sum("clockgate$" in path[-1] for path, _ in gates)
    cells = sum(len(instances) for instances in modules.values())
    print(f"netlist {arguments.top}: {cells} instances, {len(shells)} LVT and SLVT cell kinds on RVT models, "
          f"{len(gates)} clock gates ({inferred} inferred)")
    print(f"CLOCK GATES {len(gates)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

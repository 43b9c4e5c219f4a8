#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import re
import sys

# Units of the partition, by the instance name that the RTL gives them.
UNITS = collections.OrderedDict([
    ("u_input_stage", "input stage"),
    ("u_window", "window"),
    ("u_fft", "FFT"),
    ("u_power_log", "power and log"),
    ("u_statistics", "statistics"),
    ("u_spectrogram", "spectrogram"),
    ("u_readout", "readout"),
    ("u_control", "control"),
])
TOP_UNIT = "partition level"

# Readers of an inverter of QN, by the order in which one needs the true value.
READER_CLASSES = ["output port", "macro input", "clock gate enable",
                  "register delay line", "hold multiplexer", "logic"]


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """cell -> {"area": float, "pins": {pin: direction}, "ff": bool, "icg": bool}"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        pin_depth = None
        with open_text(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"area": 0.0, "pins": {}, "ff": False, "icg": False}
                    cell_depth = depth
                if cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                    if match:
                        pin = match.group(2)
                        pin_depth = depth
                    match = re.match(r"area\s*:\s*([0-9.eE+-]+)", stripped)
                    if match and pin is None:
                        cells[cell]["area"] = float(match.group(1))
                    match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                    if match and pin is not None:
                        cells[cell]["pins"][pin] = match.group(1)
                    if re.match(r"ff\s*\(", stripped):
                        cells[cell]["ff"] = True
                    if re.match(r"clock_gating_integrated_cell", stripped):
                        cells[cell]["icg"] = True
                depth += stripped.count("{") - stripped.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def split_nets(text):
    """The nets of one pin connection: a net, a concatenation or a constant."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for part in re.findall(r"\\\S+\s|[^,\s]+", text + " "):
        part = part.strip()
        if part:
            nets.append(part)
    return nets


def read_netlist(path):
    """ports, instances: {name: (cell, {pin: [nets]})}"""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        raise SystemExit("no module in " + path)
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        direction = match.group(1)
        rng = match.group(2)
        for name in match.group(3).split(","):
            name = name.strip()
            if rng:
                hi, lo = [int(x) for x in re.findall(r"\d+", rng)]
                for bit in range(min(hi, lo), max(hi, lo) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\s", body, re.M):
        raise SystemExit("assign statements are not read: " + path)
    instances = {}
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\n\s*\);", body, re.M | re.S):
        cell, name, conns = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("wire", "input", "output", "inout", "module"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", conns, re.S):
            pins[pin_match.group(1)] = split_nets(pin_match.group(2))
        instances[name] = (cell, pins)
    return ports, instances


def unit_of(name):
    name = name.lstrip("\\")
    first = name.split(".", 1)[0]
    return UNITS.get(first, TOP_UNIT)


def main():
    parser = argparse.ArgumentParser(
        description="Count the cells, registers, clock gates, QN inverters and hold multiplexers of the "
                    "partition's flat synthesized netlist by unit, and the bank, enable start points and "
                    "enable depth of every inferred clock gate.",
        epilog="With --check-gates the exit status is 3 when an inferred gate's enable reaches an input "
               "port, passes more than --max-depth cells after its start points, or gates fewer than "
               "--min-bits registers.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist (Verilog)")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, once for each library")
    parser.add_argument("--json", help="write the counts (JSON)")
    parser.add_argument("--gates", help="write the report of inferred clock gates (TSV)")
    parser.add_argument("--check-gates", action="store_true", help="judge every inferred gate's enable")
    parser.add_argument("--max-depth", type=int, default=1, help="most cells between a start point and an enable")
    parser.add_argument("--min-bits", type=int, default=4, help="fewest registers behind an inferred gate")
    parser.add_argument("--no-gate-out",
                        help="add the registers of each failing bank to this file (one name a line), "
                             "for a synthesis pass in which they keep their hold multiplexers")
    args = parser.parse_args()

    lib = read_liberty(args.lib)
    ports, instances = read_netlist(args.netlist)

    unknown = sorted({cell for cell, _ in instances.values() if cell not in lib})
    if unknown:
        raise SystemExit("cells without Liberty: " + " ".join(unknown[:10]))

    def direction(cell, pin):
        pins = lib[cell]["pins"]
        if pin not in pins:
            raise SystemExit("pin %s of %s has no direction in Liberty" % (pin, cell))
        return pins[pin]

    macros = {c for c in lib if not c.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))}
    driver = {}           # net -> (instance, pin)
    readers = collections.defaultdict(list)   # net -> [(instance, pin)]
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if direction(cell, pin) == "output":
                    driver[net] = (name, pin)
                else:
                    readers[net].append((name, pin))
    input_ports = {p for p, d in ports.items() if d == "input"}
    output_ports = {p for p, d in ports.items() if d == "output"}

    def kind(name):
        cell = instances[name][0]
        if cell in macros:
            return "macro"
        if lib[cell]["icg"]:
            return "icg"
        if lib[cell]["ff"]:
            return "ff"
        if cell.startswith(("TIELO", "TIEHI")):
            return "tie"
        if cell.startswith(("BUF", "HB")):
            return "buf"
        if cell.startswith("INV"):
            return "inv"
        return "logic"

    kinds = {name: kind(name) for name in instances}
    inferred = {n for n in instances if kinds[n] == "icg" and not n.lstrip("\\").endswith("u_icg")}

    per_unit = collections.OrderedDict((u, collections.Counter()) for u in list(UNITS.values()) + [TOP_UNIT])
    for name, (cell, _) in instances.items():
        counter = per_unit[unit_of(name)]
        if kinds[name] == "macro":
            counter["macros"] += 1
        else:
            counter["cells"] += 1
            counter["area_um2"] += lib[cell]["area"]
        if kinds[name] == "ff":
            counter["registers"] += 1
        if kinds[name] == "icg":
            counter["clock_gates"] += 1
            if name in inferred:
                counter["inferred_gates"] += 1
        if kinds[name] == "inv":
            counter["inverters"] += 1

    # Inverters of QN, by reader class.
    def flop_of_qn(net):
        source = driver.get(net)
        if source and kinds[source[0]] == "ff" and source[1] == "QN":
            return source[0]
        return None

    def own_feedback(cell_name, flop):
        """True when cell_name reads flop's QN or an inverter of it."""
        for pin, nets in instances[cell_name][1].items():
            if direction(instances[cell_name][0], pin) == "output":
                continue
            for net in nets:
                if flop_of_qn(net) == flop:
                    return True
                source = driver.get(net)
                if source and kinds[source[0]] in ("inv",):
                    inner = instances[source[0]][1].get("A", [None])[0]
                    if flop_of_qn(inner) == flop:
                        return True
        return False

    def d_flop_of(cell_name):
        """Registers whose D this cell drives."""
        out = []
        for pin, nets in instances[cell_name][1].items():
            if direction(instances[cell_name][0], pin) != "output":
                continue
            for net in nets:
                for reader, rpin in readers.get(net, []):
                    if kinds[reader] == "ff" and rpin == "D":
                        out.append(reader)
        return out

    hold_mux = collections.Counter()
    hold_mux_cells = collections.Counter()
    hold_mux_set = set()
    for name in instances:
        if kinds[name] != "ff":
            continue
        d_net = instances[name][1]["D"][0]
        source = driver.get(d_net)
        if not source or kinds[source[0]] not in ("logic",):
            continue
        if own_feedback(source[0], name):
            hold_mux[unit_of(name)] += 1
            hold_mux_cells[instances[source[0]][0].split("_ASAP7")[0]] += 1
            hold_mux_set.add(source[0])

    qn_inverters = collections.OrderedDict((c, collections.Counter()) for c in READER_CLASSES)
    qn_inv_total = collections.Counter()
    for name in instances:
        if kinds[name] != "inv":
            continue
        in_net = instances[name][1]["A"][0]
        flop = flop_of_qn(in_net)
        if not flop:
            continue
        out_net = instances[name][1]["Y"][0]
        classes = set()
        if out_net in output_ports:
            classes.add("output port")
        for reader, rpin in readers.get(out_net, []):
            k = kinds[reader]
            if k == "macro":
                classes.add("macro input")
            elif k == "icg":
                classes.add("clock gate enable")
            elif k == "ff":
                classes.add("register delay line" if rpin == "D" else "logic")
            elif reader in hold_mux_set:
                classes.add("hold multiplexer")
            else:
                classes.add("logic")
        if not classes:
            classes.add("logic")
        first = next(c for c in READER_CLASSES if c in classes)
        qn_inverters[first][unit_of(name)] += 1
        qn_inv_total[first] += 1

    # Inferred clock gates: bank, enable start points and depth.
    gate_rows = []
    failures = []
    for gate in sorted(inferred):
        cell, pins = instances[gate]
        gclk = pins["GCLK"][0]
        bank = sorted(r for r, p in readers.get(gclk, []) if kinds[r] == "ff")
        others = sorted(r for r, p in readers.get(gclk, []) if kinds[r] != "ff")
        enable = pins["ENA"][0]
        starts = set()
        depth = {}

        def walk(net, level):
            if net in input_ports:
                starts.add("port " + net)
                return level
            source = driver.get(net)
            if source is None:
                if net in ("1'b0", "1'b1") or re.match(r"\d+'[bh]", net):
                    starts.add("constant")
                    return level
                starts.add("undriven " + net)
                return level
            inst, pin = source
            k = kinds[inst]
            if k == "ff":
                starts.add("register " + inst.lstrip("\\").strip())
                return level
            if k == "macro":
                starts.add("macro " + inst.lstrip("\\").strip())
                return level
            if k == "tie":
                starts.add("constant")
                return level
            if k == "inv":
                # An inverter on a register's QN gives the register's value:
                # the scan flops of the kit have QN only, so it counts as part
                # of the register, not as a gate after it.
                inner = instances[inst][1]["A"][0]
                source = driver.get(inner)
                if source and kinds[source[0]] == "ff" and source[1] == "QN":
                    starts.add("register " + source[0].lstrip("\\").strip())
                    return level
            key = inst
            if key in depth:
                return level + depth[key]
            deepest = 0
            step = 0 if k == "buf" else 1
            for ipin, nets in instances[inst][1].items():
                if direction(instances[inst][0], ipin) == "output":
                    continue
                for inner in nets:
                    deepest = max(deepest, walk(inner, 0))
            depth[key] = deepest + step
            return level + depth[key]

        levels = walk(enable, 0)
        ports_hit = sorted(s for s in starts if s.startswith("port "))
        reasons = []
        if ports_hit:
            reasons.append("enable reaches " + ", ".join(p[5:] for p in ports_hit))
        if levels > args.max_depth:
            reasons.append("enable passes %d cells" % levels)
        if len(bank) < args.min_bits:
            reasons.append("bank of %d registers" % len(bank))
        if others:
            reasons.append("gated clock also reaches " + ", ".join(o.lstrip("\\") for o in others[:3]))
        gate_rows.append({
            "gate": gate.lstrip("\\").strip(),
            "unit": unit_of(gate),
            "bits": len(bank),
            "levels": levels,
            "starts": sorted(starts),
            "first_register": bank[0].lstrip("\\").strip() if bank else "",
            "verdict": "FAIL " + "; ".join(reasons) if reasons else "PASS",
        })
        if reasons:
            failures.append((gate.lstrip("\\").strip(), reasons, bank))

    result = {
        "netlist": args.netlist,
        "units": {u: dict(c) for u, c in per_unit.items()},
        "total": dict(sum(per_unit.values(), collections.Counter())),
        "qn_inverters_by_reader": {c: dict(qn_inverters[c], total=qn_inv_total[c]) for c in READER_CLASSES},
        "qn_inverters": sum(qn_inv_total.values()),
        "hold_multiplexers": dict(hold_mux, total=sum(hold_mux.values())),
        "hold_multiplexer_cells": dict(hold_mux_cells),
        "inferred_gates": len(inferred),
        "inferred_gate_bits": sum(r["bits"] for r in gate_rows),
        "gate_failures": len(failures),
    }
    for counter in result["units"].values():
        if "area_um2" in counter:
            counter["area_um2"] = round(counter["area_um2"], 3)
    result["total"]["area_um2"] = round(result["total"].get("area_um2", 0.0), 3)

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1, sort_keys=True)
    if args.gates:
        with open(args.gates, "w") as handle:
            handle.write("# inferred clock gates of %s: gate, unit, bank bits, cells on the enable's\n"
                         "# deepest path, enable start points, first register of the bank, verdict\n"
                         "# written by scripts/netlist_census.py\n" % args.netlist)
            for row in gate_rows:
                handle.write("\t".join([row["gate"], row["unit"], str(row["bits"]), str(row["levels"]),
                                        " ".join(s.replace(" ", ":") for s in row["starts"]),
                                        row["first_register"], row["verdict"]]) + "\n")

    print("cells %d and %d macros, registers %d, clock gates %d (inferred %d over %d bits), area %.1f um2"
          % (result["total"].get("cells", 0), result["total"].get("macros", 0), result["total"].get("registers", 0),
             result["total"].get("clock_gates", 0), len(inferred), result["inferred_gate_bits"],
             result["total"]["area_um2"]))
    print("inverters of QN %d: %s" % (result["qn_inverters"],
          ", ".join("%s %d" % (c, qn_inv_total[c]) for c in READER_CLASSES)))
    print("hold multiplexers %d" % sum(hold_mux.values()))
    if args.no_gate_out and failures:
        names = set()
        try:
            with open(args.no_gate_out) as handle:
                names = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        except FileNotFoundError:
            pass
        for _, _, bank in failures:
            for flop in bank:
                base = flop.lstrip("\\").strip().split("$", 1)[0]
                names.add(re.sub(r"\[\d+\]$", "", base))
        with open(args.no_gate_out, "w") as handle:
            handle.write("# registers whose banks keep their hold multiplexers (enable from a port or\n"
                         "# deeper than %d cells); written by scripts/netlist_census.py\n" % args.max_depth)
            handle.write("".join(name + "\n" for name in sorted(names)))
    if args.check_gates:
        for gate, reasons, _ in failures:
            print("FAIL gate %s: %s" % (gate, "; ".join(reasons)))
        if not inferred:
            print("gate check: no inferred gate in the netlist")
        if failures:
            print("gate check: FAIL, %d of %d inferred gates" % (len(failures), len(inferred)))
            return 3
        print("gate check: PASS, %d inferred gates, no enable from a port or deeper than %d cells"
              % (len(inferred), args.max_depth))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

# REGISTERS
# The read request registers of the eight wrappers whose read flags enable
# inferred clock gates, by unit.
REGISTERS = [
    ("u_window", "u_window.g_history[0].u_history.chip_enable"),
    ("u_window", "u_window.g_history[1].u_history.chip_enable"),
    ("u_window", "u_window.g_history[2].u_history.chip_enable"),
    ("u_window", "u_window.u_coefficients.chip_enable"),
    ("u_spectrogram", "u_spectrogram.u_buffer_low.chip_enable"),
    ("u_spectrogram", "u_spectrogram.u_buffer_high.chip_enable"),
    ("u_statistics", "u_statistics.u_trace.read_enable"),
    ("u_statistics", "u_statistics.u_mask.read_enable"),
]
RESET_REGISTER = "reset_n$_DFF_P_"
AND_CELL = "AND2x2_ASAP7_75t_R"
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN")


# NETLIST READING
def instances(text):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        yield match.group(1), match.group(2).lstrip("\\"), pins, match


def net_text(net):
    return net + " " if net.startswith("\\") else net


# RESET NETS
# Nets of the partition's reset in true polarity: an odd number of inverters
# after the reset register's QN, any number of buffers.
def reset_nets(cells):
    loads = {}
    outputs = {}
    reset_qn = None
    for master, name, pins, _ in cells:
        if name == RESET_REGISTER:
            reset_qn = pins["QN"]
        outputs[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(name)
    if reset_qn is None:
        raise SystemExit(f"no register {RESET_REGISTER} in the netlist")
    true_nets = {}
    frontier = [(reset_qn, True)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if not inverted:
            true_nets[net] = loads.get(net, [])
        for load in loads.get(net, []):
            master, pins = outputs[load]
            if master.startswith(("INV", "BUF")) and "Y" in pins:
                frontier.append((pins["Y"], inverted != master.startswith("INV")))
    return true_nets


def unit_reset_net(true_nets, unit):
    if not true_nets:
        raise SystemExit("no true-polarity net of the reset in the netlist")
    return max(true_nets, key=lambda net: (sum(load.startswith(unit + ".") for load in true_nets[net]),
                                           len(true_nets[net])))


# EDIT
def main():
    parser = argparse.ArgumentParser(description="the reset ECO of the partition's read request registers")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    cells = list(instances(text))
    true_nets = reset_nets(cells)

    edits = []
    for index, (unit, register) in enumerate(REGISTERS):
        found = [(pins, match) for _, name, pins, match in cells if name.startswith(register + "$")]
        if len(found) != 1:
            raise SystemExit(f"{len(found)} registers named {register} in the netlist")
        pins, match = found[0]
        edits.append((index, register, pins["D"], unit_reset_net(true_nets, unit), match))

    # Edits run from the end of the file, so that earlier offsets hold.
    for index, register, data, reset, match in sorted(edits, key=lambda edit: -edit[4].start()):
        body = re.sub(r"\.D\([^()]*\)", f".D(eco_reset_d_{index})", match.group(0), count=1)
        text = text[:match.start()] + body + text[match.end():]

    added = []
    for index, register, data, reset, _ in edits:
        added.append(f"  {AND_CELL} eco_reset_{index} (.A({net_text(data)}), .B({net_text(reset)}), "
                     f".Y(eco_reset_d_{index}));\n")
        print(f"{register}: D {data} -> {AND_CELL} eco_reset_{index} with reset {reset}")

    first_wire = re.search(r"^\s*wire\s", text, re.M).start()
    declarations = "".join(f"  wire eco_reset_d_{index};\n" for index, *_ in edits)
    text = text[:first_wire] + declarations + text[first_wire:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(added) + text[end:]

    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"{len(edits)} cells added, no register")
    return 0


if __name__ == "__main__":
    sys.exit(main())

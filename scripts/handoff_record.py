#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

LEVELS = ("smon_antenna", "chios_smon")
CORNERS = (("ss", "slow"), ("tt", "typical"), ("ff", "fast"))
PARTITIONS = [f"u_ant{index}" for index in range(8)]
PARTITION_MACROS = 11
SIGNOFF_AGREEMENT_PS = 1.0  # hand-off timing against sign-off, same layout
SDC_FILES = (
    ("smon_antenna", "smon_antenna_func_v1", "func, budget version 1"),
    ("smon_antenna", "smon_antenna_func_v2", "func, budget version 2 (in use)"),
    ("smon_antenna", "smon_antenna_shift", "scan shift"),
    ("chios_smon", "chios_smon_func", "func"),
    ("chios_smon", "chios_smon_shift", "scan shift"),
)
TIMER = "the timer"
EXTRACTOR = "openroad"
LAYOUT_READER = "klayout (batch)"


def read_results(path):
    """Key and value of each line of a reader's result file, or None without one."""
    if not os.path.isfile(path):
        return None
    results = {}
    with open(path) as source:
        for line in source:
            key, _, value = line.rstrip("\n").partition("\t")
            if key:
                results[key] = value
    return results


def first_error(log):
    """The first error a reader's log holds, to name the cause beside the log."""
    if os.path.isfile(log):
        with open(log, errors="replace") as source:
            for line in source:
                if line.startswith(("Error", "Traceback", "FAIL", "[ERROR")):
                    return f"{line.strip()} ({log})"
    return f"see {log}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def size_text(path):
    size = os.path.getsize(path)
    for unit in ("B", "kB", "MB", "GB"):
        if size < 1000 or unit == "GB":
            return f"{size:.0f} {unit}" if unit == "B" else f"{size:.1f} {unit}"
        size /= 1000


class Record:
    def __init__(self, out, work):
        self.out = out
        self.work = work
        self.rows = []
        self.notes = []
        self.empty_cells = {}

    def add(self, path, reader, figure, problems):
        verdict = "FAIL" if problems else "PASS"
        if problems:
            figure = f"{figure}; " if figure else ""
            figure += "; ".join(problems)
        self.rows.append((verdict, path, reader, figure))

    def results(self, name, path, reader):
        """The reader's results, or a failed row when the view or its results are missing."""
        if not os.path.isfile(os.path.join(self.out, path)):
            self.add(path, reader, "", ["view missing"])
            return None
        results = read_results(os.path.join(self.work, "read", f"{name}.tsv"))
        if results is None:
            self.add(path, reader, "", [f"no result: {first_error(os.path.join(self.work, 'read', name + '.log'))}"])
        return results

    @property
    def failed(self):
        return any(verdict == "FAIL" for verdict, _, _, _ in self.rows)


def integer(results, key):
    try:
        return int(results.get(key, ""))
    except ValueError:
        return None


def number(results, key):
    try:
        return float(results.get(key, ""))
    except ValueError:
        return None


def check_gds(record, level):
    path = f"{level}/{level}.gds"
    results = record.results(f"gds_{level}", path, LAYOUT_READER)
    if results is None:
        return
    problems = []
    if results.get("top_cells") != level:
        problems.append(f"top cell {results.get('top_cells') or 'none'}, not {level}")
    figure = f"top cell {results.get('top_cells')}, {results.get('cells')} cells, {results.get('layers')} layers"
    if level == "chios_smon":
        placements = integer(results, "block_placements")
        figure += f", smon_antenna placed {placements} times ({results.get('block_orientations')})"
        if placements != len(PARTITIONS):
            problems.append(f"{placements} placements of smon_antenna, not {len(PARTITIONS)}")
        if results.get("block_empty") != "no":
            problems.append(f"smon_antenna cell empty or missing ({results.get('block_empty')})")
    if results.get("empty_cells"):
        record.empty_cells.setdefault(results["empty_cells"], []).append(path)
    record.add(path, LAYOUT_READER, figure, problems)


def check_lef(record, level, ports):
    path = f"{level}/{level}.lef"
    results = record.results(f"lef_{level}", path, f"{EXTRACTOR} read_lef")
    if results is None:
        return
    problems = []
    if results.get("macros") != level:
        problems.append(f"macros '{results.get('macros')}', not {level} alone")
    pins = integer(results, f"{level}.signal_pins")
    layer = results.get(f"{level}.supply_layer")
    supplies = results.get(f"{level}.supplies", "")
    obstruction = results.get(f"{level}.obstruction_top")
    figure = (f"1 macro {level} ({results.get(f'{level}.class')}, "
              f"{results.get(f'{level}.size_um', '').replace(' ', ' x ')} um), {pins} signal pins, "
              f"supplies {supplies or 'none'}, obstructions up to {obstruction}")
    if ports is None or pins != ports:
        problems.append(f"{pins} signal pins against {ports} netlist ports")
    for expected in (f"VDD POWER {layer}", f"VSS GROUND {layer}"):
        if expected not in supplies.split(", "):
            problems.append(f"no {expected.split()[0]} pin on {layer}")
    if obstruction != layer:
        problems.append(f"obstructions up to {obstruction}, not {layer}")
    record.add(path, f"{EXTRACTOR} read_lef", figure, problems)


def check_liberty(record, level, view, ports):
    path = f"{level}/{level}_{view}.lib"
    results = record.results("liberty", path, f"{TIMER} read_liberty")
    if results is None:
        return
    tag = f"{level}_{view}"
    if f"{tag}.error" in results or f"{tag}.cells" not in results:
        record.add(path, f"{TIMER} read_liberty", "", [results.get(f"{tag}.error", "not read")])
        return
    arcs = integer(results, f"{tag}.arcs")
    pins = integer(results, f"{tag}.pins")
    figure = f"library {results.get(f'{tag}.library')}, cell {results[f'{tag}.cells']}, {arcs} arcs, {pins} pins"
    problems = []
    if results[f"{tag}.cells"] != level:
        problems.append(f"cells '{results[f'{tag}.cells']}', not {level} alone")
    if not arcs:
        problems.append("no timing arc")
    if ports is None or pins != ports:
        problems.append(f"{pins} pins against {ports} netlist ports")
    record.add(path, f"{TIMER} read_liberty", figure, problems)


def check_netlist(record, level, results):
    path = f"{level}/{level}.v"
    reader = f"{TIMER} read_verilog, link_design (SS libraries)"
    if not os.path.isfile(os.path.join(record.out, path)):
        record.add(path, reader, "", ["view missing"])
        return
    if results is None or integer(results, "ports") is None:
        log = os.path.join(record.work, "read", f"design_{level}_ss.log")
        record.add(path, reader, "", [f"not linked: {first_error(log)}"])
        return
    problems = []
    figure = f"{results['instances']} instances, {results['ports']} ports"
    if level == "smon_antenna":
        figure += (f", {results.get('scan_flops')} scan flops, {results.get('clock_buffers')} clock tree buffers, "
                   f"{results.get('macros')} memories")
        if not integer(results, "scan_flops"):
            problems.append("no scan flop")
        if integer(results, "macros") != PARTITION_MACROS:
            problems.append(f"{results.get('macros')} memories, not {PARTITION_MACROS}")
    else:
        partitions = results.get("partitions", "").split()
        figure += f", partitions {' '.join(partitions)}, {results.get('clock_buffers')} clock tree buffers"
        if partitions != PARTITIONS:
            problems.append(f"partitions {partitions}, not {PARTITIONS[0]} to {PARTITIONS[-1]}")
    if not integer(results, "clock_buffers"):
        problems.append("no clock tree buffer")
    record.add(path, reader, figure, problems)


def check_spef(record, level, corner, results):
    path = f"{level}/{level}_{corner}.spef"
    reader = f"{TIMER} read_spef on the netlist at {corner.upper()}"
    if not os.path.isfile(os.path.join(record.out, path)):
        record.add(path, reader, "", ["view missing"])
        return
    nets = integer(results or {}, "nets")
    unannotated = integer(results or {}, "unannotated")
    loaded = integer(results or {}, "unannotated_with_loads")
    if None in (nets, unannotated, loaded):
        log = os.path.join(record.work, "read", f"design_{level}_{corner}.log")
        record.add(path, reader, "", [f"no annotation report: {first_error(log)}"])
        return
    share = 100.0 * (nets - unannotated) / nets if nets else 0.0
    figure = (f"{share:.2f}% of {nets} nets annotated; {unannotated} drivers without parasitics, "
              f"{loaded} of them with a load")
    problems = [f"{loaded} loaded nets without parasitics"] if loaded else []
    record.add(path, reader, figure, problems)


def check_sdc(record, level, name, corner, description):
    path = f"{level}/{name}_{corner}.sdc"
    reader = f"{TIMER} read_sdc on the netlist ({corner.upper()} libraries)"
    results = record.results(f"sdc_{name}_{corner}", path, reader)
    if results is None:
        return
    warnings = integer(results, "warnings")
    drivers = count_lines(os.path.join(record.out, path), "set_driving_cell")
    loads = count_lines(os.path.join(record.out, path), "set_load")
    figure = (f"{description} at {corner.upper()}: clocks {results.get('clocks')}, {drivers} input drivers, "
              f"{loads} output loads, {warnings} warnings")
    budget = sample_budget(os.path.join(record.out, path)) if "func" in name and level == "smon_antenna" else None
    if budget is not None:
        figure += f", rx_i[0] max input delay {budget:.1f} ps"
    problems = []
    if warnings is None or warnings:
        problems.append(f"warning: {results.get('first_warning') or 'count not read'}")
    if not results.get("clocks"):
        problems.append("no clock")
    if not drivers or not loads:
        problems.append("no input driver or no output load")
    record.add(path, reader, figure, problems)


def sample_budget(path):
    """The written max input delay of the first sample port, which tells the budget versions apart."""
    with open(path) as source:
        for line in source:
            if line.startswith("set_input_delay") and " -max " in line and "{rx_i[0]}" in line:
                return float(line.split()[1])
    return None


def count_lines(path, command):
    with open(path) as source:
        return sum(1 for line in source if line.startswith(command + " "))


def check_timing(record, design, signoff):
    reader = f"{TIMER}: top netlist, the corner's func SDC, SPEF, partition Liberty (SS setup, FF hold)"
    figures = {}
    problems = []
    for corner, check in (("ss", "setup"), ("ff", "hold")):
        results = design.get(("chios_smon", corner)) or {}
        slack = number(results, "worst.slack_ps")
        if slack is None:
            log = os.path.join(record.work, "read", f"design_chios_smon_{corner}.log")
            problems.append(f"no {check} figure at {corner.upper()}: {first_error(log)}")
            continue
        if integer(results, "sdc_warnings"):
            problems.append(f"warnings reading the constraints at {corner.upper()}")
        figures[check] = (slack, results.get("worst.startpoint"), results.get("worst.endpoint"))
        if slack < 0:
            problems.append(f"{check} violated at {corner.upper()}")

    figure = "; ".join(f"{check} at {corner} {figures[check][0]:+.2f} ps"
                       for check, corner in (("setup", "SS"), ("hold", "FF")) if check in figures)
    if signoff is None:
        figure += "; sign-off not compared (no sign-off report)"
    else:
        signoff_ps = {"setup": signoff["setup_slack_ns"] * 1000, "hold": signoff["hold_slack_ns"] * 1000}
        gaps = {check: figures[check][0] - signoff_ps[check] for check in figures}
        compared = ", ".join(f"{check} {signoff_ps[check]:+.2f} ps" for check in ("setup", "hold"))
        if signoff["same_layout"]:
            off = ", ".join(f"{check} {gap:+.2f} ps" for check, gap in gaps.items())
            figure += f"; sign-off {compared} on the same layout, off it by {off}"
            for check, gap in gaps.items():
                if abs(gap) > SIGNOFF_AGREEMENT_PS:
                    problems.append(f"{check} {gap:+.2f} ps off sign-off, more than {SIGNOFF_AGREEMENT_PS:g} ps")
        else:
            figure += f"; sign-off {compared} not compared, its run was of another layout"
    record.add("chios_smon (timing)", reader, figure, problems)

    for check, corner in (("setup", "SS"), ("hold", "FF")):
        if check in figures:
            slack, start, end = figures[check]
            record.notes.append(f"Top {check} at {corner}: {slack:+.2f} ps from {start} to {end} with the handed-over "
                                f"constraints of that corner alone.")


def read_signoff(path, signed_def, layout_def):
    if not os.path.isfile(path):
        return None
    with open(path) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    if "setup_slack_ns" not in figures or "hold_slack_ns" not in figures:
        return None
    signed = report.get("inputs", {}).get(signed_def)
    same = os.path.isfile(layout_def) and signed == sha256(layout_def)
    return {"setup_slack_ns": figures["setup_slack_ns"], "hold_slack_ns": figures["hold_slack_ns"],
            "same_layout": same, "verdict": report.get("verdict")}


def write_readme(out):
    text = """\
chios_smon hand-off views

chios_smon is the wideband spectrum monitor, built in ASAP7 at 1.125 GHz
(clk period 888.9 ps, pclk 5 ns). The top holds eight placed copies of the
hardened partition smon_antenna (u_ant0 to u_ant3 in R0 in the upper row,
u_ant4 to u_ant7 in MX in the lower row). Each level has its own folder.

Views of each level

  LEVEL.gds                 layout; the top's holds the eight partitions
  LEVEL.lef                 abstract with signal pins, VDD and VSS, and
                            obstructions (partition to M6 with M6 supply
                            straps, top to M9 with M9 supply straps)
  LEVEL_slow.lib            timing model at SS (0.63 V, 100 C)
  LEVEL_typical.lib         timing model at TT
  LEVEL_fast.lib            timing model at FF
  LEVEL.v                   final netlist with scan and the clock tree; the
                            top's keeps the partitions as instances
  LEVEL_ss.spef, _tt, _ff   parasitics of the level's own nets
  LEVEL_func_CORNER.sdc     functional constraints of the top, for the
                            corner ss, tt or ff
  LEVEL_func_v1_CORNER.sdc  functional constraints of the partition, by
  LEVEL_func_v2_CORNER.sdc  port budget version and corner
  LEVEL_shift_CORNER.sdc    scan shift constraints by corner
  LEVEL_spares.tsv          unused spare cells: instance, cell, group,
                            clock, and place in um

Budget version 2 is in use. The partition's func constraints come in both
budget versions: smon_antenna_func_v2_*.sdc are the ones in use, and
smon_antenna_func_v1_*.sdc give the partition 20% of the period on every
port path.

Constraints

The constraints are written by the timer from the routed design, so they
source nothing. The input and output delays count from the register whose
clock arrival is nearest the mean at the file's corner, named with
-reference_pin, so each corner has its own file: time setup with _ss and
hold with _ff. The clocks are propagated. Every input is driven by a
BUFx4_ASAP7_75t_L and every output loaded as at sign-off. Times are in ps
and loads in fF, as the first line states. An integrator who drives the
inputs otherwise replaces the set_driving_cell lines.

Parasitics

ASAP7 has one RC rule set, so the three SPEF files of a level come from one
extraction and have the same content. They are given per corner so that a
flow can name one for each.

Timing models

Each model is written in a session of its own from the functional
constraints without driving cells, with the partition's model of the same
corner inside the top. Exceptions that end on internal registers (the APB
bridge crossings of the top) are left out of the models, which do not cover
those paths. The memories have a typical view alone, which stands in every
corner of the partition's models.

Spare cells

Each level carries groups of spare cells for a fix in the metal layers
alone: 36 groups in the partition, a 6 x 6 grid that brings every row site
within 20 um of a group, and 8 at the top, seven along the spine on clk and
one beside the APB bridge on pclk. A group holds two INVx2, BUFx2, BUFx8,
NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1, XOR2x1 and two
SDFHx1 flops, with its own tie-high and tie-low cells. The logic cells are
dont_touch, and a fix clears it on the cells it takes. LEVEL_spares.tsv
lists the spares that no fix has taken.

readback.txt gives what read each view and the figures it read.
"""
    with open(os.path.join(out, "README.txt"), "w") as output:
        output.write(text)


def main():
    parser = argparse.ArgumentParser(description="read-back record of the hand-off views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--signed-def", default="build/chios_smon/final.def",
                        help="the top's DEF as the sign-off report names it among its inputs")
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--readback-only", action="store_true")
    arguments = parser.parse_args()

    record = Record(arguments.out, arguments.work)
    design = {(level, corner): read_results(os.path.join(arguments.work, "read", f"design_{level}_{corner}.tsv"))
              for level in LEVELS for corner, _ in CORNERS}

    for level in LEVELS:
        netlist = design.get((level, "ss"))
        ports = integer(netlist, "ports") if netlist else None
        check_gds(record, level)
        check_lef(record, level, ports)
        for _, view in CORNERS:
            check_liberty(record, level, view, ports)
        check_netlist(record, level, netlist)
        for corner, _ in CORNERS:
            check_spef(record, level, corner, design.get((level, corner)))
        for sdc_level, name, description in SDC_FILES:
            if sdc_level == level:
                for corner, _ in CORNERS:
                    check_sdc(record, level, name, corner, description)

    for cells, paths in record.empty_cells.items():
        record.notes.append(f"The kit's memories have no layout and stand as empty cells in {' and '.join(paths)} "
                            f"({cells.replace(' ', ', ')}).")

    signoff = read_signoff(arguments.signoff_report, arguments.signed_def,
                           os.path.join(arguments.work, "chios_smon", "final.def"))
    check_timing(record, design, signoff)

    # RECORD
    minutes, seconds = divmod(arguments.seconds, 60)
    action = "read back again" if arguments.readback_only else "built from the final databases and read back"
    lines = [
        "chios_smon hand-off read-back",
        "",
        f"The views in {arguments.out} were {action} in {minutes} min {seconds} s.",
        f"Sign-off report: {arguments.signoff_report}"
        + ("" if signoff else " (none, so the top's timing is not compared)")
        + (f", verdict {signoff['verdict']}" if signoff else ""),
        "",
    ]
    width_path = max(len(row[1]) for row in record.rows)
    width_reader = max(len(row[2]) for row in record.rows)
    lines.append(f"{'':6}{'view':{width_path}}  {'read by':{width_reader}}  figure")
    for verdict, path, reader, figure in record.rows:
        size = ""
        full = os.path.join(arguments.out, path)
        if os.path.isfile(full):
            size = f" [{size_text(full)}]"
        lines.append(f"{verdict:6}{path:{width_path}}  {reader:{width_reader}}  {figure}{size}")
    lines += [
        "",
        "Not read back",
        "",
        "- README.txt: a document, read by people.",
        "- The SPEF files of one level are one extraction under three names, since ASAP7 has one RC rule set;"
        " each is read back, but no corner has parasitics of its own.",
        "- The timing models are read for their cells, pins and arcs; their delays are not compared with the"
        " netlists' timing.",
        "- The shift constraints and the typical corner are read, not timed.",
        "",
        "Notes",
        "",
    ]
    lines += [f"- {note}" for note in record.notes]
    lines += ["", f"Result: {'FAIL' if record.failed else 'PASS'}"]

    with open(os.path.join(arguments.out, "readback.txt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    write_readme(arguments.out)
    print("\n".join(lines))
    return 1 if record.failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

CONTEXTS = ("inside", "top_to_partition", "partition_to_top")
LEAST_ANNOTATED = 0.99  # share of nets with parasitics


def read_results(path):
    notes = []
    rows = []
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if line.startswith("#"):
                notes.append(line[1:].strip())
            elif line and not line.startswith("corner\t"):
                corner, check, instance, context, slack, start, end = line.split("\t")
                rows.append((corner, check, instance, context, None if slack == "-" else float(slack), start, end))
    return notes, rows


def read_orientations(def_path):
    """Orientation of each placed instance in a DEF, by name."""
    orientations = {}
    with open(def_path) as source:
        for line in source:
            match = re.match(r"\s*- (\S+) \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) (\S+) ;", line)
            if match:
                orientations[match.group(1)] = match.group(2)
    return orientations


def main():
    parser = argparse.ArgumentParser(description="table of the flat timing contexts")
    parser.add_argument("results", nargs="+", help="one result file of scripts/flat_timing.tcl for each corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", action="append", default=[], help="a line on the sources, above the table")
    parser.add_argument("--top-def", help="top DEF, for the orientation of each instance")
    arguments = parser.parse_args()

    notes = {}
    results = {}
    columns = []
    problems = []
    for path in arguments.results:
        corner_notes, rows = read_results(path)
        if not rows:
            problems.append(f"{path} holds no result")
        for corner, check, instance, context, slack, start, end in rows:
            column = f"{corner} {check}"
            if column not in columns:
                columns.append(column)
            notes[corner] = corner_notes
            results[(instance, context, column)] = (slack, start, end)
    instances = sorted({instance for instance, _, _ in results})
    orientations = read_orientations(arguments.top_def) if arguments.top_def else {}

    # PARASITICS
    for corner, corner_notes in notes.items():
        for note in corner_notes:
            match = re.match(r"drivers without parasitics: (\d+) of (\d+) nets", note)
            if match and int(match.group(1)) > (1 - LEAST_ANNOTATED) * int(match.group(2)):
                problems.append(f"{corner}: {note}, more than {100 * (1 - LEAST_ANNOTATED):g}%")

    # TABLE
    lines = ["Flat timing of chios_smon, every partition instance timed through its own netlist", ""]
    lines += arguments.note
    lines += [f"{corner}: {note}" for corner, corner_notes in notes.items() for note in corner_notes
              if note.startswith("drivers")]
    lines += ["", "Worst slack (ps)", ""]
    widths = [max(11, len(column) + 2) for column in columns]
    lines.append(f"{'instance':10}{'orient':8}{'context':20}"
                 + "".join(f"{column:>{width}}" for column, width in zip(columns, widths)))
    for instance in instances:
        for context in CONTEXTS:
            cells = []
            for column in columns:
                slack = results.get((instance, context, column), (None,))[0]
                cells.append("none" if slack is None else f"{slack:.1f}")
                gating = column.split(" ", 1)[1].startswith("gating_")
                if slack is None:
                    if context == "inside" or not gating:
                        problems.append(f"{instance} {context}: no path at {column}")
                elif slack < 0:
                    problems.append(f"{instance} {context}: {slack:.1f} ps at {column}")
            orientation = orientations.get(instance, "-")
            lines.append(f"{instance:10}{orientation:8}{context:20}"
                         + "".join(f"{cell:>{width}}" for cell, width in zip(cells, widths)))

    lines += ["", "Worst boundary path of each instance and check", ""]
    for instance in instances:
        for column in columns:
            found = [results[(instance, context, column)] for context in CONTEXTS[1:]
                     if (instance, context, column) in results and results[(instance, context, column)][0] is not None]
            if found:
                slack, start, end = min(found)
                lines.append(f"{instance:10}{column:9} {slack:>8.1f}  {start} -> {end}")

    lines += ["", "Worst path of each context and check", ""]
    for context in CONTEXTS:
        for column in columns:
            found = [(results[key], key[0]) for key in results if key[1] == context and key[2] == column
                     and results[key][0] is not None]
            if found:
                (slack, start, end), instance = min(found)
                lines.append(f"{column:16} {context:18} {slack:>8.1f}  {start} -> {end}")
    lines.append("")
    if problems:
        lines += [f"  {problem}" for problem in problems]
        lines.append(f"FAIL flat-timing: {len(problems)} problem(s)")
    else:
        lines.append(f"PASS flat-timing: {len(instances)} instances, every context meets {', '.join(columns)}")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as output:
        output.write(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

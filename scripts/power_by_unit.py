#!/usr/bin/env python3
"""Power of the partition by unit, from sign-off's power table.

Reads the instance table that sign-off's power check writes
(power/instances.tsv under a level's sign-off folder: instance, cell and
internal, switching, leakage and total power in watts) and sums it by unit
(the first level of instance names), with macros, the clock tree (cells that
layout named clkbuf_/clkload_, and clock gates) and the rest (port buffers,
hold pads, repair buffers, tap and fill cells) apart.

Usage: power_by_unit.py TABLE [--json OUT]
"""
import argparse
import collections
import json
import re
import sys

UNITS = {
    "u_input_stage": "input stage",
    "u_window": "window",
    "u_fft": "FFT",
    "u_power_log": "power and log",
    "u_statistics": "statistics",
    "u_spectrogram": "spectrogram",
    "u_readout": "readout",
    "u_control": "control",
}
MACROS = re.compile(r"^(fakeram|fakeregfile)")
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def group_of(instance, cell):
    if MACROS.match(cell):
        return "macros"
    if not STANDARD.search(cell):
        raise SystemExit("power_by_unit: cell %s of %s is neither a macro nor a standard cell" % (cell, instance))
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(clkbuf|clkload|clknet|cts)", instance):
        return "clock tree"
    first = instance.split(".", 1)[0].split("/", 1)[0]
    if first in UNITS:
        return UNITS[first]
    return "partition level and layout"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--json")
    args = parser.parse_args()
    sums = collections.OrderedDict()
    counts = collections.Counter()
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit("power_by_unit: unexpected header %s" % header)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit("power_by_unit: line %d has %d fields" % (number, len(fields)))
            instance, cell = fields[0], fields[1]
            values = [float(v) for v in fields[2:]]
            group = group_of(instance, cell)
            total = sums.setdefault(group, [0.0, 0.0, 0.0, 0.0])
            for i, value in enumerate(values):
                total[i] += value
            counts[group] += 1
    if not sums:
        raise SystemExit("power_by_unit: empty table")
    order = list(UNITS.values()) + ["clock gates", "clock tree", "partition level and layout", "macros"]
    result = collections.OrderedDict()
    print("%-28s %7s %10s %10s %10s %10s" % ("group", "cells", "internal", "switching", "leakage", "total mW"))
    for group in order + sorted(set(sums) - set(order)):
        if group not in sums:
            continue
        mw = [v * 1e3 for v in sums[group]]
        result[group] = {"cells": counts[group], "internal_mw": mw[0], "switching_mw": mw[1],
                         "leakage_mw": mw[2], "total_mw": mw[3]}
        print("%-28s %7d %10.3f %10.3f %10.3f %10.3f" % (group, counts[group], *mw))
    standard = sum(v["total_mw"] for g, v in result.items() if g != "macros")
    macros = result.get("macros", {}).get("total_mw", 0.0)
    print("standard cells %.3f mW, macros %.3f mW, all %.3f mW" % (standard, macros, standard + macros))
    result["standard_cells_mw"] = standard
    result["macros_mw"] = macros
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())

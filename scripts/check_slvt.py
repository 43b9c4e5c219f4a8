#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
ASIDE_CLASSES = {"CORE WELLTAP", "CORE SPACER"}
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME", "")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    return [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]


def read_classes(lef_files):
    classes = {}
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words and words[0] == "CLASS":
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[:2] == ["END", master]:
                    master = None
    return classes


def def_masters(path):
    masters = []
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) >= 3:
                masters.append(words[2])
    if not inside:
        raise ValueError("no COMPONENTS section")
    return masters


def netlist_masters(path):
    modules = {}
    module = None
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            header = re.match(r"^\s*module\s+(\\\S+|[\w$]+)", line)
            if header:
                module = modules.setdefault(header.group(1), [])
                continue
            match = instance.match(line)
            if module is not None and match and match.group(1) not in VERILOG_WORDS:
                module.append(match.group(1))
    if not modules:
        raise ValueError("no module")

    # Modules of the file are counted through their instances from the top down.
    instantiated = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in instantiated]
    masters = []
    pending = list(modules[tops[-1] if tops else list(modules)[-1]])
    while pending:
        master = pending.pop()
        if master in modules:
            pending += modules[master]
        else:
            masters.append(master)
    return masters


def count(path, classes):
    masters = def_masters(path) if path.endswith(".def") else netlist_masters(path)
    vts = collections.Counter()
    aside = collections.Counter()
    for master in masters:
        if classes.get(master) in ASIDE_CLASSES:
            aside["taps and fill"] += 1
            continue
        match = VT_SUFFIX.search(master)
        if match:
            vts[VT_NAMES[match.group(1)]] += 1
        else:
            aside[master] += 1
    return vts, aside


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a placed, routed or synthesized design")
    parser.add_argument("layouts", nargs="+", metavar="FILE", help="DEF (.def) or Verilog netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    parser.add_argument("--lef", action="append", help="cell LEF giving the tap and fill classes (default: the kit's)")
    arguments = parser.parse_args()

    lef_files = arguments.lef or kit_lefs()
    missing = [path for path in lef_files if not os.path.isfile(path)]
    if missing:
        print(f"FAIL slvt: missing cell LEF {', '.join(missing)} (is FLOW_HOME set?)")
        return 1
    classes = read_classes(lef_files)

    failed = 0
    for path in arguments.layouts:
        try:
            vts, aside = count(path, classes)
        except (OSError, ValueError) as error:
            print(f"FAIL slvt {path}: cannot read it ({error})")
            failed += 1
            continue
        cells = sum(vts.values())
        if cells == 0:
            print(f"FAIL slvt {path}: no standard cell with a threshold suffix")
            failed += 1
            continue
        share = 100.0 * vts["SLVT"] / cells
        others = ", ".join(f"{number} {name}" for name, number in sorted(aside.items()))
        print(f"{path}: LVT {vts['LVT']}, RVT {vts['RVT']}, SLVT {vts['SLVT']}; aside: {others or 'nothing'}")
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        print(f"{verdict} slvt {path}: {share:.1f}% of {cells} cells, limit {arguments.limit:g}%")
        failed += verdict == "FAIL"

    print(f"{len(arguments.layouts) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

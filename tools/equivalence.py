#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path


def remove_output_ports(text, top, ports):
    """Turn outputs of the top module into plain wires, as gatesyn ref --remove-port does to the reference."""
    header = re.search(rf"module {re.escape(top)}\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s.*?\b{re.escape(port)};)$", r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equivalence: the netlist has no output {port}")
    return text


def tie_open_scan_inputs(text):
    """Before stitching, scan flops have no SI net; scan_en is held at 0, so SI is tied low for the proof."""
    def tie(match):
        statement = match.group(0)
        if ".SI(" in statement:
            return statement
        return match.group(1) + ".SI(1'b0),\n    " + match.group(2)
    return re.sub(r"(\bSDFH\w+\s+\S+\s+\()([^;]*;)", tie, text)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", help="synthesis stages for a job that names hints")
parser.add_argument("--job", required=True, help="job template")
parser.add_argument("--run", required=True, help="folder of the run")
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--blackbox", action="append", default=[])
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--tie-open-scan-inputs", action="store_true",
                    help="tie SI of scan flops that no chain reaches yet to 0, in the copy only")
parser.add_argument("--threads", default="4")
parser.add_argument("sources", nargs="+")
options = parser.parse_args()

# eqcheck refuses paths through a symbolic link and inputs in its own folder
run = Path(options.run).resolve()
inputs = run / "in"
shutil.rmtree(run, ignore_errors=True)
inputs.mkdir(parents=True)

# REFERENCE
command = ["gatesyn", "ref", "--top", options.top, "--threads", options.threads,
           "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
for library in options.lib:
    command += ["--lib", library]
for box in options.blackbox:
    command += ["--blackbox", box]
for port in options.remove_port:
    command += ["--remove-port", port]
subprocess.run(command + options.sources, check=True)

# An x or undriven net in the RTL lets any value pass only under golden_x: dont_care.
for line in (inputs / "ref.findings").read_text().splitlines():
    if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case"):
        print(f"equivalence: finding {line}")

# NETLIST
netlist = Path(options.netlist).read_text()
if options.remove_port:
    netlist = remove_output_ports(netlist, options.top, options.remove_port)
if options.tie_open_scan_inputs:
    netlist = tie_open_scan_inputs(netlist)
(inputs / "net.v").write_text(netlist)
if options.stages:
    shutil.copytree(options.stages, inputs / "stages")

# JOB
job = Path(options.job).read_text()
if not options.stages:
    # Without the stages the search runs unguided: a job's hints line is dropped.
    job = "".join(line for line in job.splitlines(keepends=True) if not line.startswith("hints:"))
job += "liberty_files: [" + ", ".join(f"'{library}'" for library in options.lib) + "]\n"
(run / "job.yaml").write_text(job)

result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=run)
sys.exit(result.returncode)

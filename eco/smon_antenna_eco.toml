include = ["signoff/smon_antenna.limits.toml", "signoff/smon_antenna.common.toml"]
design = "build/eco/designs/smon_antenna.json"

# The ECO's synthesized netlist is the patched RTL synthesized afresh, which
# the routed netlist of the ECO is proved against.
[files]
synth = "build/eco/synth/smon_antenna/synth.v"
def = "build/eco/smon_antenna/final.def"
gds = "build/eco/smon_antenna/final.gds"

[frozen]
start = "build/smon_antenna/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# The ECO adds at most 40 cells to release 1.2's routed partition.
[[goal]]
figure = "cells_added"
max = 40

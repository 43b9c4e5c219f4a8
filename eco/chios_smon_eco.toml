include = ["signoff/chios_smon.limits.toml", "signoff/chios_smon.bumps.toml", "signoff/chios_smon.common.toml"]
design = "build/eco/designs/chios_smon.json"

# The top's RTL and layout are release 1.2's. Only the partition's views and
# GDS come from the ECO.
[files]
synth = "build/synth/chios_smon/synth.v"
def = "build/eco/chios_smon/final.def"
gds = "build/eco/chios_smon/final.gds"

[[macro]]
name = "smon_antenna"
lef = "build/eco/smon_antenna/views/smon_antenna.lef"
gds = "build/eco/smon_antenna/final.gds"
lib = { slow = "build/eco/smon_antenna/views/smon_antenna_slow.lib", fast = "build/eco/smon_antenna/views/smon_antenna_fast.lib", typical = "build/eco/smon_antenna/views/smon_antenna_typical.lib" }
report = "build/signoff/smon_antenna_eco/report.json"

# The ECO's top DEF is release 1.2's, byte for byte, and sign-off refuses a
# start that is the final layout itself. The start is therefore release
# 1.2's routed netlist of the top, which holds the kinds that a netlist can.
[frozen]
start = "build/chios_smon/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

[[goal]]
figure = "cells_added"
max = 0

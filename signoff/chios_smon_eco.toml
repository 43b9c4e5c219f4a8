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

[frozen]
start = "build/chios_smon/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 0

include = ["signoff/smon_antenna.limits.toml", "signoff/smon_antenna.common.toml"]
design = "designs/smon_antenna.json"

[files]
synth = "build/synth/smon_antenna/synth.v"
def = "build/smon_antenna/final.def"
gds = "build/smon_antenna/final.gds"

# Release 1.2 recovers area and power: at most 30,000 cells after synthesis
# (35,320 in release 1.1), and power at the sustained workload at most
# 74.9 mW, release 1.1's 77.66 mW less a tenth of its standard cells' 27.59 mW.
[[goal]]
figure = "synth_cells"
max = 30000

[[goal]]
figure = "power_mw"
max = 74.9

include = ["signoff/chios_smon.limits.toml", "signoff/chios_smon.bumps.toml", "signoff/chios_smon.common.toml"]
design = "designs/chios_smon.json"

[files]
synth = "build/synth/chios_smon/synth.v"
def = "build/chios_smon/final.def"
gds = "build/chios_smon/final.gds"

[[macro]]
name = "smon_antenna"
lef = "build/smon_antenna/views/smon_antenna.lef"
gds = "build/smon_antenna/final.gds"
lib = { slow = "build/smon_antenna/views/smon_antenna_slow.lib", fast = "build/smon_antenna/views/smon_antenna_fast.lib", typical = "build/smon_antenna/views/smon_antenna_typical.lib" }

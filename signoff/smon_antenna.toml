include = ["signoff/smon_antenna.limits.toml", "signoff/smon_antenna.common.toml"]
design = "designs/smon_antenna.json"

[files]
synth = "build/synth/smon_antenna/synth.v"
def = "build/smon_antenna/final.def"
gds = "build/smon_antenna/final.gds"

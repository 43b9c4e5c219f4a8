include = "signoff/chios_smon.limits.toml"
design = "designs/chios_smon.json"

[files]
synth = "build/synth/chios_smon/synth.v"
def = "build/chios_smon/final.def"
gds = "build/chios_smon/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chios_smon_func.sdc", "constraints/chios_smon_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chios_smon_shift.sdc", "constraints/chios_smon_drivers.sdc"]

[[macro]]
name = "smon_antenna"
lef = "build/smon_antenna/views/smon_antenna.lef"
gds = "build/smon_antenna/final.gds"
lib = { slow = "build/smon_antenna/views/smon_antenna_slow.lib", fast = "build/smon_antenna/views/smon_antenna_fast.lib", typical = "build/smon_antenna/views/smon_antenna_typical.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# Ports that the specification gives no budget (scan, and everything in shift).
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

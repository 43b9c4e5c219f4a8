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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte offset of the address is not decoded"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_apb.request", "u_bridge_main.acknowledge", "u_registers.irq_level"]
reason = "the bridge's four-phase request and acknowledge, and the interrupt level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_apb.request_write", "u_bridge_apb.request_wdata", "u_bridge_apb.request_strobe", "u_bridge_apb.request_address"]
reason = "access fields are loaded before the request rises and held while it is up; the main side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_main.response_error", "u_bridge_main.response_rdata"]
reason = "the response is held while the acknowledge is up; the APB side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_main.stage", "u_reset_main_apb.stage"]
reason = "the main reset is synchronized into clk, and into pclk so that the APB side sees a main reset of any length"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.stage"]
reason = "the APB reset is synchronized into pclk"

# Bump feed points on M9, about 40 um apart, the two supplies offset by about 19 um.
[power]
sources.VDD = [
  ["M9", 6.76, 20.0], ["M9", 6.76, 60.0], ["M9", 6.76, 100.0], ["M9", 6.76, 140.0],
  ["M9", 6.76, 180.0], ["M9", 6.76, 220.0], ["M9", 6.76, 260.0], ["M9", 6.76, 300.0],
  ["M9", 49.96, 20.0], ["M9", 49.96, 60.0], ["M9", 49.96, 100.0], ["M9", 49.96, 140.0],
  ["M9", 49.96, 180.0], ["M9", 49.96, 220.0], ["M9", 49.96, 260.0], ["M9", 49.96, 300.0],
  ["M9", 93.16, 20.0], ["M9", 93.16, 60.0], ["M9", 93.16, 100.0], ["M9", 93.16, 140.0],
  ["M9", 93.16, 180.0], ["M9", 93.16, 220.0], ["M9", 93.16, 260.0], ["M9", 93.16, 300.0],
  ["M9", 136.36, 20.0], ["M9", 136.36, 60.0], ["M9", 136.36, 100.0], ["M9", 136.36, 140.0],
  ["M9", 136.36, 180.0], ["M9", 136.36, 220.0], ["M9", 136.36, 260.0], ["M9", 136.36, 300.0],
  ["M9", 179.56, 20.0], ["M9", 179.56, 60.0], ["M9", 179.56, 100.0], ["M9", 179.56, 140.0],
  ["M9", 179.56, 180.0], ["M9", 179.56, 220.0], ["M9", 179.56, 260.0], ["M9", 179.56, 300.0],
  ["M9", 222.76, 20.0], ["M9", 222.76, 60.0], ["M9", 222.76, 100.0], ["M9", 222.76, 140.0],
  ["M9", 222.76, 180.0], ["M9", 222.76, 220.0], ["M9", 222.76, 260.0], ["M9", 222.76, 300.0],
  ["M9", 265.96, 20.0], ["M9", 265.96, 60.0], ["M9", 265.96, 100.0], ["M9", 265.96, 140.0],
  ["M9", 265.96, 180.0], ["M9", 265.96, 220.0], ["M9", 265.96, 260.0], ["M9", 265.96, 300.0],
  ["M9", 309.16, 20.0], ["M9", 309.16, 60.0], ["M9", 309.16, 100.0], ["M9", 309.16, 140.0],
  ["M9", 309.16, 180.0], ["M9", 309.16, 220.0], ["M9", 309.16, 260.0], ["M9", 309.16, 300.0],
  ["M9", 352.36, 20.0], ["M9", 352.36, 60.0], ["M9", 352.36, 100.0], ["M9", 352.36, 140.0],
  ["M9", 352.36, 180.0], ["M9", 352.36, 220.0], ["M9", 352.36, 260.0], ["M9", 352.36, 300.0],
  ["M9", 395.56, 20.0], ["M9", 395.56, 60.0], ["M9", 395.56, 100.0], ["M9", 395.56, 140.0],
  ["M9", 395.56, 180.0], ["M9", 395.56, 220.0], ["M9", 395.56, 260.0], ["M9", 395.56, 300.0],
  ["M9", 438.76, 20.0], ["M9", 438.76, 60.0], ["M9", 438.76, 100.0], ["M9", 438.76, 140.0],
  ["M9", 438.76, 180.0], ["M9", 438.76, 220.0], ["M9", 438.76, 260.0], ["M9", 438.76, 300.0],
  ["M9", 481.96, 20.0], ["M9", 481.96, 60.0], ["M9", 481.96, 100.0], ["M9", 481.96, 140.0],
  ["M9", 481.96, 180.0], ["M9", 481.96, 220.0], ["M9", 481.96, 260.0], ["M9", 481.96, 300.0],
  ["M9", 525.16, 20.0], ["M9", 525.16, 60.0], ["M9", 525.16, 100.0], ["M9", 525.16, 140.0],
  ["M9", 525.16, 180.0], ["M9", 525.16, 220.0], ["M9", 525.16, 260.0], ["M9", 525.16, 300.0],
  ["M9", 568.36, 20.0], ["M9", 568.36, 60.0], ["M9", 568.36, 100.0], ["M9", 568.36, 140.0],
  ["M9", 568.36, 180.0], ["M9", 568.36, 220.0], ["M9", 568.36, 260.0], ["M9", 568.36, 300.0],
]
sources.VSS = [
  ["M9", 25.76, 20.0], ["M9", 25.76, 60.0], ["M9", 25.76, 100.0], ["M9", 25.76, 140.0],
  ["M9", 25.76, 180.0], ["M9", 25.76, 220.0], ["M9", 25.76, 260.0], ["M9", 25.76, 300.0],
  ["M9", 68.96, 20.0], ["M9", 68.96, 60.0], ["M9", 68.96, 100.0], ["M9", 68.96, 140.0],
  ["M9", 68.96, 180.0], ["M9", 68.96, 220.0], ["M9", 68.96, 260.0], ["M9", 68.96, 300.0],
  ["M9", 112.16, 20.0], ["M9", 112.16, 60.0], ["M9", 112.16, 100.0], ["M9", 112.16, 140.0],
  ["M9", 112.16, 180.0], ["M9", 112.16, 220.0], ["M9", 112.16, 260.0], ["M9", 112.16, 300.0],
  ["M9", 155.36, 20.0], ["M9", 155.36, 60.0], ["M9", 155.36, 100.0], ["M9", 155.36, 140.0],
  ["M9", 155.36, 180.0], ["M9", 155.36, 220.0], ["M9", 155.36, 260.0], ["M9", 155.36, 300.0],
  ["M9", 198.56, 20.0], ["M9", 198.56, 60.0], ["M9", 198.56, 100.0], ["M9", 198.56, 140.0],
  ["M9", 198.56, 180.0], ["M9", 198.56, 220.0], ["M9", 198.56, 260.0], ["M9", 198.56, 300.0],
  ["M9", 241.76, 20.0], ["M9", 241.76, 60.0], ["M9", 241.76, 100.0], ["M9", 241.76, 140.0],
  ["M9", 241.76, 180.0], ["M9", 241.76, 220.0], ["M9", 241.76, 260.0], ["M9", 241.76, 300.0],
  ["M9", 284.96, 20.0], ["M9", 284.96, 60.0], ["M9", 284.96, 100.0], ["M9", 284.96, 140.0],
  ["M9", 284.96, 180.0], ["M9", 284.96, 220.0], ["M9", 284.96, 260.0], ["M9", 284.96, 300.0],
  ["M9", 328.16, 20.0], ["M9", 328.16, 60.0], ["M9", 328.16, 100.0], ["M9", 328.16, 140.0],
  ["M9", 328.16, 180.0], ["M9", 328.16, 220.0], ["M9", 328.16, 260.0], ["M9", 328.16, 300.0],
  ["M9", 371.36, 20.0], ["M9", 371.36, 60.0], ["M9", 371.36, 100.0], ["M9", 371.36, 140.0],
  ["M9", 371.36, 180.0], ["M9", 371.36, 220.0], ["M9", 371.36, 260.0], ["M9", 371.36, 300.0],
  ["M9", 414.56, 20.0], ["M9", 414.56, 60.0], ["M9", 414.56, 100.0], ["M9", 414.56, 140.0],
  ["M9", 414.56, 180.0], ["M9", 414.56, 220.0], ["M9", 414.56, 260.0], ["M9", 414.56, 300.0],
  ["M9", 457.76, 20.0], ["M9", 457.76, 60.0], ["M9", 457.76, 100.0], ["M9", 457.76, 140.0],
  ["M9", 457.76, 180.0], ["M9", 457.76, 220.0], ["M9", 457.76, 260.0], ["M9", 457.76, 300.0],
  ["M9", 500.96, 20.0], ["M9", 500.96, 60.0], ["M9", 500.96, 100.0], ["M9", 500.96, 140.0],
  ["M9", 500.96, 180.0], ["M9", 500.96, 220.0], ["M9", 500.96, 260.0], ["M9", 500.96, 300.0],
  ["M9", 544.16, 20.0], ["M9", 544.16, 60.0], ["M9", 544.16, 100.0], ["M9", 544.16, 140.0],
  ["M9", 544.16, 180.0], ["M9", 544.16, 220.0], ["M9", 544.16, 260.0], ["M9", 544.16, 300.0],
  ["M9", 587.36, 20.0], ["M9", 587.36, 60.0], ["M9", 587.36, 100.0], ["M9", 587.36, 140.0],
  ["M9", 587.36, 180.0], ["M9", 587.36, 220.0], ["M9", 587.36, 260.0], ["M9", 587.36, 300.0],
]

[[mode]]
name = "func"
sdc = ["constraints/chios_smon_func.sdc", "constraints/chios_smon_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chios_smon_shift.sdc", "constraints/chios_smon_drivers.sdc"]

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


# Power is the sustained workload's: the capture window, every antenna at
# full rate, out of the workload run. The feed points stand in the bump file,
# which scripts/bump_sources.py writes from the routed top.
[power]
from_ns = "capture_start_ns"
to_ns = "capture_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/smon_antenna_func.sdc", "constraints/smon_antenna_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smon_antenna_shift.sdc", "constraints/smon_antenna_drivers.sdc"]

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

# Budget version 2: the partition keeps 31.25% of the period (278 ps) on every
# port path.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 68.75]
output_pct = [0.0, 68.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of the partition's test interface for the chip's test controller; scan shift needs only scan_en, which every clock gate takes on its test enable"

# Power is the sustained workload's: the capture window, every antenna at
# full rate, out of the workload run.
[power]
from_ns = "capture_start_ns"
to_ns = "capture_end_ns"

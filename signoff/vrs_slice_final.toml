include = "signoff/vrs_slice.limits.toml"
name = "vrs_slice-final"
design = "build/final/designs/vrs_slice.json"

[files]
synth = "build/vrs_slice/final/results/1_2_yosys.v"
odb = "build/vrs_slice/final/results/6_final.odb"
gds = "build/vrs_slice/final/results/6_final.gds"

# FROZEN FLOORPLAN
# The final revision keeps the base's outline and pins, which the top and its
# abstract of the slice were built for.
[frozen]
start = "build/vrs_slice/base/results/6_final.odb"
keep = ["pins", "pin_order", "outline"]

# PORT BUDGETS
# Inputs start at a top register and cross up to 480 um of spine (about 420 ps
# with clock-to-output and skew); outputs end at a top register as far away.
# Each mode has its own entry for all ports, and in shift the scan data has the
# top's 3 ns and up to 500 ps of spine. A larger outside delay is the tighter
# budget, so the scan entries bind in shift.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/vrs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrs_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement, so the RTL leaves scan_in unread and scan_out at 0"

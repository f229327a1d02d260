include = ["signoff/vrs_top.limits.toml", "signoff/vrs_top.bumps.toml"]
name = "vrs_top-$rev"
design = "designs/vrs_top.json"

[vars]
rev = "base"

[files]
synth = "build/vrs_top/$rev/results/1_2_yosys.v"
odb = "build/vrs_top/$rev/results/6_final.odb"
gds = "build/vrs_top/$rev/results/6_final.gds"

# PORT BUDGETS
# Scan data carries nothing in func and keeps a fifth of a core period there.
# In shift every port keeps the tightest functional budget besides the scan
# data.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[macro]]
name = "vrs_slice"
lef = "build/vrs_slice/$rev/abstract/vrs_slice.lef"
gds = "build/vrs_slice/$rev/results/6_final.gds"
lib = { slow = "build/vrs_slice/$rev/abstract/vrs_slice_slow.lib", typical = "build/vrs_slice/$rev/abstract/vrs_slice_typical.lib", fast = "build/vrs_slice/$rev/abstract/vrs_slice_fast.lib" }

[power]
# Each slice draws its own measured power (16.96 mW in the workload, slice
# sign-off run 5 of the routed slice) plus 1.5 mW for each of its six register
# files, which the top's IR analysis must carry.
macro_mw.vrs_slice = 26.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/vrs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrs_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement, so the RTL leaves scan_in unread and scan_out at 0"

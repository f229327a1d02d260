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

# CLOCK CROSSINGS
# The configuration and snapshot handshakes are toggles, each into a
# two-stage synchronizer in the other domain. The core's reset status goes to
# the fabric the same way.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_ack_q", "u_cdc.cfg_request_q", "u_cdc.snap_ack_q", "u_cdc.snap_request_q", "u_cdc.core_reset_q"]
reason = "request and acknowledge toggles and the core's reset status, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cdc.u_fabric_reset_sync.stage1_q"]
modes = ["func"]
reason = "asynchronous fabric reset pin into its synchronizer"

# The pin also closes the fabric at the first hclk edge after it falls,
# ANDed with the synchronizer output, so that no bus transfer or send takes
# effect while the synchronizer catches up (Barito-VRS specification, Resets).
# Every register that it reaches takes its reset value at the next edge, and
# the release comes through the synchronizer alone.
[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "asynchronous assertion of the fabric reset: the raw pin, ANDed with its synchronizer's output, is the synchronous reset of the AHB-Lite slave and the fabric side of each crossing; its release is synchronous through the two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc.u_core_reset_sync.stage1_q"]
modes = ["func"]
reason = "asynchronous core reset pin into its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_errors", "u_counters.snapshot_lookups", "u_counters.snapshot_misses", "u_counters.snapshot_nulls", "u_counters.snapshot_triangles", "u_counters.snapshot_waves"]
to = ["u_ahb.ahb_hrdata"]
reason = "counter snapshots, held from the core's acknowledge toggle until the next request; the fabric reads them once the synchronized acknowledge matches its request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_data_q"]
to = ["cfg_timeout"]
reason = "configuration copy, held by the fabric from its request toggle until the acknowledge returns; the core loads it when the synchronized request differs from its acknowledge"

# AHB-LITE PORTS
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every access completes with OKAY (Interface specification, AHB-Lite registers)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a word access of ahb_haddr[11:2] whatever ahb_hsize says, a transfer is taken on ahb_htrans[1] alone, and the only writable register holds 8 bits"

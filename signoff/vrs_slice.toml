include = "signoff/vrs_slice.limits.toml"
name = "vrs_slice-$rev"
design = "designs/vrs_slice.json"

[vars]
rev = "base"

[files]
synth = "build/vrs_slice/$rev/results/1_synth.v"
odb = "build/vrs_slice/$rev/results/6_final.odb"
gds = "build/vrs_slice/$rev/results/6_final.gds"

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

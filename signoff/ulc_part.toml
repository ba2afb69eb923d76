# Partition sign-off configuration
include = "signoff/ulc_part.limits.toml"
design = "designs/ulc_part.json"

[files]
synth = "build/ulc_part/synth.v"
odb = "build/ulc_part/final.odb"
gds = "build/ulc_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulc_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulc_part.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# Top-level sign-off configuration
include = "signoff/utila_ulc.limits.toml"
design = "designs/utila_ulc.json"
patience = 4

[files]
synth = "build/utila_ulc/synth.v"
odb = "build/utila_ulc/final.odb"
gds = "build/utila_ulc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/utila_ulc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/utila_ulc.shift.sdc"]

[[macro]]
name = "ulc_part"
lef = "build/ulc_part/ulc_part.lef"
gds = "build/ulc_part/final.gds"
lib = { slow = "build/ulc_part/ulc_part_slow.lib", typical = "build/ulc_part/ulc_part_typical.lib", fast = "build/ulc_part/ulc_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

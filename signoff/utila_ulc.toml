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

# Port budgets beyond the specification's: scan ports in both modes, and the functional ports in shift
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fhi_*"
modes = ["shift"]
input_ns = [0.0, 1.280]
output_ns = [0.0, 1.280]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fho_*"
modes = ["shift"]
input_ns = [0.0, 1.280]
output_ns = [0.0, 1.280]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

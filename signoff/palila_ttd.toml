include = "signoff/palila_ttd.limits.toml"
design = "design.json"

[files]
synth = "build/palila_ttd/synth/palila_ttd.v"
def = "build/palila_ttd/final/palila_ttd.def"
gds = "build/palila_ttd/final/palila_ttd.gds"

[[mode]]
name = "func"
sdc = ["constraints/palila_ttd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palila_ttd_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "ttd_partition"
lef = "build/ttd_partition/views/ttd_partition.lef"
gds = "build/ttd_partition/final/ttd_partition.gds"
lib = { slow = "build/ttd_partition/views/ttd_partition_SS.lib", typical = "build/ttd_partition/views/ttd_partition_TT.lib", fast = "build/ttd_partition/views/ttd_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the flops and are stitched into chains in layout, where the RTL ties scan_out low"

# SCAN PORTS IN FUNC
# The specification budgets the scan ports in shift only. In func the inputs
# take the west edge's 375 ps, and scan_out, which nothing samples there and
# whose chains return from the far partition, 100 ps.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.1]

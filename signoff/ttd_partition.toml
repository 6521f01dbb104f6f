include = "signoff/ttd_partition.limits.toml"
design = "designs/ttd_partition.json"

[files]
synth = "build/ttd_partition/synth/ttd_partition.v"
def = "build/ttd_partition/final/ttd_partition.def"
gds = "build/ttd_partition/final/ttd_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttd_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttd_partition_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the flops and are stitched into chains in layout, where the RTL ties scan_out low"

# PORT BUDGETS
# Derived from the floorplan for the first layout, and to be set again from
# the first flat run. The SDC gives the reasons beside each budget.
[[timing.port]]
name = ["rst_n", "spi_*"]
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["spo_*"]
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["rdo_*"]
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

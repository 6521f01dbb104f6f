include = "signoff/palila_ttd_fast.limits.toml"
design = "designs/palila_ttd_fast_eco2.json"

[files]
synth = "build/palila_ttd_fast_eco2/synth/palila_ttd.v"
def = "build/palila_ttd_fast_eco2/final/palila_ttd.def"
gds = "build/palila_ttd_fast_eco2/final/palila_ttd.gds"

[[mode]]
name = "func"
sdc = ["constraints/palila_ttd_fast_func.sdc"]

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
lef = "build/ttd_partition_fast/views/ttd_partition.lef"
gds = "build/ttd_partition_fast/final/ttd_partition.gds"
lib = { slow = "build/ttd_partition_fast/views/ttd_partition_SS.lib", typical = "build/ttd_partition_fast/views/ttd_partition_TT.lib", fast = "build/ttd_partition_fast/views/ttd_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the flops and are stitched into chains in layout, where the RTL ties scan_out low"

# SCAN PORTS IN FUNC
# The specification budgets the scan ports in shift only. In func the inputs
# take the west edge's 322 ps, and scan_out, which nothing samples there and
# whose chains return from the far partition, 100 ps.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.322]
output_ns = [0.0, 0.1]

# FROZEN
# ECO 2 is made on release 2.1's routed top in metal alone. Spare gates and
# the count flops change connections, no cell moves or changes, and only
# the changed nets are routed, on M2 to M4, so every layer from V4 up keeps
# release 2.1's wires.
[frozen]
start = "build/palila_ttd_fast/final/palila_ttd.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 2 uses spare cells and wiring alone: every cell keeps its master, place and orientation, fill included, and the changed nets are routed on M2 to M4"

# POWER GOAL
# Release 1.2's 130 mW goal scaled with the clock gives 152 mW, which we
# round down to 150 mW, on the same workload at TT with the gated partition.
[[goal]]
figure = "power_mw"
max = 150

# POWER
# The grade keeps release 1.0's floorplan and bump plan, with VDD and VSS
# bumps at 50 um pitch on M9, each feeding its rail's straps under a 16 um
# pad. flow/top/11_final.tcl writes the sources into bumps.toml of the final
# folder, from where they are copied here.
[power]
sources.VDD = [
  ["M9", 27.480, 19.666],
  ["M9", 27.480, 25.000],
  ["M9", 27.480, 30.333],
  ["M9", 17.240, 19.666],
  ["M9", 17.240, 25.000],
  ["M9", 17.240, 30.333],
  ["M9", 81.480, 19.666],
  ["M9", 81.480, 25.000],
  ["M9", 81.480, 30.333],
  ["M9", 70.680, 19.666],
  ["M9", 70.680, 25.000],
  ["M9", 70.680, 30.333],
  ["M9", 124.680, 19.666],
  ["M9", 124.680, 25.000],
  ["M9", 124.680, 30.333],
  ["M9", 178.680, 19.666],
  ["M9", 178.680, 25.000],
  ["M9", 178.680, 30.333],
  ["M9", 167.880, 19.666],
  ["M9", 167.880, 25.000],
  ["M9", 167.880, 30.333],
  ["M9", 232.440, 19.666],
  ["M9", 232.440, 25.000],
  ["M9", 232.440, 30.333],
  ["M9", 221.880, 19.666],
  ["M9", 221.880, 25.000],
  ["M9", 221.880, 30.333],
  ["M9", 275.880, 19.666],
  ["M9", 275.880, 25.000],
  ["M9", 275.880, 30.333],
  ["M9", 329.880, 19.666],
  ["M9", 329.880, 25.000],
  ["M9", 329.880, 30.333],
  ["M9", 319.080, 19.666],
  ["M9", 319.080, 25.000],
  ["M9", 319.080, 30.333],
  ["M9", 373.080, 19.666],
  ["M9", 373.080, 25.000],
  ["M9", 373.080, 30.333],
  ["M9", 427.080, 19.666],
  ["M9", 427.080, 25.000],
  ["M9", 427.080, 30.333],
  ["M9", 417.040, 19.666],
  ["M9", 417.040, 25.000],
  ["M9", 417.040, 30.333],
  ["M9", 481.080, 19.666],
  ["M9", 481.080, 25.000],
  ["M9", 481.080, 30.333],
  ["M9", 470.280, 19.666],
  ["M9", 470.280, 25.000],
  ["M9", 470.280, 30.333],
  ["M9", 524.280, 19.666],
  ["M9", 524.280, 25.000],
  ["M9", 524.280, 30.333],
  ["M9", 578.280, 19.666],
  ["M9", 578.280, 25.000],
  ["M9", 578.280, 30.333],
  ["M9", 567.640, 19.666],
  ["M9", 567.640, 25.000],
  ["M9", 567.640, 30.333],
  ["M9", 632.240, 19.666],
  ["M9", 632.240, 25.000],
  ["M9", 632.240, 30.333],
  ["M9", 621.480, 19.666],
  ["M9", 621.480, 25.000],
  ["M9", 621.480, 30.333],
  ["M9", 675.480, 19.666],
  ["M9", 675.480, 25.000],
  ["M9", 675.480, 30.333],
  ["M9", 729.480, 19.666],
  ["M9", 729.480, 25.000],
  ["M9", 729.480, 30.333],
  ["M9", 718.680, 19.666],
  ["M9", 718.680, 25.000],
  ["M9", 718.680, 30.333],
  ["M9", 782.840, 19.666],
  ["M9", 782.840, 25.000],
  ["M9", 782.840, 30.333],
  ["M9", 772.680, 19.666],
  ["M9", 772.680, 25.000],
  ["M9", 772.680, 30.333],
  ["M9", 826.680, 19.666],
  ["M9", 826.680, 25.000],
  ["M9", 826.680, 30.333],
  ["M9", 880.680, 19.666],
  ["M9", 880.680, 25.000],
  ["M9", 880.680, 30.333],
  ["M9", 869.880, 19.666],
  ["M9", 869.880, 25.000],
  ["M9", 869.880, 30.333],
  ["M9", 27.480, 69.666],
  ["M9", 27.480, 75.000],
  ["M9", 27.480, 80.333],
  ["M9", 17.240, 69.666],
  ["M9", 17.240, 75.000],
  ["M9", 17.240, 80.333],
  ["M9", 81.480, 69.666],
  ["M9", 81.480, 75.000],
  ["M9", 81.480, 80.333],
  ["M9", 70.680, 69.666],
  ["M9", 70.680, 75.000],
  ["M9", 70.680, 80.333],
  ["M9", 124.680, 69.666],
  ["M9", 124.680, 75.000],
  ["M9", 124.680, 80.333],
  ["M9", 178.680, 69.666],
  ["M9", 178.680, 75.000],
  ["M9", 178.680, 80.333],
  ["M9", 167.880, 69.666],
  ["M9", 167.880, 75.000],
  ["M9", 167.880, 80.333],
  ["M9", 232.440, 69.666],
  ["M9", 232.440, 75.000],
  ["M9", 232.440, 80.333],
  ["M9", 221.880, 69.666],
  ["M9", 221.880, 75.000],
  ["M9", 221.880, 80.333],
  ["M9", 275.880, 69.666],
  ["M9", 275.880, 75.000],
  ["M9", 275.880, 80.333],
  ["M9", 329.880, 69.666],
  ["M9", 329.880, 75.000],
  ["M9", 329.880, 80.333],
  ["M9", 319.080, 69.666],
  ["M9", 319.080, 75.000],
  ["M9", 319.080, 80.333],
  ["M9", 373.080, 69.666],
  ["M9", 373.080, 75.000],
  ["M9", 373.080, 80.333],
  ["M9", 427.080, 69.666],
  ["M9", 427.080, 75.000],
  ["M9", 427.080, 80.333],
  ["M9", 417.040, 69.666],
  ["M9", 417.040, 75.000],
  ["M9", 417.040, 80.333],
  ["M9", 481.080, 69.666],
  ["M9", 481.080, 75.000],
  ["M9", 481.080, 80.333],
  ["M9", 470.280, 69.666],
  ["M9", 470.280, 75.000],
  ["M9", 470.280, 80.333],
  ["M9", 524.280, 69.666],
  ["M9", 524.280, 75.000],
  ["M9", 524.280, 80.333],
  ["M9", 578.280, 69.666],
  ["M9", 578.280, 75.000],
  ["M9", 578.280, 80.333],
  ["M9", 567.640, 69.666],
  ["M9", 567.640, 75.000],
  ["M9", 567.640, 80.333],
  ["M9", 632.240, 69.666],
  ["M9", 632.240, 75.000],
  ["M9", 632.240, 80.333],
  ["M9", 621.480, 69.666],
  ["M9", 621.480, 75.000],
  ["M9", 621.480, 80.333],
  ["M9", 675.480, 69.666],
  ["M9", 675.480, 75.000],
  ["M9", 675.480, 80.333],
  ["M9", 729.480, 69.666],
  ["M9", 729.480, 75.000],
  ["M9", 729.480, 80.333],
  ["M9", 718.680, 69.666],
  ["M9", 718.680, 75.000],
  ["M9", 718.680, 80.333],
  ["M9", 782.840, 69.666],
  ["M9", 782.840, 75.000],
  ["M9", 782.840, 80.333],
  ["M9", 772.680, 69.666],
  ["M9", 772.680, 75.000],
  ["M9", 772.680, 80.333],
  ["M9", 826.680, 69.666],
  ["M9", 826.680, 75.000],
  ["M9", 826.680, 80.333],
  ["M9", 880.680, 69.666],
  ["M9", 880.680, 75.000],
  ["M9", 880.680, 80.333],
  ["M9", 869.880, 69.666],
  ["M9", 869.880, 75.000],
  ["M9", 869.880, 80.333],
]
sources.VSS = [
  ["M9", 57.080, 44.666],
  ["M9", 57.080, 50.000],
  ["M9", 57.080, 55.333],
  ["M9", 46.280, 44.666],
  ["M9", 46.280, 50.000],
  ["M9", 46.280, 55.333],
  ["M9", 100.280, 44.666],
  ["M9", 100.280, 50.000],
  ["M9", 100.280, 55.333],
  ["M9", 154.280, 44.666],
  ["M9", 154.280, 50.000],
  ["M9", 154.280, 55.333],
  ["M9", 143.480, 44.666],
  ["M9", 143.480, 50.000],
  ["M9", 143.480, 55.333],
  ["M9", 207.740, 44.666],
  ["M9", 207.740, 50.000],
  ["M9", 207.740, 55.333],
  ["M9", 197.480, 44.666],
  ["M9", 197.480, 50.000],
  ["M9", 197.480, 55.333],
  ["M9", 251.480, 44.666],
  ["M9", 251.480, 50.000],
  ["M9", 251.480, 55.333],
  ["M9", 305.480, 44.666],
  ["M9", 305.480, 50.000],
  ["M9", 305.480, 55.333],
  ["M9", 294.680, 44.666],
  ["M9", 294.680, 50.000],
  ["M9", 294.680, 55.333],
  ["M9", 348.680, 44.666],
  ["M9", 348.680, 50.000],
  ["M9", 348.680, 55.333],
  ["M9", 402.680, 44.666],
  ["M9", 402.680, 50.000],
  ["M9", 402.680, 55.333],
  ["M9", 392.340, 44.666],
  ["M9", 392.340, 50.000],
  ["M9", 392.340, 55.333],
  ["M9", 456.680, 44.666],
  ["M9", 456.680, 50.000],
  ["M9", 456.680, 55.333],
  ["M9", 445.880, 44.666],
  ["M9", 445.880, 50.000],
  ["M9", 445.880, 55.333],
  ["M9", 499.880, 44.666],
  ["M9", 499.880, 50.000],
  ["M9", 499.880, 55.333],
  ["M9", 553.880, 44.666],
  ["M9", 553.880, 50.000],
  ["M9", 553.880, 55.333],
  ["M9", 543.080, 44.666],
  ["M9", 543.080, 50.000],
  ["M9", 543.080, 55.333],
  ["M9", 607.540, 44.666],
  ["M9", 607.540, 50.000],
  ["M9", 607.540, 55.333],
  ["M9", 597.080, 44.666],
  ["M9", 597.080, 50.000],
  ["M9", 597.080, 55.333],
  ["M9", 651.080, 44.666],
  ["M9", 651.080, 50.000],
  ["M9", 651.080, 55.333],
  ["M9", 705.080, 44.666],
  ["M9", 705.080, 50.000],
  ["M9", 705.080, 55.333],
  ["M9", 694.280, 44.666],
  ["M9", 694.280, 50.000],
  ["M9", 694.280, 55.333],
  ["M9", 748.280, 44.666],
  ["M9", 748.280, 50.000],
  ["M9", 748.280, 55.333],
  ["M9", 802.280, 44.666],
  ["M9", 802.280, 50.000],
  ["M9", 802.280, 55.333],
  ["M9", 792.140, 44.666],
  ["M9", 792.140, 50.000],
  ["M9", 792.140, 55.333],
  ["M9", 856.280, 44.666],
  ["M9", 856.280, 50.000],
  ["M9", 856.280, 55.333],
  ["M9", 845.480, 44.666],
  ["M9", 845.480, 50.000],
  ["M9", 845.480, 55.333],
  ["M9", 899.480, 44.666],
  ["M9", 899.480, 50.000],
  ["M9", 899.480, 55.333],
  ["M9", 57.080, 94.666],
  ["M9", 57.080, 100.000],
  ["M9", 57.080, 105.333],
  ["M9", 46.280, 94.666],
  ["M9", 46.280, 100.000],
  ["M9", 46.280, 105.333],
  ["M9", 100.280, 94.666],
  ["M9", 100.280, 100.000],
  ["M9", 100.280, 105.333],
  ["M9", 154.280, 94.666],
  ["M9", 154.280, 100.000],
  ["M9", 154.280, 105.333],
  ["M9", 143.480, 94.666],
  ["M9", 143.480, 100.000],
  ["M9", 143.480, 105.333],
  ["M9", 207.740, 94.666],
  ["M9", 207.740, 100.000],
  ["M9", 207.740, 105.333],
  ["M9", 197.480, 94.666],
  ["M9", 197.480, 100.000],
  ["M9", 197.480, 105.333],
  ["M9", 251.480, 94.666],
  ["M9", 251.480, 100.000],
  ["M9", 251.480, 105.333],
  ["M9", 305.480, 94.666],
  ["M9", 305.480, 100.000],
  ["M9", 305.480, 105.333],
  ["M9", 294.680, 94.666],
  ["M9", 294.680, 100.000],
  ["M9", 294.680, 105.333],
  ["M9", 348.680, 94.666],
  ["M9", 348.680, 100.000],
  ["M9", 348.680, 105.333],
  ["M9", 402.680, 94.666],
  ["M9", 402.680, 100.000],
  ["M9", 402.680, 105.333],
  ["M9", 392.340, 94.666],
  ["M9", 392.340, 100.000],
  ["M9", 392.340, 105.333],
  ["M9", 456.680, 94.666],
  ["M9", 456.680, 100.000],
  ["M9", 456.680, 105.333],
  ["M9", 445.880, 94.666],
  ["M9", 445.880, 100.000],
  ["M9", 445.880, 105.333],
  ["M9", 499.880, 94.666],
  ["M9", 499.880, 100.000],
  ["M9", 499.880, 105.333],
  ["M9", 553.880, 94.666],
  ["M9", 553.880, 100.000],
  ["M9", 553.880, 105.333],
  ["M9", 543.080, 94.666],
  ["M9", 543.080, 100.000],
  ["M9", 543.080, 105.333],
  ["M9", 607.540, 94.666],
  ["M9", 607.540, 100.000],
  ["M9", 607.540, 105.333],
  ["M9", 597.080, 94.666],
  ["M9", 597.080, 100.000],
  ["M9", 597.080, 105.333],
  ["M9", 651.080, 94.666],
  ["M9", 651.080, 100.000],
  ["M9", 651.080, 105.333],
  ["M9", 705.080, 94.666],
  ["M9", 705.080, 100.000],
  ["M9", 705.080, 105.333],
  ["M9", 694.280, 94.666],
  ["M9", 694.280, 100.000],
  ["M9", 694.280, 105.333],
  ["M9", 748.280, 94.666],
  ["M9", 748.280, 100.000],
  ["M9", 748.280, 105.333],
  ["M9", 802.280, 94.666],
  ["M9", 802.280, 100.000],
  ["M9", 802.280, 105.333],
  ["M9", 792.140, 94.666],
  ["M9", 792.140, 100.000],
  ["M9", 792.140, 105.333],
  ["M9", 856.280, 94.666],
  ["M9", 856.280, 100.000],
  ["M9", 856.280, 105.333],
  ["M9", 845.480, 94.666],
  ["M9", 845.480, 100.000],
  ["M9", 845.480, 105.333],
  ["M9", 899.480, 94.666],
  ["M9", 899.480, 100.000],
  ["M9", 899.480, 105.333],
]

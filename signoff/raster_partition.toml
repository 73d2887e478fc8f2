# --------------------------------------------------------------
# raster_partition.toml  sign-off configuration of the partition
# --------------------------------------------------------------

include = "signoff/raster_partition.limits.toml"
design = "designs/raster_partition.json"
patience = 3

[vars]
final = "build/raster_partition/final"

[files]
synth = "build/raster_partition/orfs/results/ihp-sg13g2/raster_partition/base/1_2_yosys.v"
odb = "$final/final.odb"
gds = "$final/final.gds"

# Power of the virus window alone, as the virus run prints it
[power]
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

[[mode]]
name = "func"
sdc = ["flow/raster_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/raster_partition/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/raster_partition/mbist.sdc"]

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# In shift, scan_en keeps 15 ns of the tck period inside and every
# other port 5 ns (flow/raster_partition/shift.sdc)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 35.0]
output_ns = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

# Scan flops and their chains are stitched after synthesis. In the RTL
# scan_out follows scan_in, so both are rewired by the stitcher.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted after synthesis"

# The raw sample reset is synchronized in the partition and reaches no
# other register. Scan shift bypasses the synchronizer and is a test
# mode without crossings.
[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through the two-stage synchronizer"

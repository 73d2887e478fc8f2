# --------------------------------------------------------------
# rasterizer.toml  sign-off configuration of the top level
# --------------------------------------------------------------

include = "signoff/rasterizer.limits.toml"
design = "design.json"
patience = 6

[vars]
views = "build/raster_partition/views-final"
final = "build/rasterizer/final"
partition_final = "build/raster_partition/final"
synth = "build/rasterizer/orfs/results/ihp-sg13g2/rasterizer/base"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$final/final.odb"
gds = "$final/final.gds"

# Power of the virus window alone, as the virus run prints it
[power]
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

[[mode]]
name = "func"
sdc = ["flow/rasterizer/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rasterizer/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/rasterizer/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/rasterizer/capture.sdc"]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 12.5]

[[timing.port]]
name = "tdo_enable"
output_ns = [0.0, 12.5]

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "raster_partition"
lef = "$views/raster_partition.lef"
gds = "$partition_final/final.gds"
lib = { slow = "$views/raster_partition_slow.lib", typical = "$views/raster_partition_typ.lib", fast = "$views/raster_partition_fast.lib" }

# The top's own scan flops are stitched after synthesis, one segment a
# chain between a partition's scan_out and the scan_out port. The
# partitions' scan pins keep the nets that the RTL gives them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own flops are stitched after synthesis between each partition scan output and its scan_out port"

# --------------------------------------------------------------
# Crossings
# --------------------------------------------------------------
# Status levels, Gray record counts, the configuration handshake and the
# BIST controls each pass a two-stage synchronizer per bit.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.acknowledge", "u_ahb_registers.frame_gray", "u_ahb_registers.link_armed", "u_ahb_registers.record_gray", "u_ahb_registers.request", "u_ahb_registers.smp_ready", "u_ahb_registers.status_level", "u_mbist_controller.bist_mode", "u_mbist_controller.result_done", "u_mbist_controller.result_fail", "u_tap_controller.enable_bit", "u_tap_controller.start_toggle"]
reason = "levels, Gray counts, the four-phase request and acknowledge and the START toggle, two stages per bit"

# The configuration words are held while the request is up and are
# loaded on the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.transfer_config", "u_ahb_registers.transfer_single", "u_ahb_registers.transfer_drain"]
reason = "held by the hclk side for the whole handshake, loaded after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_reset_sync_smp.stage1", "u_reset_sync_smp.stage2"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through the two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_sync_hclk.stage1", "u_reset_sync_hclk.stage2"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through the two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_reset_sync_tck.stage1", "u_reset_sync_tck.stage2"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through the two-stage synchronizer"

# The last top flop of each chain segment drives its scan_out port. In
# func and mbist the port is timed against tck with a false path, and
# the tester reads it only in shift mode.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "scan output, read by the tester only in shift mode with every register on tck"

# In scan capture test_mode bypasses the reset synchronizers, and the
# tester drives rst_smp_n and hresetn as inputs timed against tck.
# trst_n is held high in shift and capture.
[[crossing]]
scheme = "other"
from = ["hresetn", "rst_smp_n"]
modes = ["capture"]
reason = "resets driven by the tester during scan capture as inputs timed against tck, synchronizers bypassed by test_mode"

# --------------------------------------------------------------
# Unused AHB-Lite signals
# --------------------------------------------------------------
# The register file decodes word addresses 2 to 7, ignores the burst,
# size and protection qualifiers, and answers every transfer with OKAY.
# HOLDOFF takes all 32 write-data bits and drives all 32 read-data bits.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]",
         "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
         "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
         "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
         "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_hsize", "ahb_htrans[0]"]
reason = "only word addresses 2 to 7 select a register, and HTRANS[0], HSIZE, HBURST and HPROT do not change a register access"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every transfer is answered with OKAY"

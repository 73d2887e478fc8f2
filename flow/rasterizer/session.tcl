# ==============================================================
# session.tcl  paths and libraries of a top flow session
# ==============================================================

set top_dir   [file dirname [file normalize [info script]]]
set repo_root [file normalize $top_dir/../..]
if {[info exists ::env(BUILD_DIR)]} {
  set build_root [file normalize $::env(BUILD_DIR)]
} else {
  set build_root $repo_root/build
}
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views [file normalize $::env(PARTITION_VIEWS)]
} else {
  set partition_views $build_root/raster_partition/views
}
set build_dir     $build_root/rasterizer
set report_dir    $build_dir/reports
set synth_db      $build_dir/orfs/results/ihp-sg13g2/rasterizer/base/1_synth.odb
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set capture_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set partition     raster_partition
file mkdir $report_dir

if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
} else {
  set_thread_count 4
}

# --------------------------------------------------------------
# Liberty, slow and fast corner
# --------------------------------------------------------------
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${capture_macro}_slow_1p08V_125C.lib
read_liberty -corner slow $partition_views/${partition}_slow.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${capture_macro}_fast_1p32V_m55C.lib
read_liberty -corner fast $partition_views/${partition}_fast.lib

# --------------------------------------------------------------
# Stage database with functional constraints
# --------------------------------------------------------------
proc open_stage {database} {
  global top_dir platform_dir
  read_db $database
  read_sdc $top_dir/func.sdc
  source $platform_dir/setRC.tcl
}

# --------------------------------------------------------------
# Repair margin on readout_ready
# --------------------------------------------------------------
# readout_ready selects the 130 data registers of the readout output
# slice. Its fan-out nets read 0.53 ns slower once extracted than at
# global route, and sign-off's extraction 0.35 ns slower again (run
# R11), so the flow's repairs see its input budget 0.6 ns tighter.
proc tighten_readout {} {
  set_input_delay {*}[at_mean_arrival clk_smp] -max [expr {4.5 + 0.6}] [get_ports readout_ready]
}

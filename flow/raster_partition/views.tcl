# ==============================================================
# views.tcl  abstract and Liberty of the partition, one corner
# ==============================================================

# One corner a session, because with several corners loaded every
# view gets the slow corner's clock-to-output.
set corner       $::env(VIEW_CORNER)
set database     $::env(VIEW_DB)
set views_dir    $::env(VIEW_DIR)
set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Liberty of the corner
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$sram_corner($corner).lib

read_db $database
source $platform_dir/setRC.tcl

# Views of the routed partition read its extracted parasitics and the
# built tree. The tree's database gives views with its clocks on
# placement parasitics, and a placed database early views with ideal
# clocks.
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $flow_dir/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} elseif {[info exists ::env(VIEW_PROPAGATED)]} {
  set ::clock_tree_built 1
  read_sdc $flow_dir/func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_sdc $flow_dir/func.sdc
  estimate_parasitics -placement
}

# scan_en is freed from the functional mode's case analysis, so that
# the views carry its arcs for the top's capture mode.
unset_case_analysis [get_ports scan_en]

# The clock port is driven ideally here, because the timing model
# would otherwise count its driving cell into every arc.
set_drive 0 [get_ports clk_smp]

file mkdir $views_dir
write_timing_model -library_name raster_partition_$corner $views_dir/raster_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/raster_partition.lef

  # Antenna areas of the pins
  # The odb Tcl getters of antenna areas fill an output list that Tcl
  # cannot pass, so the areas are read through the Python API.
  exec openroad -python -no_init -exit -threads 1 [file dirname $flow_dir]/antenna_abstract.py \
    --database $database --lef $views_dir/raster_partition.lef >@ stdout 2>@ stderr
}

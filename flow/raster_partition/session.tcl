# ==============================================================
# session.tcl  paths and libraries of a partition flow session
# ==============================================================

set partition_dir [file dirname [file normalize [info script]]]
set repo_root     [file normalize $partition_dir/../..]
if {[info exists ::env(BUILD_DIR)]} {
  set build_root [file normalize $::env(BUILD_DIR)]
} else {
  set build_root $repo_root/build
}
set build_dir    $build_root/raster_partition
set report_dir   $build_dir/reports
set synth_db     $build_dir/orfs/results/ihp-sg13g2/raster_partition/base/1_synth.odb
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_macro   RM_IHPSG13_2P_1024x32_c2_bm_bist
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
read_liberty -corner slow $sram_dir/lib/${bank_macro}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${bank_macro}_fast_1p32V_m55C.lib

# --------------------------------------------------------------
# Stage database with functional constraints
# --------------------------------------------------------------
proc open_stage {database} {
  global partition_dir platform_dir
  read_db $database
  read_sdc $partition_dir/func.sdc
  source $platform_dir/setRC.tcl
}

# --------------------------------------------------------------
# Routing layers and reserves
# --------------------------------------------------------------
proc routing_layers {} {
  # Metal1 and Metal2 carry the cell pins and the crowded bank pin
  # edges, so they keep most of their capacity in reserve for the
  # detailed router. The upper layers give up little.
  # Clock nets route on Metal3 to Metal5. On the lower layers the
  # router detoured leaf nets in the crowded band between the banks
  # (0.22 pF on a 170 um net), and every repair round moved them again,
  # so fast-corner hold did not converge (-0.13 ns after three rounds).
  set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-Metal5
  set_global_routing_layer_adjustment Metal1    0.65
  set_global_routing_layer_adjustment Metal2    0.65
  set_global_routing_layer_adjustment Metal3    0.50
  set_global_routing_layer_adjustment Metal4    0.15
  set_global_routing_layer_adjustment Metal5    0.15
  set_global_routing_layer_adjustment TopMetal1 0.15
}

# --------------------------------------------------------------
# Port registers
# --------------------------------------------------------------
# The clock pins of the registers behind the input ports and ahead of
# the output ports
proc port_registers {} {
  set registers {}
  set inputs [get_ports -filter "direction == input"]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set outputs [get_ports -filter "direction == output"]
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100000] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set clock_pins {}
  foreach name [dict keys $registers] {
    lappend clock_pins {*}[get_pins -quiet $name/CLK]
  }
  return $clock_pins
}

proc output_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# A trailing port register is moved, with the buffers that drive only
# it, to the tree net above its leaf that brings it nearest the mean,
# never past its clock gate. A register that lands over 150 um from
# the net's driver gets a buffer beside it. The result is the expected
# offset from the mean, or empty where no net is nearer.
proc lift_port_register {pin arrival mean buffer_prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mover [sta::sta_to_db_pin $pin]
  while {[llength [[$mover getNet] getITerms]] == 2} {
    set input [[[[$mover getNet] getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL"} break
    set mover $input
  }
  set leaf_driver [[$mover getNet] getFirstOutput]
  if {$leaf_driver eq "NULL"} {
    return ""
  }
  set leaf_arrival [output_arrival $leaf_driver]
  set chosen NULL
  set best [expr {$arrival - $mean}]
  set buffer_input [[$leaf_driver getInst] findITerm A]
  while {$buffer_input ne "NULL"} {
    set net [$buffer_input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set offset [expr {$arrival - ($leaf_arrival - [output_arrival $driver]) - $mean}]
    if {abs($offset) < abs($best) && [llength [$net getITerms]] < 8} {
      set chosen $net
      set best $offset
    }
    set buffer_input [[$driver getInst] findITerm A]
  }
  if {$chosen eq "NULL"} {
    puts "port register [get_full_name $pin]: no earlier tree net behind its gate"
    return ""
  }
  puts [format "port register %s moved from %s to %s, expected %+.3f ns from the mean" \
    [get_full_name $pin] [[$mover getNet] getName] [$chosen getName] $best]
  lappend ::edited_clock_nets [[$mover getNet] getName] [$chosen getName]
  $mover disconnect
  $mover connect $chosen
  lassign [[$chosen getFirstOutput] getAvgXY] found driver_x driver_y
  lassign [$mover getAvgXY] found sink_x sink_y
  if {[$mover getMTerm] eq [[sta::sta_to_db_pin $pin] getMTerm] && \
      abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > 150 * $dbu} {
    set name [string map {/ _ . _ [ _ ] _ $ _} [get_full_name $pin]]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {double($sink_x) / $dbu}] [expr {double($sink_y) / $dbu}]] \
      -buffer_name ${buffer_prefix}_buffer_${name}_ -net_name ${buffer_prefix}_${name}_
  }
  return $best
}

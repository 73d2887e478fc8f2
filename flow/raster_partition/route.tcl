# ==============================================================
# route.tcl  global and detailed routing of the partition
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
set ::clock_tree_built 1
open_stage $build_dir/cts.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The smallest buffer is barred from here on. Repair strung it as a
# repeater on a 260 um BIST address net in run R12, whose bank pins then
# saw 0.74 ns of slew against their 0.60 ns limit.
set_dont_use sg13g2_buf_1

# The tree's non-default rules come off its nets: with them the global
# router stopped in the repair rounds with a heap underflow on a gated
# leaf net (GRT-0183, run R15).
set ndr_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_count
  }
}
puts "route: non-default rules taken off $ndr_count nets"

# --------------------------------------------------------------
# Bank antennas
# --------------------------------------------------------------
# A diode beside each bank input and beside each gate that a bank
# output drives (macro_diodes.tcl), since repair_antennas sees none of
# the metal inside the banks.
source [file join [file dirname [file dirname [info script]]] macro_diodes.tcl]
add_macro_diodes bank_antenna
global_connect
detailed_placement
check_placement -verbose

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------
routing_layers

# The router stops on overflow. Detailed routing starts only from a
# global route without it, and the failed state is kept for the
# congestion map.
set congestion_report $report_dir/congestion.rpt
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
  write_db $build_dir/groute_overflow.odb
  error "global route left overflow ($message), see $congestion_report"
}

# --------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------
estimate_parasitics -global_routing
set grt_summary [open $report_dir/groute_summary.txt w]
foreach corner {slow fast} {
  puts $grt_summary [format "before repair  %-5s setup %7.3f  hold %7.3f" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Register clock pins at the end of a long leaf wire break the clock
# slew limit once routed. Each pin over 150 ps at the slow corner on
# global-route parasitics gets a buffer of its own beside it here, so
# that the extracted ECO rarely moves cells in the crowded band between
# the banks, where rerouting once stretched a signal net sixfold.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  if {[get_property $pin slew_max] > 0.150} {
    lappend slow_clock_pins $pin
  }
}
puts $grt_summary "register clock pins over 150 ps: [llength $slow_clock_pins]"
# The placer's grid must be set up before a buffer is legalized
detailed_placement
global_route -start_incremental
set clock_count 0
foreach pin $slow_clock_pins {
  incr clock_count
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] sink_x sink_y
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
    -location [list [expr {double($sink_x) / $dbu}] [expr {double($sink_y) / $dbu}]] \
    -buffer_name route_clock_buffer_$clock_count -net_name route_clock_$clock_count
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# Later rounds catch the hold misses that the rerouted clock wires of
# moved cells bring back, about a third of the round before each time.
unset_case_analysis [get_ports scan_en]
foreach round {1 2 3} {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
}
set_case_analysis 0 [get_ports scan_en]

foreach corner {slow fast} {
  puts $grt_summary [format "after repair   %-5s setup %7.3f  hold %7.3f" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $grt_summary
tee -file $report_dir/groute_timing.txt -quiet {
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
}
tee -file $report_dir/groute_timing.txt -append -quiet {
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded
}

# Setup reads about 0.6 ns worse on global-route parasitics than
# once extracted, so a small miss here still closes after routing.
# Hold misses left here are repaired on the extracted database.
set setup_floor_ns -0.30
set hold_floor_ns  -0.05
foreach corner {slow fast} {
  if {[worst_slack -corner $corner -max] < $setup_floor_ns || [worst_slack -corner $corner -min] < $hold_floor_ns} {
    write_db $build_dir/groute_timing.odb
    error "timing at global route is too far from closure at the $corner corner"
  }
}

# --------------------------------------------------------------
# Antennas
# --------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
write_db $build_dir/groute.odb

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------
set drc_report $report_dir/route_drc.rpt
detailed_route \
  -output_drc            $drc_report \
  -verbose               1

# Antenna rounds after routing
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route \
    -output_drc            $drc_report \
    -verbose               1
  incr round
}
check_antennas -report_file $report_dir/route_antennas.txt
set drc_file [open $drc_report]
set markers [regexp -all {violation type} [read $drc_file]]
close $drc_file
if {$markers > 0} {
  write_db $build_dir/route_violations.odb
  error "detailed routing left $markers violations, see $drc_report"
}

# --------------------------------------------------------------
# Fill
# --------------------------------------------------------------
# Filler only, because the kit's decap cells break Metal1 spacing
# beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build_dir/route.odb

# ==============================================================
# route.tcl  global and detailed routing of the top
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
set ::clock_tree_built 1
set route_input $build_dir/cts.odb
if {[info exists ::env(ROUTE_DB)]} {
  set route_input $::env(ROUTE_DB)
}
open_stage $route_input
tighten_readout
set block [ord::get_db_block]
set tech  [$block getTech]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# The east end of C is full, so legalisation may move cells up to
# 1000 um each way, as in placement and the tree stage.
set displacement {1000 1000}

# --------------------------------------------------------------
# Process monitor keep-out
# --------------------------------------------------------------
# The floorplan's obstructions from Metal1 to TopMetal1 keep every
# wire of both routers out of the keep-out, and TopMetal2 carries only
# supply straps. Routing stops if any of them has gone.
set blocked {}
foreach obstruction [$block getObstructions] {
  lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
}
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer_name ni $blocked} {
    error "the keep-out has no $layer_name obstruction"
  }
}
if {[info exists ::env(ROUTE_CHECK_ONLY)]} {
  puts "keep-out obstructions found on [lsort -unique $blocked]"
  exit
}

# --------------------------------------------------------------
# Macro antennas
# --------------------------------------------------------------
# The abstracts of the partition and of the capture RAMs state the
# gate and diffusion areas of their pins, but the checker counts none
# of the metal inside them that those gates already carry. A diode
# therefore goes beside each input pin of a partition or capture RAM
# and beside each top gate that one of them drives
# (macro_diodes.tcl), but for tied inputs, whose tie cell stands within
# 40 um. With diodes at the tied capture RAM pins as well, the
# incremental global route of the repair rounds leaves pins unreached
# (GRT-0304) and the next repair stops (RSZ-0074).
source [file join [file dirname [file dirname [info script]]] macro_diodes.tcl]
add_macro_diodes macro_antenna 0
global_connect
connect_supplies
detailed_placement -max_displacement $displacement
check_placement -verbose

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------
# Signals route up to TopMetal1, because TopMetal2 is the supply layer.
# The top's cells sit in the slot and in the 40 um channels, and C
# holds all horizontal traffic between them in 40 um, with the readout
# merge and its 66 pins at its east end. With 0.30 on Metal3 and 0.15
# on Metal5, a global route after pin access still left an overflow of
# 202 there, so the top keeps far less in reserve than the partition
# and leaves the detailed router more work. With 0.15 on Metal3 and
# 0.05 on Metal5, the global route of release 1.5's netlist kept an
# overflow of 18 on Metal1, Metal3 and Metal5 at the slot's corner on
# C, and 24 with twice the congestion iterations. 0.10 and 0 cleared
# it, with Metal5 at 12% of its tracks. Clock nets stay off Metal1
# and Metal2, whose resistance would slow the leaves in the crowded
# slot beyond the tree stage's estimate.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal1    0.40
set_global_routing_layer_adjustment Metal2    0.25
set_global_routing_layer_adjustment Metal3    0.10
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.00
set_global_routing_layer_adjustment TopMetal1 0.15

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
  puts $grt_summary [format "before repair  %-5s setup %7.3f  tns %9.3f  hold %7.3f  hold tns %9.3f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# Scan enable and test mode stay free, as in placement and the tree
# stage. A second round catches the hold misses that the rerouted
# clock wires of moved cells bring back.
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
foreach round {1 2} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
  mend_hold route_hold_${round} 0.0
  detailed_placement -max_displacement $displacement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
}
set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]

foreach corner {slow fast} {
  puts $grt_summary [format "after repair   %-5s setup %7.3f  tns %9.3f  hold %7.3f  hold tns %9.3f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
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
set setup_floor_ns -0.30
set hold_floor_ns  -0.02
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
set drc_text [read $drc_file]
close $drc_file
set markers [regexp -all {violation type} $drc_text]

# The router can leave a few signal shorts on Metal5 in the crowded
# band over the capture RAMs after its last iteration (two in run R26,
# between three nets). The signal nets named in the report lose their
# wires and are routed again, twice at most. What is left goes to
# reroute.tcl with the database written below.
set reroute_round 0
while {$markers > 0 && $reroute_round < 2} {
  incr reroute_round
  set names {}
  foreach {match name} [regexp -all -inline {net:([^ \t\n]+)} $drc_text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set names [$net getName] $net
    }
  }
  puts "route: $markers violations, [dict size $names] nets routed again (round $reroute_round)"
  if {![dict size $names]} break
  global_route -start_incremental
  dict for {name net} $names {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route \
    -output_drc            $drc_report \
    -verbose               1
  set drc_file [open $drc_report]
  set drc_text [read $drc_file]
  close $drc_file
  set markers [regexp -all {violation type} $drc_text]
}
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
connect_supplies
check_placement -verbose

write_db $build_dir/route.odb

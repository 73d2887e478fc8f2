# ==============================================================
# reroute.tcl  routing violations of the top cleared afresh
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
set reroute_input  $build_dir/route_violations.odb
set reroute_output $build_dir/route.odb
if {[info exists ::env(REROUTE_INPUT)]} {
  set reroute_input  $::env(REROUTE_INPUT)
  set reroute_output $::env(REROUTE_OUTPUT)
}
read_db $reroute_input
set block [ord::get_db_block]

set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal1    0.40
set_global_routing_layer_adjustment Metal2    0.25
set_global_routing_layer_adjustment Metal3    0.10
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.00
set_global_routing_layer_adjustment TopMetal1 0.15

# --------------------------------------------------------------
# Nets in violations
# --------------------------------------------------------------
# The routing stage's own session routes the named nets again on the
# congestion of its first global route, which gave them the same guides
# and the same two Metal5 shorts twice in run R26. A session of its own
# plans them on the routed database and cleared both in one pass.
set drc_report $report_dir/route_drc.rpt
if {[info exists ::env(REROUTE_DRC)]} {
  set drc_report $::env(REROUTE_DRC)
}
set drc_file [open $drc_report]
set drc_text [read $drc_file]
close $drc_file
set markers [regexp -all {violation type} $drc_text]
set round 0
while {$markers > 0 && $round < 2} {
  incr round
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
  puts "reroute: $markers violations, [dict size $names] nets routed again (round $round)"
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
check_antennas -report_file $report_dir/route_antennas.txt
if {$markers > 0} {
  error "rerouting left $markers violations, see $drc_report"
}

# --------------------------------------------------------------
# Fill
# --------------------------------------------------------------
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
connect_supplies
check_placement -verbose

write_db $reroute_output

# ==============================================================
# route.tcl  routing of the patch's nets on the base top
# ==============================================================

source [file join [file dirname [info script]] .. rasterizer session.tcl]
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
open_stage $::env(ROUTE_INPUT)
set block [ord::get_db_block]
set route_name [file rootname [file tail $::env(ROUTE_OUTPUT)]]

set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal1    0.40
set_global_routing_layer_adjustment Metal2    0.25
set_global_routing_layer_adjustment Metal3    0.15
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.05
set_global_routing_layer_adjustment TopMetal1 0.15

# --------------------------------------------------------------
# Nets to route again
# --------------------------------------------------------------
# The router plans only the nets edited inside its incremental window,
# so each touched net loses its wires and has its pins joined again
# there. Every other wire of the base stays.
remove_fillers
global_route -start_incremental
set touched 0
set list [open $::env(ROUTE_NETS)]
while {[gets $list name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  incr touched
}
close $list
puts "route: $touched nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/${route_name}_congestion.rpt

set drc_report $eco_dir/${route_name}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Long rerouted nets can break the antenna rule again
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}
check_antennas -report_file $eco_dir/${route_name}_antennas.txt

set drc_file [open $drc_report]
set markers [regexp -all {violation type} [read $drc_file]]
close $drc_file
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
connect_supplies
check_placement -verbose
if {$markers > 0} {
  write_db $eco_dir/${route_name}_violations.odb
  error "the patched top keeps $markers routing violations, see $drc_report"
}
write_db $::env(ROUTE_OUTPUT)

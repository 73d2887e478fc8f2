# ==============================================================
# eco_reroute.tcl  routing violations of an ECO round cleared afresh
# ==============================================================
# eco.tcl stops when its rerouted top keeps routing violations, and
# writes ECO_violations.odb first. In run R40 the first round kept
# eight Metal5 shorts among six nets west of the capture RAMs through
# 64 iterations of its detailed route, where
# reroute.tcl, in a session of its own, cleared them in one pass (about
# 5 minutes) and left one antenna fault on a net it rerouted. This
# session runs reroute.tcl on that database and then repairs antennas
# as eco.tcl does.
#
# REROUTE_INPUT, REROUTE_OUTPUT and REROUTE_DRC name the round's files
# for reroute.tcl; ECO_ANTENNAS names the round's antenna report.
set flow_dir [file dirname [file normalize [info script]]]
foreach name {REROUTE_INPUT REROUTE_OUTPUT REROUTE_DRC ECO_ANTENNAS} {
  if {![info exists ::env($name)]} {
    error "eco_reroute: $name is not set"
  }
}

# reroute.tcl writes its antenna report over the routing stage's own,
# which is kept as the routing stage wrote it.
set route_report [file join [file dirname [file normalize $::env(REROUTE_DRC)]] route_antennas.txt]
set route_antennas {}
if {[file exists $route_report]} {
  set route_file [open $route_report]
  set route_antennas [read $route_file]
  close $route_file
}
source $flow_dir/reroute.tcl
set route_file [open $route_report w]
puts -nonewline $route_file $route_antennas
close $route_file

# Antennas of the rerouted nets, repaired in the session that routed
# them, as in eco.tcl
set drc_report $::env(REROUTE_DRC)
set round 0
while {[check_antennas] > 0 && $round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -allow_congestion
  detailed_route \
    -output_drc            $drc_report \
    -verbose               1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  connect_supplies
  incr round
}
set faults [check_antennas -report_file $::env(ECO_ANTENNAS)]
set drc_file [open $drc_report]
set markers [regexp -all {violation type} [read $drc_file]]
close $drc_file
puts "eco_reroute: $markers routing violations and $faults antenna faults after $round antenna rounds"
if {$markers > 0} {
  error "eco_reroute: $markers routing violations remain, see $drc_report"
}
check_placement -verbose
write_db $reroute_output

# ==============================================================
# electrical.tcl  slew and load repair on the extracted partition
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
set ::clock_tree_built 1
open_stage $build_dir/eco.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
routing_layers
read_spef $build_dir/eco.spef

# The first ECO's own rerouting left a few nets longer than before,
# one of them at 0.5 pF against the limit of 0.3 pF. This round
# repairs slew and load only, so that timing stays as signed off.
set summary [open $report_dir/electrical_summary.txt w]
puts $summary [format "before  slew %d  capacitance %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# New nets have no parasitics in this session, so the smallest buffer
# is barred: sized for a bare pin load, it would drive the routed wire.
set_dont_use sg13g2_buf_1
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# Nets of new, resized or moved cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "electrical: [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

set drc_report $report_dir/electrical_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}
check_antennas -report_file $report_dir/electrical_antennas.txt

# Stubborn shorts lose their wires and are routed again, twice at most
foreach attempt {1 2} {
  set drc_file [open $drc_report]
  set text [read $drc_file]
  close $drc_file
  if {[regexp -all {violation type} $text] == 0} break
  global_route -start_incremental
  foreach name [lsort -unique [regexp -all -inline {net:[^ \t\n]+} $text]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1
}
set drc_file [open $drc_report]
set markers [regexp -all {violation type} [read $drc_file]]
close $drc_file
if {$markers > 0} {
  write_db $build_dir/electrical_violations.odb
  error "the repaired partition keeps $markers routing violations, see $drc_report"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts $summary "repaired, routed timing in final_summary.txt"
close $summary

write_db $build_dir/electrical.odb

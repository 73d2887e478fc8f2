# ==============================================================
# eco.tcl  timing repair on the extracted routed partition
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
set ::clock_tree_built 1
read_db $build_dir/route.odb
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The smallest buffer is barred from here on. Repair strung it as a
# repeater on a 260 um BIST address net in run R12, whose bank pins then
# saw 0.74 ns of slew against their 0.60 ns limit.
set_dont_use sg13g2_buf_1
set block [ord::get_db_block]
routing_layers

# --------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------
# The parasitics come from a session of their own, because extraction
# drops the router's patches from the database it runs on. A reader
# message (STA-1640 to STA-1658) means that the SPEF does not match the
# netlist, and stops the stage.
utl::teeStringBegin
set failed [catch {read_spef $build_dir/route.spef} message]
set log [utl::teeStringEnd]
if {$failed} {
  error $message
}
if {[regexp -line {^\[(WARNING|ERROR) STA-16(4[0-9]|5[0-8])\]} $log]} {
  error "$build_dir/route.spef does not match the netlist"
}

# The port budgets refer to the register nearest the mean arrival,
# which the constraints pick when they are read, so they are read on
# the extracted timing. Read before the extraction, they took a
# register about 0.08 ns after the mean at the fast corner in run R25,
# and the hold repair left drain_data[7] at 0.02 ns.
read_sdc $partition_dir/func.sdc

proc slack_summary {label} {
  set line $label
  foreach corner {slow fast} {
    append line [format "  %s setup %7.3f hold %7.3f" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  return $line
}

set summary [open $report_dir/eco_summary.txt w]
puts $summary [slack_summary "routed   "]

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------
# Sign-off extracts the fast corner with about 11% less wire RC than
# this nominal extraction, which shortens the data paths more than the
# clock tree, so the hold margin here is wider than at global route.
set hold_margin_ns  0.06
set setup_margin_ns 0.03
# Register clock pins at the end of a long leaf wire reach up to 160
# ps at the typical corner against the limit of 150 ps. Each pin over
# 170 ps at the slow corner, about 134 ps at the typical one, gets a
# buffer of its own beside it.
set clock_slew_ns 0.170
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  if {[get_property $pin slew_max] > $clock_slew_ns} {
    lappend slow_clock_pins $pin
  }
}
puts "register clock pins over $clock_slew_ns ns: [llength $slow_clock_pins]"

# --------------------------------------------------------------
# Port register bound on the extraction
# --------------------------------------------------------------
# The tree stage balances on placement estimates, which read the long
# trunk wires slower than they route and the delay buffers about
# right. Once routed, the BIST result registers that it had delayed
# trailed the mean by up to 0.26 ns at the slow corner (run R25),
# against a bound of 0.20 ns. Each port register more than 0.12 ns from
# the mean at the slow corner, its latency taken midway as sign-off
# takes it, is corrected once here: a trailing register with a delay
# buffer of its own loses the last one, another trailing register moves
# up its tree, and a leading one gets a sg13g2_buf_2 beside its pin.
proc slow_latency {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $found clk_smp slow]]
}
set port_bound_ns 0.12
set edited_clock_nets {}
set port_clock_pins [port_registers]
set total 0.0
foreach pin $port_clock_pins {
  set total [expr {$total + [slow_latency $pin]}]
}
set port_mean [expr {$total / [llength $port_clock_pins]}]
set port_late {}
set port_early {}
foreach pin $port_clock_pins {
  set offset [expr {[slow_latency $pin] - $port_mean}]
  if {$offset > $port_bound_ns} {
    lappend port_late $pin $offset
  } elseif {$offset < -$port_bound_ns} {
    lappend port_early $pin $offset
  }
}
puts [format "port registers on the extraction: %d pins, mean %.3f ns at the slow corner, %d early, %d late" \
  [llength $port_clock_pins] $port_mean [expr {[llength $port_early] / 2}] [expr {[llength $port_late] / 2}]]

set repair_needed [expr {[llength $slow_clock_pins] > 0 || [llength $port_late] > 0 || [llength $port_early] > 0 || \
                         [worst_slack -corner fast -min] < $hold_margin_ns || \
                         [worst_slack -corner slow -min] < $hold_margin_ns || \
                         [worst_slack -corner slow -max] < $setup_margin_ns || \
                         [sta::max_slew_violation_count] > 0 || \
                         [sta::max_capacitance_violation_count] > 0}]

if {$repair_needed} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  set dbu [$block getDbUnitsPerMicron]
  set clock_count 0
  foreach pin $slow_clock_pins {
    incr clock_count
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] sink_x sink_y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {double($sink_x) / $dbu}] [expr {double($sink_y) / $dbu}]] \
      -buffer_name eco1_clock_buffer_${clock_count}_ -net_name eco1_clock_net_${clock_count}_
  }

  set port_count 0
  foreach {pin offset} $port_late {
    set iterm [sta::sta_to_db_pin $pin]
    set chain {}
    set net [$iterm getNet]
    while {[llength [$net getITerms]] == 2} {
      set buffer [[$net getFirstOutput] getInst]
      if {![string match port_clock_delay_* [$buffer getName]]} break
      lappend chain $buffer
      set net [[$buffer findITerm A] getNet]
    }
    if {[llength $chain]} {
      set arrival [get_property $pin arrival_max_rise]
      set keep 0
      set best $offset
      foreach buffer $chain {
        set candidate [expr {$offset - ($arrival - [get_property [get_pins [$buffer getName]/A] arrival_max_rise])}]
        if {abs($candidate) < abs($best)} {
          set keep [expr {[lsearch -exact $chain $buffer] + 1}]
          set best $candidate
        }
      }
      if {$keep > 0} {
        incr port_count
        set removed [lrange $chain 0 [expr {$keep - 1}]]
        set upstream [[[lindex $removed end] findITerm A] getNet]
        puts [format "port register %s: %d delay buffers removed, expected %+.3f ns from the mean" \
          [get_full_name $pin] $keep $best]
        lappend edited_clock_nets [$upstream getName]
        $iterm disconnect
        foreach buffer $removed {
          set output [[$buffer findITerm X] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
        }
        $iterm connect $upstream
      }
      continue
    }
    if {[lift_port_register $pin [expr {$port_mean + $offset}] $port_mean eco1_far_clock] ne ""} {
      incr port_count
    }
  }
  foreach {pin offset} $port_early {
    incr port_count
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] sink_x sink_y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {double($sink_x) / $dbu}] [expr {double($sink_y) / $dbu}]] \
      -buffer_name eco1_port_delay_${port_count}_ -net_name eco1_port_delay_net_${port_count}_
  }
  puts "port register corrections: $port_count"

  unset_case_analysis [get_ports scan_en]

  # Routed nets longer than their global routes break slew limits
  # that were met before, on clock gate enables among others. The
  # margins cover the nets that the routing below lengthens again and
  # the higher wire RC of the slow sign-off extraction (a register
  # output at 305 fF against 300 fF in run R12 with margins of 20%).
  repair_design -slew_margin 30 -cap_margin 30
  repair_timing -setup -setup_margin $setup_margin_ns -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 5
  set_case_analysis 0 [get_ports scan_en]

  # Only new and resized cells move. Legalizing around unchanged
  # neighbours would move them too, and every net of a moved cell is
  # routed again through the crowded band between the banks.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net of a new, resized or moved cell loses its wires and is
  # routed again.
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
  foreach name $edited_clock_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set drc_report $report_dir/eco_drc.rpt
  detailed_route \
    -output_drc            $drc_report \
    -verbose               1
  set round 0
  while {[check_antennas] > 0 && $round < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route \
      -output_drc            $drc_report \
      -verbose               1
    incr round
  }
  check_antennas -report_file $report_dir/eco_antennas.txt
  set drc_file [open $drc_report]
  set drc_text [read $drc_file]
  close $drc_file
  set markers [regexp -all {violation type} $drc_text]

  # The router can leave a signal net shorted to a Metal5 strap over a
  # bank after its last iteration (run R13: one net, five shorts). The
  # signal nets named in the report lose their wires and are routed once
  # more, on fresh guides.
  if {$markers > 0} {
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
    puts "eco: [dict size $names] nets in router violations routed again"
    global_route -start_incremental
    dict for {name net} $names {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route \
      -output_drc            $drc_report \
      -verbose               1
    set drc_file [open $drc_report]
    set markers [regexp -all {violation type} [read $drc_file]]
    close $drc_file
  }
  if {$markers > 0} {
    write_db $build_dir/eco_violations.odb
    error "the rerouted partition keeps $markers routing violations, see $drc_report"
  }

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  puts $summary "repaired, routed timing in final_summary.txt"
} else {
  puts $summary "no repair needed"
}
close $summary

write_db $build_dir/eco.odb

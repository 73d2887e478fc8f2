# ==============================================================
# eco.tcl  timing repair on the extracted routed top
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
set ::clock_tree_built 1
set eco_input  $build_dir/route.odb
set eco_spef   $build_dir/route.spef
set eco_output $build_dir/eco.odb
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input  $::env(ECO_INPUT)
  set eco_spef   $::env(ECO_SPEF)
  set eco_output $::env(ECO_OUTPUT)
}
set eco_name [file rootname [file tail $eco_output]]

# Every round names its own cells and nets (eco1_, eco2_), and each
# name given to insert_buffer ends in an underscore, because the
# command appends a number to it: port_balance_1 with 76068 read the
# same as port_balance_17 with 6068.
set round_number [string trimleft [string range $eco_name 3 end] _]
if {$round_number eq ""} {
  set round_number 1
}
set prefix eco$round_number
open_stage $eco_input
tighten_readout
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set displacement {1000 1000}

set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal1    0.40
set_global_routing_layer_adjustment Metal2    0.25
set_global_routing_layer_adjustment Metal3    0.10
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.00
set_global_routing_layer_adjustment TopMetal1 0.15

# --------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------
# The parasitics come from a session of their own, because extraction
# drops the router's patches from the database it runs on. Each corner
# reads its own scaled copy (session.tcl).
read_corner_spefs $eco_spef

proc slack_summary {label} {
  set line $label
  foreach corner {slow fast} {
    append line [format "  %s setup %7.3f hold %7.3f" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  return $line
}

set summary [open $report_dir/${eco_name}_summary.txt w]
puts $summary [slack_summary "routed   "]

# --------------------------------------------------------------
# Register clock latency as the port budgets count it
# --------------------------------------------------------------
# The SDC helper's mean arrival, and the port-register balance that
# sign-off judges against it, take each register's latency midway
# between its early and its late arrival at each corner, so that the
# 5% derates cancel. Run R20 balanced the late arrival at the slow
# corner and the early one at the fast corner instead: a readout
# register then read 0.32 ns before the mean in the ECO and 0.504 ns
# at sign-off. The result is a dict of corner and latency in ns.
proc register_latency {pin_name clock} {
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set latency {}
  if {[dict exists $found $clock]} {
    dict for {corner time} [dict get $found $clock] {
      dict set latency $corner [sta::time_sta_ui $time]
    }
  }
  return $latency
}

# --------------------------------------------------------------
# Port register balance
# --------------------------------------------------------------
# Sign-off holds each register on a port path within 0.5 ns of its
# clock's mean arrival (0.6 ns for hclk) at every corner. The tree is
# balanced on estimated parasitics, and once routed the readout
# registers at the east end of C arrive up to 0.8 ns early, while a
# few sample registers at the west edge of the slot arrive 0.9 ns late
# at the slow corner. Early registers get a clock buffer a round, one
# for each leaf net. For late ones the buffer above their leaf is
# sized up, which sharpens the slew into the leaf. Latencies are
# counted as sign-off counts them (register_latency above).
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

set port_rounds 6
set upsize {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

# The registers are named first and judged after both searches,
# because a path list is freed by the next timing query
proc port_register_pins {clock} {
  set names {}
  foreach path [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100000] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set found {}
  foreach name [dict keys $names] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq "" || [[[[sta::sta_to_db_pin $clock_pin] getInst] getMaster] isBlock]} continue
    if {$clock in [lmap c [get_property $clock_pin clocks] {get_full_name $c}]} {
      lappend found [get_full_name $clock_pin]
    }
  }
  return $found
}

set port_moves 0
foreach {clock limit_ns} {clk_smp 0.40 hclk 0.50} {
  set pins [port_register_pins $clock]
  foreach round [lrange {1 2 3 4 5 6 7 8} 0 [expr {$port_rounds - 1}]] {
    set mean_slow [mean_clock_arrival $clock slow]
    set mean_fast [mean_clock_arrival $clock fast]
    set early {}
    set late {}
    foreach name $pins {
      set pin [get_pins $name]
      set latency [register_latency $name $clock]
      if {![dict exists $latency slow] || ![dict exists $latency fast]} {
        error "port register $name has no $clock latency at both corners"
      }
      set slow_offset [expr {[dict get $latency slow] - $mean_slow}]
      set fast_offset [expr {[dict get $latency fast] - $mean_fast}]
      if {min($slow_offset, $fast_offset) < -$limit_ns && max($slow_offset, $fast_offset) < $limit_ns / 2} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $name
      } elseif {max($slow_offset, $fast_offset) > $limit_ns && min($slow_offset, $fast_offset) > -$limit_ns / 2} {
        lappend late $name
      }
    }
    puts [format "%s port registers round %d: %d pins, mean %.3f / %.3f ns, %d leaf nets early, %d pins late" \
      $clock $round [llength $pins] $mean_slow $mean_fast [dict size $early] [llength $late]]
    if {![dict size $early] && ![llength $late]} break

    dict for {net group} $early {
      incr port_moves
      set x 0.0
      set y 0.0
      foreach name $group {
        lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] sink_x sink_y
        set x [expr {$x + double($sink_x) / $dbu / [llength $group]}]
        set y [expr {$y + double($sink_y) / $dbu / [llength $group]}]
      }
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $group] -location [list $x $y] \
        -buffer_name ${prefix}_port_balance_buffer_${port_moves}_ -net_name ${prefix}_port_balance_${port_moves}_
    }

    set sized {}
    foreach name $late {
      set leaf [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
      if {$leaf eq "NULL"} continue
      set parent_input [[$leaf getInst] findITerm A]
      if {$parent_input eq "NULL"} continue
      set parent [[$parent_input getNet] getFirstOutput]
      if {$parent eq "NULL"} continue
      foreach driver [list [$parent getInst] [$leaf getInst]] {
        set master [[$driver getMaster] getName]
        if {![dict exists $upsize $master] || [dict exists $sized [$driver getName]]} continue
        dict set sized [$driver getName] 1
        incr port_moves
        $driver swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
        break
      }
    }
  }
}
puts "port register balance: $port_moves moves"

# --------------------------------------------------------------
# Partition clock balance
# --------------------------------------------------------------
# The four copies share one timing model, so their registers arrive
# with their clk_smp pins. The earliest pin is delayed a step a round
# until all four lie within 0.08 ns at the slow corner. The first step
# is a sg13g2_buf_16 beside the pin, because a small buffer on the
# heavy clock pin added over 0.5 ns. Later steps put a delay cell or a
# buffer ahead of that buffer, the largest whose delay, measured the
# last time it was used, does not overshoot the latest pin. Run R14
# used a delay cell for every step, which added about 0.3 ns, more than
# the gap, and the spread swung between 0.10 and 0.30 ns for twelve
# rounds.
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend partition_clock_pins [$inst getName]/clk_smp
  }
}
set step_delay {sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_4 0.10 sg13g2_buf_2 0.07}
set partition_moves 0
foreach round {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16} {
  set arrivals {}
  foreach name $partition_clock_pins {
    dict set arrivals $name [get_property [get_pins $name] arrival_max_rise]
  }
  set ordered [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $ordered 0 1] earliest earliest_time
  set latest_time [lindex $ordered end]
  set spread [expr {$latest_time - $earliest_time}]
  puts [format "partition clock round %d: spread %.3f ns, earliest %s" $round $spread $earliest]
  if {$spread <= 0.08} break
  set leaf [[$block findITerm $earliest] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  lassign [$driver getLocation] leaf_x leaf_y
  set location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]]
  if {![string match *partition_clock_step_* [$driver getName]]} {
    set cell sg13g2_buf_16
    set load_pins [get_pins $earliest]
  } else {
    set cell ""
    foreach {candidate delay} $step_delay {
      if {$delay <= $spread - 0.02} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      puts "partition clock round $round: no step fits a gap of [format %.3f $spread] ns"
      break
    }
    set load_pins [sta::find_pin [$driver getName]/A]
  }
  incr partition_moves
  insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
    -buffer_name ${prefix}_partition_clock_step_${partition_moves}_ \
    -net_name ${prefix}_partition_clock_net_${partition_moves}_
  set added [expr {[get_property [get_pins $earliest] arrival_max_rise] - $earliest_time}]
  puts [format "partition clock round %d: %s at %s added %.3f ns" $round $cell $earliest $added]
  if {[dict exists $step_delay $cell]} {
    dict set step_delay $cell $added
  }
}
puts "partition clock balance: $partition_moves cells"

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------
# The corners' parasitics are scaled as sign-off's are, and the
# rerouted nets of the ECO still move a little, so both repairs keep a
# margin.
# Run R17 lost 0.056 ns of setup and 0.037 ns of hold from the
# repair to the routed result.
set hold_margin_ns  0.08
set setup_margin_ns 0.10
# A register clock pin over 170 ps at the slow corner, about 134 ps
# at the typical one against the limit of 150 ps, gets a buffer of its
# own beside it.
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

# repair_design and repair_timing name their cells and nets from one
# counter a session (hold5715, net3592) and take no prefix, so the new
# cells and nets of each step are renamed after it
set known_insts {}
foreach inst [$block getInsts] {
  dict set known_insts [$inst getName] 1
}
set known_nets {}
foreach net [$block getNets] {
  dict set known_nets [$net getName] 1
}
proc finish_step {step} {
  global block prefix known_insts known_nets
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $known_insts $name]} continue
    if {![string match ${prefix}_* $name]} {
      set name ${prefix}_${step}_$name
      $inst rename $name
      incr count
    }
    dict set known_insts $name 1
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $known_nets $name]} continue
    if {![string match ${prefix}_* $name]} {
      set name ${prefix}_${step}_$name
      $net rename $name
    }
    dict set known_nets $name 1
  }
  puts "$step: $count new cells named ${prefix}_${step}_"
}

set clock_count 0
foreach pin $slow_clock_pins {
  incr clock_count
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] sink_x sink_y
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
    -location [list [expr {double($sink_x) / $dbu}] [expr {double($sink_y) / $dbu}]] \
    -buffer_name ${prefix}_clock_buffer_${clock_count}_ -net_name ${prefix}_clock_net_${clock_count}_
}
# New nets have no parasitics here, and a buffer sized for a bare
# pin load then drives the routed wire (a sg13g2_buf_1 took 1.1 ns on
# 0.24 pF). The smallest buffer is barred, as in every stage since
# placement, and setup is repaired by sizing and pin swaps alone.
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
repair_design -slew_margin 30 -cap_margin 30
finish_step design

# repair_design plans its repeaters on the Steiner tree of a net's
# pins, so a routed net that detours far beyond it still reads short
# to it, and a driver without a larger size is left over the limit. In
# run R24 sg13g2_nand4_1 _15172_ drove 897 um of wire to loads within
# 213 um of it after the first round's reroute (3.107 ns at the slow
# corner), and the second round left it. Every net still over its slew
# or capacitance limit on the extraction gets a sg13g2_buf_4 beside
# its driver for all its loads.
proc limit_violator_nets {} {
  set nets {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![string match "*(VIOLATED)*" $line]} continue
      if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        puts "limit check at $corner, not a cell pin: $line"
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "limit check names an unknown pin: $line"
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "limit check names a pin without a net: $line"
      }
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  return [dict keys $nets]
}
set drive_count 0
foreach name [limit_violator_nets] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $loads]} continue
  incr drive_count
  lassign [$driver getAvgXY] found driver_x driver_y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
    -buffer_name ${prefix}_drive_buffer_${drive_count}_ -net_name ${prefix}_drive_net_${drive_count}_
  puts "net $name over its limit: buffer beside [[$driver getInst] getName] for [llength $loads] loads"
}
puts "nets over their limit after repair_design: $drive_count"
repair_timing -setup -setup_margin $setup_margin_ns -skip_buffering -skip_gate_cloning -skip_buffer_removal
finish_step setup_func
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 5
finish_step hold_func
mend_hold ${prefix}_mend_func 0.0
set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]

# Hold in the test modes. Each mode's constraints replace the others,
# since OpenSTA keeps one set, and setup is timed again in func last.
# The sign-off SDC helper refuses a second input delay on a port that
# had one with a reference pin, so its record is cleared with the rest.
# Clearing the constraints clears the parasitics too, and the
# extraction is read again onto the edited netlist, so that a net whose
# pins the ECO changed keeps its routed wiring. The reader warns of the
# pins that have moved off such nets, and those messages are counted
# in the summary and not stopped on. Run R23 estimated the edited nets
# from placement instead, and its first round lost 0.53 ns of setup
# between repair and route, where runs R18 to R22 lost 0.10 to 0.16 ns.
proc load_mode {mode} {
  global top_dir platform_dir eco_spef summary
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_sdc $top_dir/$mode.sdc
  source $platform_dir/setRC.tcl
  set messages 0
  foreach corner {slow fast} {
    utl::teeStringBegin
    read_spef -corner $corner [corner_spef $eco_spef $corner]
    incr messages [regexp -all -line {^\[(WARNING|ERROR) STA-16(4[0-9]|5[0-8])\]} [utl::teeStringEnd]]
  }
  puts $summary [format "%-8s extraction read again, %d reader messages on edited nets" $mode $messages]
}
foreach mode {shift capture mbist} {
  load_mode $mode
  puts $summary [format "%-8s before hold repair: slow hold %7.3f fast hold %7.3f" $mode \
    [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
  repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 2
  finish_step hold_$mode
  mend_hold ${prefix}_mend_$mode 0.0
  puts $summary [format "%-8s after hold repair:  slow hold %7.3f fast hold %7.3f  setup %7.3f" $mode \
    [worst_slack -corner slow -min] [worst_slack -corner fast -min] [worst_slack -corner slow -max]]
}
load_mode func
tighten_readout
repair_timing -setup -setup_margin $setup_margin_ns -skip_buffering -skip_gate_cloning -skip_buffer_removal
finish_step setup_again
puts $summary [slack_summary "func again"]

# The setup repair sizes cells up, which can shorten scan paths again:
# in run R17 one shift path from the TAP's instruction register to a
# scan input passed repair at +0.061 ns and ended at -0.035 ns. The
# test modes' hold is repaired once more, with delay on scan and short
# test paths only, and func is timed last for the summary.
foreach mode {shift capture} {
  load_mode $mode
  repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 2
  finish_step hold_${mode}_last
  mend_hold ${prefix}_mend_${mode}_last 0.0
  puts $summary [format "%-8s last hold repair:   slow hold %7.3f fast hold %7.3f" $mode \
    [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
}
load_mode func
tighten_readout
puts $summary [slack_summary "func last"]

# Only new and resized cells move. Legalizing around unchanged
# neighbours would move them too, and every net of a moved cell is
# routed again (1,059 nets in run R11).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $displacement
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
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The east end of C is full, and the rerouted nets there may leave
# some global overflow for the detailed router, which must end clean.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${eco_name}_congestion.rpt

set drc_report $report_dir/${eco_name}_drc.rpt
detailed_route \
  -output_drc            $drc_report \
  -verbose               1
# The ECO's global route is allowed congestion at the east end of C,
# and so is each antenna round's, or the router refuses its guides
# (DRT-0352).
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -allow_congestion
  detailed_route \
    -output_drc            $drc_report \
    -verbose               1
  incr round
}
check_antennas -report_file $report_dir/${eco_name}_antennas.txt
set drc_file [open $drc_report]
set markers [regexp -all {violation type} [read $drc_file]]
close $drc_file
if {$markers > 0} {
  write_db $build_dir/${eco_name}_violations.odb
  error "the rerouted top keeps $markers routing violations, see $drc_report"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
connect_supplies
check_placement -verbose
puts $summary "repaired, routed timing in the next stage's summary"
close $summary

write_db $eco_output

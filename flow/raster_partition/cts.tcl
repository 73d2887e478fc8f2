# ==============================================================
# cts.tcl  clock tree and timing repair of the partition
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
open_stage $build_dir/placed.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The smallest buffer is barred from here on. Repair strung it as a
# repeater on a 260 um BIST address net in run R12, whose bank pins then
# saw 0.74 ns of slew against their 0.60 ns limit.
set_dont_use sg13g2_buf_1

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------
# Liberty limits every net to a fanout of 8, clock nets too, so the
# leaf clusters hold at most 8 sinks. The tree passes through the
# sg13g2_slgcp_1 gates, and the bank macros' clock pins hang on the
# gates of their wrappers.
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size        8 \
  -distance_between_buffers    100 \
  -buf_list                    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf                    sg13g2_buf_16 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# --------------------------------------------------------------
# Far sinks
# --------------------------------------------------------------
# The tree builder hangs a few registers straight on trunk nets up to
# 600 um from their driver, where the clock pin slew reaches 290 ps at
# the typical corner against a limit of 150 ps. Each such register gets
# a buffer of its own beside its clock pin. The bank macros are left
# out, since their clock gates are placed below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_um 150
set far_count 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$iterm getAvgXY] found sink_x sink_y
  if {!$found} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$found} continue
  if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > $far_um * $dbu} {
    incr far_count
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {double($sink_x) / $dbu}] [expr {double($sink_y) / $dbu}]] \
      -buffer_name far_clock_buffer_$far_count -net_name far_clock_$far_count
  }
}
puts "far clock sinks buffered: $far_count"
estimate_parasitics -placement
detailed_placement

# --------------------------------------------------------------
# Bank macro clock lead
# --------------------------------------------------------------
# The macros need up to 0.4 ns of hold on address and data at the
# fast corner, and their launching flops have under 0.1 ns of hold
# to give, so a later clock there only moves the misses. The macro
# clock gate is instead fed from a tree net that arrives at least
# macro_lead_ns earlier at the fast corner. The write and address
# inputs have about 5 ns of setup to spare, and the read path, whose
# data the macro launches, gains the same time.
set macro_lead_ns 0.30
foreach bank [get_cells -hierarchical -filter "ref_name == $bank_macro"] {
  set clock_net [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $bank]/A_CLK]]]]
  set gate [[$clock_net getFirstOutput] getInst]
  while {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  set gate_clock [$gate findITerm CLK]
  set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_min_rise]
  set chosen NULL
  set net [$gate_clock getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    set buffer_input [$buffer findITerm A]
    if {$buffer_input eq "NULL"} break
    set net [$buffer_input getNet]
    set arrival [get_property [get_pins [$buffer getName]/X] arrival_min_rise]
    if {$gate_arrival - $arrival >= $macro_lead_ns && [llength [[$driver getNet] getITerms]] < 8} {
      set chosen [$driver getNet]
      break
    }
  }
  if {$chosen eq "NULL"} {
    error "no tree net leads [$gate getName] by $macro_lead_ns ns"
  }
  puts [format "macro clock gate %s moved from %s to %s, %.3f ns earlier at the fast corner" \
    [$gate getName] [[$gate_clock getNet] getName] [$chosen getName] \
    [expr {$gate_arrival - [get_property [get_pins [[[$chosen getFirstOutput] getInst] getName]/X] arrival_min_rise]}]]
  $gate_clock disconnect
  $gate_clock connect $chosen
}
estimate_parasitics -placement

# --------------------------------------------------------------
# Port register balance
# --------------------------------------------------------------
# Port budgets count from the mean clock arrival at the port
# registers, and the partition holds each of them within 0.20 ns of
# it, so that the copies stay within 0.30 ns of the mean of all copies
# at the top. The ungated registers (BIST results, drain slice) lead,
# and a few behind the engine and bank read gates trail, because the
# tree builder pads every branch to its deepest gated tree and leaves
# those sinks at the ends of the deepest one. Each round a register that
# leads by more than port_bound_ns gets a sg13g2_buf_1 on its clock
# pin. One that trails by more is moved, with any buffer of its own, to
# the tree net above its leaf that brings it nearest the mean, staying
# behind its own clock gate. Delay cells would take fewer rounds, but
# their 280 ps output slew breaks the clock pin limit of 150 ps.
set port_bound_ns 0.12
set port_clock_pins [port_registers]
set delay_count 0
set move_count 0
foreach round {1 2 3 4 5 6 7 8} {
  set total 0.0
  foreach pin $port_clock_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $port_clock_pins]}]
  set early {}
  set late {}
  foreach pin $port_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $mean - $port_bound_ns} {
      lappend early $pin
    } elseif {$arrival > $mean + $port_bound_ns} {
      lappend late $pin
    }
  }
  puts [format "port registers round %d: %d pins, mean arrival %.3f ns, %d early, %d late" \
    $round [llength $port_clock_pins] $mean [llength $early] [llength $late]]
  if {[llength $early] == 0 && [llength $late] == 0} break

  foreach pin $early {
    incr delay_count
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] sink_x sink_y
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin \
      -location [list [expr {double($sink_x) / $dbu}] [expr {double($sink_y) / $dbu}]] \
      -buffer_name port_clock_delay_$delay_count -net_name port_clock_$delay_count
  }

  foreach pin $late {
    set moved [lift_port_register $pin [get_property $pin arrival_max_rise] $mean far_clock]
    if {$moved ne ""} {
      incr move_count
    }
  }
  estimate_parasitics -placement
}
puts "port register balance: $delay_count delay buffers, $move_count moves"
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------
# Port budgets on the built tree
# --------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $partition_dir/func.sdc
estimate_parasitics -placement

set report_file [open $report_dir/cts_before_repair.txt w]
foreach corner {slow fast} {
  puts $report_file [format "%-5s setup %7.3f  hold %7.3f" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $report_file

# --------------------------------------------------------------
# Setup and hold repair at both corners
# --------------------------------------------------------------
# scan_en is freed so the shift paths into every SCD pin get their
# hold repair, and test_mode stays held, because it would route the
# reset port to every register.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 0.10 -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
detailed_placement
set_case_analysis 0 [get_ports scan_en]
check_placement -verbose

write_db $build_dir/cts.odb

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------
estimate_parasitics -placement
set timing_report $report_dir/cts_timing.txt
tee -file $timing_report -quiet {
  report_checks -path_delay max -corner slow -group_path_count 10 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded
}
tee -file $timing_report -append -quiet {
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded
}
set summary $report_dir/cts_summary.txt
set summary_file [open $summary w]
foreach corner {slow fast} {
  puts $summary_file [format "%-5s setup %7.3f  tns %8.3f  hold %7.3f  hold tns %8.3f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $summary_file
tee -file $summary -append -quiet {report_clock_skew}
tee -file $summary -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $summary -append -quiet {report_design_area}

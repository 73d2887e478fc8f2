# ==============================================================
# repair.tcl  timing repair of the routed patch, start cells kept
# ==============================================================

source [file join [file dirname [info script]] .. rasterizer session.tcl]
source [file join [file dirname [info script]] routing.tcl]
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set repair_spef $::env(REPAIR_SPEF)
open_stage $::env(REPAIR_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set prefix eco_repair
set summary [open $eco_dir/repair_summary.txt w]

# --------------------------------------------------------------
# Start state
# --------------------------------------------------------------
# Cells of the base keep their places and sizes, which the end of the
# stage checks. The repair adds buffers and delay cells and may size the
# patch's own cells.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set patch_cells {}
set added_file [open $eco_dir/cells_added.txt]
while {[gets $added_file line] >= 0} {
  dict set patch_cells [lindex $line 0] 1
}
close $added_file
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]]} {
    lappend start_cells $inst
  }
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

proc load_mode {mode} {
  global top_dir platform_dir repair_spef summary
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc $top_dir/$mode.sdc
  source $platform_dir/setRC.tcl
  set messages 0
  foreach corner {slow fast} {
    utl::teeStringBegin
    read_spef -corner $corner [corner_spef $repair_spef $corner]
    incr messages [regexp -all -line {^\[(WARNING|ERROR) STA-16(4[0-9]|5[0-8])\]} [utl::teeStringEnd]]
  }
  puts $summary [format "%-8s extraction read, %d reader messages on edited nets" $mode $messages]
}

proc mode_line {mode label} {
  return [format "%-8s %-7s slow setup %7.3f hold %7.3f  fast setup %7.3f hold %7.3f" $mode $label \
    [worst_slack -corner slow -max] [worst_slack -corner slow -min] \
    [worst_slack -corner fast -max] [worst_slack -corner fast -min]]
}

# --------------------------------------------------------------
# Hold
# --------------------------------------------------------------
# The new register bits of holdoff_cycles take their data straight
# from the input buffers of ahb_hwdata, where the base's bits have
# delay cells, and the new scan segment joins flops of four clock
# trees. The margin is the full flow's ECO margin.
set hold_margin_ns 0.08
open_routing_window
# --------------------------------------------------------------
# Slew, load and setup
# --------------------------------------------------------------
# Patch nets that the router detoured in the full slot carry up to
# 0.7 pF behind a small gate (trial R28: 9 ns of slew, setup -14.9 ns).
# repair_design buffers them on the extraction, a sg13g2_buf_4 beside
# the driver takes every net still over its limit, as in the full
# flow's ECO, and setup is repaired with the base's cells untouched.
set drive_nets {}
set untouchable {}
foreach inst $start_cells {
  if {[$inst isDoNotTouch]} {
    dict set untouchable [$inst getName] 1
  }
  $inst setDoNotTouch 1
}
load_mode func
puts $summary [mode_line func routed]
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
repair_design -slew_margin 30 -cap_margin 30
set drive_count 0
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner $corner
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [dict exists $drive_nets [$net getName]]} continue
    dict set drive_nets [$net getName] 1
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    if {![llength $loads]} continue
    incr drive_count
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
          -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
          -buffer_name ${prefix}_drive_buffer_${drive_count}_ -net_name ${prefix}_drive_net_${drive_count}_} message]} {
      puts $summary "net [$net getName] over its limit, no buffer: $message"
    }
  }
}
puts $summary "nets over their limit after repair_design: $drive_count"
repair_timing -setup -setup_margin 0.10 -skip_buffer_removal
set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]
puts $summary [mode_line func setup]

# The hold repair inserts delay cells ahead of loads, which the untouchable
# base cells would refuse (RSZ-3009 on an input port's net in R28), and it
# sizes nothing, so the mark is lifted first
foreach inst $start_cells {
  $inst setDoNotTouch [dict exists $untouchable [$inst getName]]
}

foreach mode {func shift capture mbist} {
  load_mode $mode
  puts $summary [mode_line $mode before]
  repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 2
  mend_hold ${prefix}_mend_$mode 0.0
  puts $summary [mode_line $mode after]
}
load_mode func
puts $summary [mode_line func last]

# New cells of repair_timing are named after the stage
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![string match ${prefix}_* [$inst getName]]} {
    $inst rename ${prefix}_[$inst getName]
  }
}

# --------------------------------------------------------------
# Places and nets
# --------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict get $before $name] eq $now} continue
    if {![dict exists $patch_cells $name]} {
      error "repair.tcl: start cell $name changed"
    }
  }
  incr added
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set nets [open $eco_dir/repair_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $nets $name
}
close $nets
puts $summary "repair: $added cells added, [dict size $touched] nets to route again"
close $summary
puts [exec cat $eco_dir/repair_summary.txt]
global_connect
connect_supplies
write_db $eco_dir/repaired.odb
route_window [lsort [dict keys $touched]] repair_routed
write_db $eco_dir/repair_routed.odb

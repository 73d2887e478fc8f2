# ==============================================================
# repair.tcl  hold repair of the routed patch, start cells kept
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
# Cells of the base and of the patch keep their places and sizes, and
# the repair only adds delay cells and buffers, which the end of the
# stage checks
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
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
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      error "repair.tcl: start cell $name changed"
    }
    continue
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

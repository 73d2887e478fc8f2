# ==============================================================
# apply.tcl  functional patch placed into the routed base top
# ==============================================================

source [file join [file dirname [info script]] .. rasterizer session.tcl]
source [file join [file dirname [info script]] routing.tcl]
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
open_stage $::env(ECO_BASE)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report [open $eco_dir/apply_report.txt w]

# --------------------------------------------------------------
# Start state
# --------------------------------------------------------------
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
open_routing_window

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "apply.tcl: no master $name"
  }
  return $found
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "apply.tcl: no net $name in the base"
  }
  return $net
}

# --------------------------------------------------------------
# Patch file
# --------------------------------------------------------------
set cells {}
set flops {}
set connects {}
set ports {}
set patch [open $::env(ECO_PATCH)]
set current {}
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set fields [regexp -inline -all {\S+} $line]
  switch -- [lindex $fields 0] {
    cell    { set current [lindex $fields 1]; dict set cells $current [dict create master [lindex $fields 2] pins {}] }
    flop    { set current [lindex $fields 1]; dict set flops $current [dict create master [lindex $fields 2] pins {}] }
    pin -
    out {
      if {[dict exists $cells $current]} {
        dict set cells $current pins [lindex $fields 1] [lindex $fields 2]
      } else {
        dict set flops $current pins [lindex $fields 1] [lindex $fields 2]
      }
    }
    connect { lappend connects [lrange $fields 1 3] }
    port    { lappend ports [lrange $fields 1 2] }
    default { error "apply.tcl: unparsed patch line: $line" }
  }
}
close $patch

# --------------------------------------------------------------
# New nets and references
# --------------------------------------------------------------
# References name a base net (old:), a patch net (new:), the output of
# a new register (reg:) or a constant, which gets a tie cell of its own
set tie_count 0
set new_insts {}
proc reference_net {reference} {
  global block tie_count new_insts
  switch -glob -- $reference {
    old:* { return [net_of [string range $reference 4 end]] }
    new:* -
    reg:* {
      set name [string map {/ _ [ _ ] _ $ _ . _} [string range $reference 4 end]]
      if {[string match reg:* $reference]} {
        set name eco_q_$name
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    tie0 -
    tie1 {
      incr tie_count
      set cell [expr {$reference eq "tie1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin  [expr {$reference eq "tie1" ? "L_HI" : "L_LO"}]
      set inst [odb::dbInst_create $block [master $cell] eco_tie_$tie_count]
      lappend new_insts $inst
      set net [odb::dbNet_create $block eco_tie_net_$tie_count]
      [$inst findITerm $pin] connect $net
      return $net
    }
  }
  error "apply.tcl: bad reference $reference"
}

# --------------------------------------------------------------
# Logic cells of the patch
# --------------------------------------------------------------
dict for {name cell} $cells {
  set inst [odb::dbInst_create $block [master [dict get $cell master]] $name]
  lappend new_insts $inst
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}

# --------------------------------------------------------------
# New registers
# --------------------------------------------------------------
# Every register of the top is a scan flop with a reset, so a new
# sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1. Clock, scan input and scan
# enable are joined below, once the flop has a place.
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_flops {}
set tree_pins {}
dict for {name flop} $flops {
  set kind [dict get $flop master]
  if {![dict exists $scan_masters $kind]} {
    error "apply.tcl: no scan flop for $kind"
  }
  set odb_name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [master [dict get $scan_masters $kind]] $odb_name]
  lappend new_insts $inst
  lappend new_flops $inst
  dict for {pin reference} [dict get $flop pins] {
    if {$pin in {CLK RESET_B} && [string match old:* $reference]} {
      lappend tree_pins [list $inst $pin [net_of [string range $reference 4 end]]]
      continue
    }
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}

# --------------------------------------------------------------
# Changed pins of base cells
# --------------------------------------------------------------
set reconnected {}
foreach entry $connects {
  lassign $entry inst_name pin reference
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "apply.tcl: no cell $inst_name in the base"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net $reference]
  dict set reconnected [$old_net getName] 1
}

# An output port keeps its net. Its output buffer takes the new
# function, or a new buffer does where a tie drove the port.
set port_count 0
foreach entry $ports {
  lassign $entry port_name reference
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  set loads 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] && $loads == 0} {
    set input [[$driver getInst] findITerm A]
    dict set reconnected [[$input getNet] getName] 1
    $input disconnect
    $input connect [reference_net $reference]
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    incr port_count
    set inst [odb::dbInst_create $block [master sg13g2_buf_2] eco_output_$port_count]
    lappend new_insts $inst
    [$inst findITerm A] connect [reference_net $reference]
    [$inst findITerm X] connect $port_net
  }
}

# --------------------------------------------------------------
# Dead cells
# --------------------------------------------------------------
# Logic, buffers and ties of the base that now drive nothing go, and
# with them the antenna diodes on the nets they leave. Registers,
# clock cells and macros stay whatever they drive. The cells are only
# disconnected here and destroyed once routed, since a cell destroyed
# inside the router's incremental window stops its antenna repair
# (trial R28, a crash in setDiodeLoc).
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc disconnect_signals {inst} {
  global dead_insts
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  lappend dead_insts $inst
}

proc destroy_removed {} {
  global dead_insts dead_net_names
  set block [ord::get_db_block]
  foreach inst $dead_insts {
    odb::dbInst_destroy $inst
  }
  foreach name $dead_net_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "removed cells destroyed: [llength $dead_insts]"
}

set removed {}
set dead_insts {}
set dead_net_names {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    set kind [$inst getMaster]
    if {[$kind isBlock] || [$kind isSequential] || [dict exists $removed [$inst getName]]} continue
    if {[string match sg13g2_antenna* [$kind getName]] || [string match sg13g2_fill* [$kind getName]]} continue
    if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      if {[$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]] > 0} {
        set loaded 1
      }
    }
    if {$outputs == 0 || $loaded} continue
    if {![dict exists $start_cells [$inst getName]]} {
      error "apply.tcl: patch cell [$inst getName] drives nothing"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
    dict set removed [$inst getName] [[$inst getMaster] getName]
    disconnect_signals $inst
    foreach net $nets {
      dict set reconnected [$net getName] 1
    }
    set sweep 1
  }
}

# Nets left without a driver lose their diodes and go
set dead_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
  if {[$net getFirstOutput] ne "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      dict set removed [$inst getName] [[$inst getMaster] getName]
      disconnect_signals $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    lappend dead_net_names [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr dead_nets
  }
}
foreach net [$block getNets] {
  if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0 && ![$net isSpecial] \
      && [llength [$net getITerms]] > 0} {
    error "apply.tcl: net [$net getName] has loads and no driver"
  }
}
puts $report "cells removed: [dict size $removed], nets removed: $dead_nets"

# --------------------------------------------------------------
# First places
# --------------------------------------------------------------
# Each new cell starts at the mean place of the placed cells on its
# data nets, and cells that reach only new cells follow their
# neighbours. Resets, clocks, scan pins and nets of more than 16 pins
# are left out, since a buffered reset's root lies far off (run R28's
# first trial put new registers in the channel that way).
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
# A tie follows the cell it drives.
set place {}
foreach pass {1 2 3 4 5 6 7 8 9} {
  set skipped [expr {$pass < 9 ? {RESET_B CLK SCE SCD} : {}}]
  foreach inst $new_insts {
    if {$pass == 9 && [dict exists $place [$inst getName]]} continue
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
      if {[[$iterm getMTerm] getName] in $skipped} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$other getMTerm] getName] in $skipped} continue
        if {[dict exists $place [$neighbour getName]]} {
          lassign [dict get $place [$neighbour getName]] nx ny
        } elseif {[dict exists $start_cells [$neighbour getName]]} {
          lassign [cell_center $neighbour] nx ny
        } else {
          continue
        }
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [cell_center $bterm] nx ny
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $place [$inst getName]]} {
    error "apply.tcl: new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------
# Clock, reset and scan enable
# --------------------------------------------------------------
# A new register's clock, reset and scan enable pins join the leaf net
# of their tree nearest to it that has room under the kit's fanout
# limit of 8. Where none within 80 um has room, a new leaf buffer of
# the nearest leaf's size hangs from the lowest net above that leaf
# with room, and later pins fill it. Clock trees are followed through
# buffers, delay cells and inverters, resets and the scan enable
# through buffers and delay cells only.
set fanout_limit 8
proc passes_through {inst pin} {
  set name [[$inst getMaster] getName]
  if {[string match clkload* [$inst getName]]} {
    return 0
  }
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    return 1
  }
  return [expr {$pin eq "CLK" && [string match sg13g2_inv_* $name]}]
}

proc tree_root {net pin} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![passes_through [$driver getInst] $pin]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc tree_leaves {root pin} {
  set leaves {}
  set nets [list $root]
  set parent [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_antenna* [$master getName]]} continue
      if {[passes_through $inst $pin]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
            dict set parent [[$out getNet] getName] $net
          }
        }
      } elseif {[$master isBlock]} {
        # A partition's pin has a branch of its own
        set sinks -1000
      } elseif {$pin ne "CLK" || [$master isSequential]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return [list $leaves $parent]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

array set leaf_prefix {CLK eco_clock_leaf RESET_B eco_reset_leaf SCE eco_scan_enable_leaf}
set leaf_count 0
set tree_report {}
proc join_tree {inst pin start} {
  global block dbu fanout_limit leaf_prefix leaf_count tree_report new_insts report
  set root [tree_root $start $pin]
  lassign [tree_leaves $root $pin] leaves parent
  if {![llength $leaves]} {
    error "apply.tcl: net [$root getName] reaches no load for $pin"
  }
  set here [cell_center $inst]
  set best NULL
  set best_distance 1e12
  set nearest NULL
  set nearest_distance 1e12
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set d [distance $here [cell_center [$driver getInst]]]
    if {$d < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $d
    }
    if {[live_loads $leaf] < $fanout_limit && $d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  if {$nearest eq "NULL"} {
    set nearest $root
  }
  if {$best eq "NULL" || $best_distance > 80 * $dbu} {
    if {[dict exists $parent [$nearest getName]]} {
      set above [dict get $parent [$nearest getName]]
    } else {
      set above $nearest
    }
    while {[live_loads $above] >= $fanout_limit} {
      if {![dict exists $parent [$above getName]]} {
        error "apply.tcl: no room in the tree of [$root getName] for a new leaf"
      }
      set above [dict get $parent [$above getName]]
    }
    incr leaf_count
    set leaf_driver [$nearest getFirstOutput]
    if {$leaf_driver ne "NULL" && [passes_through [$leaf_driver getInst] $pin]} {
      set buffer_master [[$leaf_driver getInst] getMaster]
    } else {
      set buffer_master [master sg13g2_buf_4]
    }
    set name $leaf_prefix($pin)_$leaf_count
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set best [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $above
    [$buffer findITerm X] connect $best
    $buffer setLocation [expr {int([lindex $here 0])}] [expr {int([lindex $here 1])}]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    if {$pin eq "CLK"} {
      $best setSigType CLOCK
    }
    puts $report "new leaf buffer $name [$buffer_master getName] under [$above getName]"
  }
  [$inst findITerm $pin] connect $best
  dict lappend tree_report "$pin [$best getName]" [$inst getName]
}

foreach entry $tree_pins {
  join_tree {*}$entry
}

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------
# The new registers form one segment, in nearest-neighbour order,
# inserted behind the base scan flop nearest to them whose output
# feeds its successor's scan input directly
set segment {}
set rest $new_flops
set here {0 0}
foreach inst $new_flops {
  lassign [cell_center $inst] x y
  set here [list [expr {[lindex $here 0] + $x / [llength $new_flops]}] [expr {[lindex $here 1] + $y / [llength $new_flops]}]]
}
set center $here
set anchor NULL
set anchor_distance 1e12
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
  set successor NULL
  foreach iterm [[$q getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $inst} {
      set successor $iterm
    }
  }
  if {$successor eq "NULL"} continue
  set d [distance $center [cell_center $inst]]
  if {$d < $anchor_distance} {
    set anchor $inst
    set anchor_distance $d
    set anchor_successor $successor
  }
}
if {$anchor eq "NULL"} {
  error "apply.tcl: no scan flop to insert the new registers behind"
}
set here [cell_center $anchor]
while {[llength $rest]} {
  set best_index 0
  set best 1e12
  set index 0
  foreach inst $rest {
    set d [distance $here [cell_center $inst]]
    if {$d < $best} {
      set best $d
      set best_index $index
    }
    incr index
  }
  set next [lindex $rest $best_index]
  set rest [lreplace $rest $best_index $best_index]
  lappend segment $next
  set here [cell_center $next]
}
set scan_enable [[$anchor findITerm SCE] getNet]
set chain_net [[$anchor findITerm Q] getNet]
foreach inst $segment {
  [$inst findITerm SCD] connect $chain_net
  join_tree $inst SCE $scan_enable
  set chain_net [[$inst findITerm Q] getNet]
}
$anchor_successor disconnect
$anchor_successor connect $chain_net

# The chain of the anchor is found from the records. The new
# registers are not added to them, since the database's DEF writer
# stops on a scan record without a clock name and the Tcl and Python
# interfaces cannot set one (dbScanInst setScanClock takes a
# string_view that neither accepts). The segment is written to
# scan_chain.txt, which the scan shift simulation adds to the records.
set chain_name ""
foreach chain [[$block getDft] getScanChains] {
  foreach scan_partition [$chain getScanPartitions] {
    foreach list [$scan_partition getScanLists] {
      foreach scan_inst [$list getScanInsts] {
        if {[$scan_inst getInst] eq $anchor} {
          set chain_name [$chain getName]
        }
      }
    }
  }
}
if {$chain_name eq ""} {
  error "apply.tcl: [$anchor getName] is on no chain record"
}
puts $report "scan: [llength $segment] registers behind [$anchor getName] on $chain_name"
# The chain report of the base, which the scan shift simulation checks
# against the records, gets the same segment
set base_report [open $::env(ECO_CHAIN_REPORT)]
set lines [split [read $base_report] "\n"]
close $base_report
set chain_report [open $eco_dir/scan_chains.txt w]
set found_chain 0
foreach line $lines {
  if {[regexp "^Scan chain '$chain_name' has (\\d+) cells \\((\\d+) bits\\)" $line -> cells bits]} {
    set line "Scan chain '$chain_name' has [expr {$cells + [llength $segment]}] cells ([expr {$bits + [llength $segment]}] bits)"
    incr found_chain
  }
  puts $chain_report $line
  if {[string trim [lindex [split [string trim $line]] 0]] eq [$anchor getName]} {
    foreach inst $segment {
      puts $chain_report "  [$inst getName]"
    }
  }
}
close $chain_report
if {$found_chain != 1} {
  error "apply.tcl: the base chain report has no single line for $chain_name"
}
set chain_file [open $eco_dir/scan_chain.txt w]
puts $chain_file "$chain_name [llength $segment] [$anchor getName]"
foreach inst $segment {
  puts $chain_file [$inst getName]
}
close $chain_file

dict for {key sinks} $tree_report {
  lassign $key pin leaf
  puts $report "$pin leaf $leaf: [llength $sinks] new pins, [live_loads [$block findNet $leaf]] loads"
}

# --------------------------------------------------------------
# Fanout
# --------------------------------------------------------------
# The copied cones come without the new synthesis's buffers, and base
# nets gain loads from them. Every net of a patch cell over the fanout
# limit gets a sg13g2_buf_4 for each group of up to seven of its new
# loads, grouped along x.
set patch_cells {}
foreach inst $new_insts {
  dict set patch_cells [$inst getName] 1
}
set fanout_count 0
set patch_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set patch_nets [$net getName] $net
    }
  }
}
dict for {name net} $patch_nets {
  if {[live_loads $net] <= $fanout_limit} continue
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $patch_cells [$inst getName]]} {
      lassign [cell_center $inst] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set loads [lsort -real -index 0 $loads]
  while {[live_loads $net] > $fanout_limit && [llength $loads] > 1} {
    set group [lrange $loads 0 6]
    set loads [lrange $loads 7 end]
    incr fanout_count
    set buffer [odb::dbInst_create $block [master sg13g2_buf_4] eco_fanout_$fanout_count]
    set branch [odb::dbNet_create $block eco_fanout_net_$fanout_count]
    set x 0.0
    set y 0.0
    foreach load $group {
      lassign $load lx ly iterm
      set x [expr {$x + $lx / [llength $group]}]
      set y [expr {$y + $ly / [llength $group]}]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
  }
  if {[live_loads $net] > $fanout_limit} {
    error "apply.tcl: net $name keeps [live_loads $net] loads"
  }
}
puts $report "fanout buffers: $fanout_count"

# --------------------------------------------------------------
# Legal places
# --------------------------------------------------------------
# Every start cell is locked, so that only patch cells move to free
# sites. The band of the capture RAMs, channels included, is blocked
# for them: the channels carry the wires to the RAMs' pins, and patch
# cells placed there were routed up to 27 times their span (trial R28,
# 63 nets over three times their span). The blockage goes once the
# cells have their places.
set band NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $capture_macro} continue
  set box [$inst getBBox]
  if {$band eq "NULL"} {
    set band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $band x1 y1 x2 y2
    set band [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                   [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
lassign $band x1 y1 x2 y2
set core [$block getCoreArea]
set slot_east [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [$inst getBBox]
    if {[$box yMax] > $y1 && [$box yMin] < $y2 && [$box xMin] >= $x2} {
      set slot_east [expr {min($slot_east, [$box xMin])}]
    }
  }
}
set blockage [odb::dbBlockage_create $block [$core xMin] $y1 $slot_east $y2]
puts $report [format "placement blockage over the capture RAM band: %.2f %.2f %.2f %.2f um" \
  [expr {[$core xMin] / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$slot_east / double($dbu)}] [expr {$y2 / double($dbu)}]]

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $blockage
check_placement -verbose
global_connect
connect_supplies

# --------------------------------------------------------------
# Lists
# --------------------------------------------------------------
set moved 0
set added [open $eco_dir/cells_added.txt w]
set moved_file [open $eco_dir/cells_moved.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lassign [cell_center $inst] x y
    puts $added [format "%-60s %-20s %9.2f %9.2f" $name [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  } elseif {[lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    puts $moved_file $name
    incr moved
  }
}
close $added
close $moved_file
set removed_file [open $eco_dir/cells_removed.txt w]
dict for {name kind} $removed {
  puts $removed_file [format "%-60s %s" $name $kind]
}
close $removed_file
set touched [open $eco_dir/nets_touched.txt w]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set reconnected [[$iterm getNet] getName] 1
    }
  }
}
set touched_count 0
foreach name [lsort [dict keys $reconnected]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    puts $touched $name
    incr touched_count
  }
}
close $touched
puts $report "cells added: [llength $new_insts], start cells moved: $moved, nets to route again: $touched_count"
close $report
puts [exec cat $eco_dir/apply_report.txt]
if {$moved > 0} {
  error "apply.tcl: $moved start cells moved"
}
write_db $eco_dir/patched.odb
if {[info exists ::env(ECO_PLACE_ONLY)]} {
  exit
}

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------
set route_list {}
set list_file [open $eco_dir/nets_touched.txt]
while {[gets $list_file name] >= 0} {
  lappend route_list $name
}
close $list_file
route_window $route_list routed destroy_removed
write_db $eco_dir/routed.odb

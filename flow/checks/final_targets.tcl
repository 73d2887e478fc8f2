# ==============================================================
# final_targets.tcl  physical targets of the final databases
# ==============================================================

set top_db       $::env(TARGET_TOP_DB)
set partition_db $::env(TARGET_PARTITION_DB)
set report       $::env(TARGET_REPORT)

file mkdir [file dirname $report]
set report_file [open $report w]
fconfigure $report_file -buffering line
set failures 0

proc verdict {passed text} {
  global failures report_file
  set line "[expr {$passed ? "pass" : "FAIL"}]  $text"
  puts $line
  puts $report_file $line
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures report_file
  set line [expr {$failures ? "FINAL TARGETS FAIL ($failures)" : "FINAL TARGETS PASS"}]
  puts $line
  puts $report_file $line
  close $report_file
  exit [expr {$failures ? 1 : 0}]
}

set missing 0
foreach file [list $top_db $partition_db] {
  if {![file readable $file] || [file size $file] == 0} {
    verdict 0 "database missing or empty: $file"
    incr missing
  }
}
if {$missing} {
  finish
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# --------------------------------------------------------------
# Partition outline and utilization
# --------------------------------------------------------------
set utilization_target 53.0
set utilization_window 1.0

set source_db [odb::dbDatabase_create]
odb::read_db $source_db $partition_db
set partition [[$source_db getChip] getBlock]
set dbu  [$partition getDbUnitsPerMicron]
set die  [$partition getDieArea]
set core [$partition getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {$ratio > 1.9 && $ratio < 2.1}] \
  [format "partition outline %.2f x %.2f um, ratio %.2f (2:1)" [microns [$die dx]] [microns [$die dy]] $ratio]

set cell_area 0.0
set partition_macros 0
foreach inst [$partition getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    incr partition_macros
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_window}] \
  [format "partition utilization %.1f %% with fill left out (%.0f +- %.0f)" $utilization $utilization_target $utilization_window]

# --------------------------------------------------------------
# Partition copies in the top
# --------------------------------------------------------------
read_db $top_db
set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set partition_name [$partition getName]

set copies {}
set top_macros 0
set orients [dict create R0 0 MX 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_name} {
    lappend copies $inst
    dict incr orients [$inst getOrient]
  } elseif {[$master isBlock]} {
    incr top_macros
  }
}
verdict [expr {[llength $copies] == 4 && [dict get $orients R0] == 2 && [dict get $orients MX] == 2}] \
  "[llength $copies] partition copies, [dict get $orients R0] drawn and [dict get $orients MX] mirrored (4, 2 and 2)"
set sram_count [expr {$top_macros + [llength $copies] * $partition_macros}]
verdict [expr {$sram_count == 20}] "$sram_count SRAM macros on the die, $top_macros in the top (20)"

# The south row lies on the south edge, and the keep-out fills the
# corner east of it up to the row's height
set south_row {}
set north_row {}
foreach copy $copies {
  if {[[$copy getBBox] yMin] == [$die yMin]} {
    lappend south_row $copy
  } else {
    lappend north_row $copy
  }
}
verdict [expr {[llength $south_row] == 2}] "[llength $south_row] partitions on the south edge (2)"

# Ports on the long edge facing channel C
foreach copy $copies {
  set frame [$copy getBBox]
  set facing [expr {$copy in $south_row ? [$frame yMax] : [$frame yMin]}]
  set away 0
  foreach iterm [$copy getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box yMin] != $facing && [$box yMax] != $facing} {
      incr away
    }
  }
  verdict [expr {$away == 0}] "[$copy getName] [$copy getOrient]: $away signal pins off the edge facing C"
}

# --------------------------------------------------------------
# Channels
# --------------------------------------------------------------
# Each pair of facing partitions is measured across the gap between
# them, east to west within a row and north to south across C.
set channel_limit 40.0
set channels 0
foreach a $copies {
  foreach b $copies {
    if {$a eq $b} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set share_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    set share_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
    if {$share_y > 0 && [$box_b xMin] >= [$box_a xMin]} {
      set gap [microns [expr {[$box_b xMin] - [$box_a xMax]}]]
      set label "[$a getName] to [$b getName] east"
    } elseif {$share_x > 0 && [$box_b yMin] >= [$box_a yMin]} {
      set gap [microns [expr {[$box_b yMin] - [$box_a yMax]}]]
      set label "[$a getName] to [$b getName] north"
    } else {
      continue
    }
    incr channels
    verdict [expr {$gap >= 0.0 && $gap <= $channel_limit}] [format "channel %s %.2f um (0 to %.0f)" $label $gap $channel_limit]
  }
}
verdict [expr {$channels == 5}] "$channels channels between partitions (5)"

# --------------------------------------------------------------
# Process monitor keep-out
# --------------------------------------------------------------
set keepout_x0 [$die xMin]
set keepout_y1 [$die yMin]
foreach copy $south_row {
  set keepout_x0 [expr {max($keepout_x0, [[$copy getBBox] xMax])}]
  set keepout_y1 [expr {max($keepout_y1, [[$copy getBBox] yMax])}]
}
set keepout [list $keepout_x0 [$die yMin] [$die xMax] $keepout_y1]
set share [expr {100.0 * ([$die xMax] - $keepout_x0) * ($keepout_y1 - [$die yMin]) / ([$die dx] * double([$die dy]))}]
verdict [expr {abs($share - 100.0 / 12.0) <= 0.25 * 100.0 / 12.0}] \
  [format "keep-out %.2f x %.2f um at the south-east corner, %.2f %% of the outline (a twelfth, 8.33 +- 2.08)" \
    [microns [expr {[$die xMax] - $keepout_x0}]] [microns [expr {$keepout_y1 - [$die yMin]}]] $share]

set cells_inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend cells_inside [$inst getName]
  }
}
verdict [expr {[llength $cells_inside] == 0}] "[llength $cells_inside] instances in the keep-out [lrange $cells_inside 0 4]"

# Any shape on a layer below TopMetal2, a via of any kind included
set top_level [[$tech findLayer TopMetal2] getNumber]
proc below_top {layer} {
  global top_level
  return [expr {$layer ne "NULL" && [$layer getNumber] < $top_level}]
}

set supply_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box {*}$keepout]} continue
      if {[$box isVia] || [below_top [$box getTechLayer]]} {
        incr supply_inside
      }
    }
  }
}
verdict [expr {$supply_inside == 0}] "$supply_inside supply shapes below TopMetal2 in the keep-out"

set path_iterator [odb::new_dbWirePathItr]
set path  [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set signal_inside {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  set hit 0
  while {!$hit && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $shape]} {
      set item [odb::dbWirePathShape_shape_get $shape]
      if {[overlaps $item {*}$keepout] && ([$item isVia] || [below_top [$item getTechLayer]])} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend signal_inside [$net getName]
  }
}
verdict [expr {[llength $signal_inside] == 0}] \
  "[llength $signal_inside] signal nets wired below TopMetal2 in the keep-out [lrange $signal_inside 0 4]"

# --------------------------------------------------------------
# Supply taps
# --------------------------------------------------------------
set tap_layer [$tech findLayer TopMetal2]
foreach rail {VDD VSS} {
  set north 0
  set south 0
  set stray {}
  set bterm [$block findBTerm $rail]
  set pins [expr {$bterm eq "NULL" ? {} : [$bterm getBPins]}]
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set where [format "%.0f,%.0f" [microns [$box xMin]] [microns [$box yMin]]]
      if {[$box getTechLayer] ne $tap_layer} {
        lappend stray "$where on [[$box getTechLayer] getName]"
      } elseif {[$box yMax] == [$die yMax]} {
        incr north
      } elseif {[$box yMin] == [$die yMin] && [$box xMax] <= $keepout_x0} {
        incr south
      } else {
        lappend stray $where
      }
    }
  }
  verdict [expr {$north == 3 && $south == 2 && [llength $stray] == 0}] \
    "$rail taps on TopMetal2: $north north, $south south west of the keep-out, [llength $stray] elsewhere $stray (3, 2, 0)"
}

finish

# ==============================================================
# pdn.tcl  top power grid, partition joins and supply taps
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
open_stage $build_dir/scan.odb
set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# --------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Core grid
# --------------------------------------------------------------
# TopMetal1 straps at the partition pitch and offset, so that each
# strap in C bridges a strap of the north row to one of the south row.
# TopMetal2 runs east to west over the whole die, the keep-out too,
# and leaves a band at the north and south edges for the taps.
# A tap of 30 um is as tall as TopMetal2 may be drawn without slits
set tap_height  30.0
set tap_space   5.0
set tm2_width   12.0
set tm2_spacing 8.0
set tm2_pitch   40.0
set band        [expr {$tap_height + $tap_space}]
set core_y      [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set pair        [expr {2.0 * $tm2_width + $tm2_spacing}]
set tm2_count   [expr {int(($height - 2.0 * $band - $pair) / $tm2_pitch) + 1}]
set tm2_centre  [expr {($height - ($tm2_count - 1) * $tm2_pitch - $pair + $tm2_width) / 2.0}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 20.0 -offset 2.5 -spacing 5.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -spacing $tm2_spacing \
  -offset [expr {$tm2_centre - $core_y}] -number_of_straps $tm2_count -starts_with POWER \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------
# Partition joins
# --------------------------------------------------------------
# A partition brings its supply pins up to TopMetal1, and the top
# TopMetal2 lands on them wherever the two cross.
define_pdn_grid -name partition -macro -cells $partition -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------
# Capture RAM grid
# --------------------------------------------------------------
# The RAMs stand upright, so their Metal4 supply pins (VDD!, VDDARRAY!,
# VSS!) run east to west under the TopMetal1 straps, which land on them
# directly. Metal5 stays free over the RAMs for the signals that cross
# them.
define_pdn_grid -name capture -macro -cells $capture_macro -grid_over_boundary \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid capture -layers {Metal4 TopMetal1}

# Straps keep their full length, and the only block pins are the taps below
pdngen -dont_add_pins -skip_trim

# --------------------------------------------------------------
# TopMetal1 shapes
# --------------------------------------------------------------
set top_metal1 [$tech findLayer TopMetal1]

# Supply pins of the partitions, in die coordinates
proc partition_boxes {net_name} {
  global block top_metal1 partition
  set boxes {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $partition} continue
    set frame [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    if {!$mirrored && [$inst getOrient] ne "R0"} {
      error "[$inst getName] is neither R0 nor MX"
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $top_metal1} continue
        if {$mirrored} {
          set y0 [expr {[$frame yMax] - [$box yMax]}]
          set y1 [expr {[$frame yMax] - [$box yMin]}]
        } else {
          set y0 [expr {[$frame yMin] + [$box yMin]}]
          set y1 [expr {[$frame yMin] + [$box yMax]}]
        }
        lappend boxes [list [expr {[$frame xMin] + [$box xMin]}] $y0 [expr {[$frame xMin] + [$box xMax]}] $y1]
      }
    }
  }
  return $boxes
}

# Top straps and partition pins of a net
proc top_metal1_boxes {net_name} {
  global block top_metal1
  set boxes [partition_boxes $net_name]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal1} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# --------------------------------------------------------------
# Bridges across C
# --------------------------------------------------------------
# pdngen keeps its straps a spacing away from the partitions, so each
# pair of facing partition straps is joined across C by a strap that
# abuts both pins.
set channel_south [[[$block findInst u_partition2] getBBox] yMax]
set channel_north [[[$block findInst u_partition0] getBBox] yMin]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set south {}
  set north {}
  foreach box [partition_boxes $net_name] {
    lassign $box x0 y0 x1 y1
    if {$y1 == $channel_south} { lappend south [list $x0 $x1] }
    if {$y0 == $channel_north} { lappend north [list $x0 $x1] }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set bridges 0
  foreach span [lsort -unique $north] {
    if {$span ni $south} continue
    lassign $span x0 x1
    odb::dbSBox_create $swire $top_metal1 $x0 $channel_south $x1 $channel_north STRIPE
    incr bridges
  }
  puts "$net_name: $bridges TopMetal1 bridges across C"
}

# --------------------------------------------------------------
# Supply taps
# --------------------------------------------------------------
# Each rail enters at five TopMetal2 taps from the core ring: three on
# the north edge, two on the south edge west of the keep-out. A tap
# lies in the edge band and lands on the TopMetal1 straps of its net
# below it, which carry the current to the first TopMetal2 straps.
# Straps cut narrower than the via array at a partition edge are left
# out, and every edge lies on the 10 nm grid.
set tap_width 160.0
set tap_gap   20.0
set top_metal2 [$tech findLayer TopMetal2]

set join_via NULL
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    set via [$box getBlockVia]
    if {[$box isVia] && $via ne "NULL" && [$via getBottomLayer] eq $top_metal1} {
      set join_via $via
    }
  }
}
if {$join_via eq "NULL"} {
  error "no TopMetal1 to TopMetal2 via found in the core grid"
}
set via_box [$join_via getBBox]
set via_height [expr {[$via_box yMax] - [$via_box yMin]}]
set via_width  [expr {[$via_box xMax] - [$via_box xMin]}]

proc add_tap {net_name number x0 y0 x1 y1} {
  global block dbu top_metal2 join_via via_height via_width
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu / 10.0) * 10}}]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $top_metal2 {*}$box
  $pin setPlacementStatus FIRM
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $top_metal2 {*}$box STRIPE

  # Via arrays stacked over the height of the tap on every strap below
  lassign $box tap_x0 tap_y0 tap_x1 tap_y1
  set columns {}
  foreach strap [top_metal1_boxes $net_name] {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sx0 < $tap_x0 || $sx1 > $tap_x1 || $sy1 <= $tap_y0 || $sy0 >= $tap_y1} continue
    if {$sx1 - $sx0 < $via_width} continue
    lappend columns [expr {($sx0 + $sx1) / 2}]
  }
  set columns [lsort -integer -unique $columns]
  set rows [expr {($tap_y1 - $tap_y0) / ($via_height + $dbu)}]
  foreach x $columns {
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$tap_y0 + $dbu / 2 + $via_height / 2 + $row * ($via_height + $dbu)}]
      odb::dbSBox_create $swire $join_via $x $y STRIPE
    }
  }
  set landed [llength $columns]
  if {$landed < 4} {
    error "tap $number of $net_name lands on $landed TopMetal1 straps"
  }
  puts [format "tap %-3s %d  %8.2f %8.2f %8.2f %8.2f um on %d straps" $net_name $number $x0 $y0 $x1 $y1 $landed]
}

set taps [list north [expr {1.0 / 6.0}] north 0.5 north [expr {5.0 / 6.0}] south 0.25 south 0.6]
set number 0
foreach {edge fraction} $taps {
  incr number
  set centre [expr {$fraction * $width}]
  set y0 [expr {$edge eq "north" ? $height - $tap_height : 0.0}]
  set y1 [expr {$y0 + $tap_height}]
  add_tap VDD $number [expr {$centre - $tap_gap / 2.0 - $tap_width}] $y0 [expr {$centre - $tap_gap / 2.0}] $y1
  add_tap VSS $number [expr {$centre + $tap_gap / 2.0}] $y0 [expr {$centre + $tap_gap / 2.0 + $tap_width}] $y1
}

write_db $build_dir/pdn.odb

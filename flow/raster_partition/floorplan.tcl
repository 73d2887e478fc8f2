# ==============================================================
# floorplan.tcl  outline, bank macros and ports of the partition
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
open_stage $synth_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Mapping buffers
remove_buffers

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------
# Flops are counted at the size of their scan twin, because
# scan_replace runs after the outline is fixed.
set macro_area 0.0
set cell_area  0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [[ord::get_db] findMaster [string map {sg13g2_dfr sg13g2_sdfr} [$master getName]]]
  if {$twin ne "NULL" && $twin ne $master} {
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set scan_area [expr {$scan_area + $area}]
}

# The outline holds the cells and banks at 53% of the core once routed.
# Placement, the clock tree and timing repair add about a third to the
# synthesized cells with their scan twins (run R9: 173,642 um2 became
# 230,940 um2), so the synthesized area is scaled by that growth.
# The TopMetal1 strap pitch divides the width plus the 40 um channel,
# so the straps of both partition rows meet across channel C.
# The rows stop one row inside the north and south edges, so the via
# stacks on the outermost rails stay inside the outline, and one site
# inside the east and west edges, so the cells' wells stay inside too.
set utilization 0.53
set routed_growth 1.33
set strap_pitch 20.0
set row_height  3.78
set site_width  0.48
set row_margin  $row_height
set core_area [expr {($scan_area * $routed_growth + $macro_area) / $utilization}]
set width  [expr {round(sqrt(2.0 * $core_area) / $strap_pitch) * $strap_pitch}]
set rows   [expr {round($core_area / (($width - 2.0 * $site_width) * $row_height))}]
set height [expr {$rows * $row_height + 2.0 * $row_margin}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $site_width $row_margin [expr {$width - $site_width}] [expr {$height - $row_margin}]]

# Tracks on the cell grid (0.48 um sites, 3.78 um rows of nine
# 0.42 um tracks) in place of the platform's, which miss it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set summary [open $report_dir/floorplan.txt w]
puts $summary [format "%-26s %12.1f um2" "synthesized cells" $cell_area]
puts $summary [format "%-26s %12.1f um2" "cells with scan flops" $scan_area]
puts $summary [format "%-26s %12.1f um2" "bank macros" $macro_area]
puts $summary [format "%-26s %7.2f x %7.2f um" "outline" $width $height]
puts $summary [format "%-26s %12.1f um2" "expected routed cells" [expr {$scan_area * $routed_growth}]]
puts $summary [format "%-26s %12.1f %%" "planned routed utilization" \
  [expr {100.0 * ($scan_area * $routed_growth + $macro_area) / (($width - 2.0 * $site_width) * $rows * $row_height)}]]
close $summary

# --------------------------------------------------------------
# Bank macros
# --------------------------------------------------------------
# Banks 0 and 1 lie flush with the north edge with their pins facing
# south, banks 2 and 3 flush with the south edge mirrored, all four
# centred in the width with a gap of two halos in each row. They are
# placed in the database directly, because place_macro keeps a macro
# inside the rows, which stop short of the edges.
set halo_side 10.0
set halo_pins 5.0
set banks [get_cells -hierarchical -filter "ref_name == $bank_macro"]
if {[llength $banks] != 4} {
  error "expected 4 bank macros, found [llength $banks]"
}

foreach bank $banks {
  set inst [$block findInst [get_full_name $bank]]
  set master [$inst getMaster]
  set macro_width  [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  if {![regexp {u_bank([0-3])} [get_full_name $bank] -> index]} {
    error "bank macro [get_full_name $bank] is outside u_bank0..u_bank3"
  }
  set west_x [expr {$width / 2.0 - $halo_side - $macro_width}]
  set east_x [expr {$width / 2.0 + $halo_side}]
  set x [expr {$index % 2 == 0 ? $west_x : $east_x}]
  if {$index < 2} {
    set y [expr {$height - $macro_height}]
    set orientation R0
  } else {
    set y 0.0
    set orientation MX
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $halo_side -halo_width_y $halo_pins

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------
set_routing_layers -signal Metal1-TopMetal1
set_global_routing_layer_adjustment Metal1-TopMetal1 0.05

# --------------------------------------------------------------
# Ports
# --------------------------------------------------------------
# Every port is on the south edge. The input group at the west end
# faces the top logic slot and also holds the outputs read there
# (seg_ready, cfg_busy, the BIST results and the scan outputs). The
# drain group at the east end faces the readout merge.
set input_group {}
foreach pattern {clk_smp rst_smp_n seg_valid seg_ready seg_column* seg_row_low* seg_row_high*
                 cfg_* bist_* test_mode scan_en scan_in* scan_out*} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  lappend input_group {*}[lsort -dictionary $names]
}
set drain_group {}
foreach pattern {drain_valid drain_ready drain_data*} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  lappend drain_group {*}[lsort -dictionary $names]
}
set port_count [llength [get_ports *]]
if {[llength $input_group] + [llength $drain_group] != $port_count} {
  error "port groups hold [expr {[llength $input_group] + [llength $drain_group]}] of $port_count ports"
}

# Pins at least six Metal2 tracks apart, in regions with a quarter
# more room than that, since slots snap to the track grid
set pin_pitch   2.88
set slot_pitch  [expr {1.25 * $pin_pitch}]
set end_margin  20.0
set input_end   [expr {$end_margin + $slot_pitch * [llength $input_group]}]
set drain_start [expr {$width - $end_margin - $slot_pitch * [llength $drain_group]}]
set_io_pin_constraint -pin_names $input_group -region bottom:$end_margin-$input_end -group -order
set_io_pin_constraint -pin_names $drain_group -region bottom:$drain_start-[expr {$width - $end_margin}] -group -order
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance $pin_pitch \
  -exclude left:* -exclude right:* -exclude top:*

write_db $build_dir/floorplan.odb

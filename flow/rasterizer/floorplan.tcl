# ==============================================================
# floorplan.tcl  outline, partitions, capture RAMs and top ports
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
open_stage $synth_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Mapping buffers
remove_buffers

# Macros are placed by the database, since the partitions lie flush
# with the die edges, outside the row area that place_macro accepts
proc place_block {name x y orientation} {
  global block dbu
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu / 5.0) * 5}] [expr {round($y * $dbu / 5.0) * 5}]
  $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------
# The outline follows the partition abstract: two rows of partitions
# with channel C between them, the south row shifted west by one slot
# width. The strap pitch divides the slot width and the partition
# width plus a channel, so every TopMetal1 strap of one row meets one
# of the other row across C.
set partition_master [[ord::get_db] findMaster $partition]
set partition_width  [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set strap_pitch   20.0
set channel       40.0
set slot_width    960.0
set row_margin    1.26
foreach {name value} [list "slot width" $slot_width "partition width plus channel" \
                        [expr {$partition_width + $channel}]] {
  if {abs($value / $strap_pitch - round($value / $strap_pitch)) > 1e-6} {
    error "$name $value um is not a multiple of the $strap_pitch um strap pitch"
  }
}
set width  [expr {$slot_width + 2.0 * $partition_width + $channel}]
set height [expr {2.0 * $partition_height + $channel}]
set north_y [expr {$partition_height + $channel}]
set keepout [list [expr {2.0 * $partition_width + $channel}] 0.0 $width $partition_height]

# The rows stop one site inside the east and west edges, so the cells'
# wells stay inside the outline, as in the partition.
set row_inset 0.48
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $row_inset $row_margin [expr {$width - $row_inset}] [expr {$height - $row_margin}]]

# Tracks on the cell grid, as in the partition
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# --------------------------------------------------------------
# Partitions
# --------------------------------------------------------------
# The north row is drawn (R0) and the south row mirrored about the x
# axis (MX), so every partition has its ports on the edge facing C.
set partition_places [list \
  u_partition0 $slot_width $north_y R0 \
  u_partition1 [expr {$slot_width + $partition_width + $channel}] $north_y R0 \
  u_partition2 0.0 0.0 MX \
  u_partition3 [expr {$partition_width + $channel}] 0.0 MX]
set found [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]
if {[lsort $found] ne {u_partition0 u_partition1 u_partition2 u_partition3}} {
  error "expected u_partition0..3, found $found"
}
foreach {name x y orientation} $partition_places {
  place_block $name $x $y $orientation
}

# --------------------------------------------------------------
# Capture RAMs
# --------------------------------------------------------------
# The RAMs stand upright, because they block Metal1 to Metal4 and the
# free layer above them for long runs is Metal5, which is horizontal.
# Lying flat and stacked, they left the slot's north-south nets and the
# buses that both buffer halves share only the strips beside them, and
# global routing overflowed there. Upright, each half is a pair with
# facing pin edges (R90 pins east, MXR90 pins west) around a pin channel
# for the 64-bit write data and the read registers. The two pairs stand
# side by side with a corridor between them, and the shared buses cross
# the RAMs on Metal5 from one pin channel to the other. Half 0 is the
# western pair, next to the sample scaler at the west edge.
set capture_master [[ord::get_db] findMaster $capture_macro]
set ram_width  [expr {double([$capture_master getHeight]) / $dbu}]
set ram_height [expr {double([$capture_master getWidth]) / $dbu}]
set ram_west_gap  120.0
set ram_south_gap 160.0
set pin_gap       70.0
set corridor      112.0
set pair_width    [expr {2.0 * $ram_width + $pin_gap}]
set ram_y [expr {$north_y + $ram_south_gap}]
if {$ram_west_gap + 2.0 * $pair_width + $corridor > $slot_width} {
  error "two capture RAM pairs and the corridor overrun the $slot_width um slot"
}
set rams [get_cells -hierarchical -filter "ref_name == $capture_macro" *]
if {[llength $rams] != 4} {
  error "expected 4 capture RAMs, found [llength $rams]"
}
foreach ram $rams {
  set name [get_full_name $ram]
  if {![regexp {u_capture_ram([0-3])} $name -> index]} {
    error "capture RAM $name is outside u_capture_ram0..3"
  }
  set half  [expr {$index / 2}]
  set upper [expr {$index % 2}]
  set x [expr {$ram_west_gap + $half * ($pair_width + $corridor) + $upper * ($ram_width + $pin_gap)}]
  place_block $name $x $ram_y [expr {$upper ? "MXR90" : "R90"}]
}

# Rows stop a halo short of every macro
cut_rows -halo_width_x 10.0 -halo_width_y 5.0

# --------------------------------------------------------------
# Process monitor keep-out
# --------------------------------------------------------------
# No cells and no wiring below TopMetal2 in the south-east corner.
# Its rows are removed, so the rail grid and fill stay out as well.
# So is the part of the first row of C above it, whose lower rail
# would straddle the Metal1 obstruction and lose its supply.
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_box [list [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
                      [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set rail_reach [expr {[lindex $keepout_box 3] + [$box dy] / 2}]
  if {[$box xMax] > [lindex $keepout_box 0] && [$box yMin] < $rail_reach} {
    set site_width [[$row getSite] getWidth]
    set kept [expr {([lindex $keepout_box 0] - [$box xMin]) / $site_width}]
    set origin [$row getOrigin]
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$kept > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $kept $site_width
    }
  }
}
odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer_name] {*}$keepout_box
}

# --------------------------------------------------------------
# Ports
# --------------------------------------------------------------
# Samples and the sample clock enter on the west edge of the slot,
# readout leaves on the east edge at the mouth of C, and AHB, JTAG,
# scan and test control enter on the north edge of the slot.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}
set west_group  [port_names {clk_smp rst_smp_n adc_trigger adc_sample*}]
set east_group  [port_names {readout_valid readout_ready readout_data*}]
set north_group [port_names {hclk hresetn ahb_* tck trst_n tms tdi tdo tdo_enable test_mode scan_en scan_in* scan_out*}]
set port_count [llength [get_ports *]]
if {[llength $west_group] + [llength $east_group] + [llength $north_group] != $port_count} {
  error "port groups miss some of the $port_count ports"
}

set edge_margin 20.0
set_io_pin_constraint -pin_names $west_group \
  -region left:[expr {$north_y + $edge_margin}]-[expr {$height - $edge_margin}] -group -order
# The 66 readout pins share the 40 um mouth of C on Metal3 and Metal5
set_io_pin_constraint -pin_names $east_group \
  -region right:[expr {$partition_height + 1.0}]-[expr {$north_y - 1.0}]
set_io_pin_constraint -pin_names $north_group \
  -region top:$edge_margin-[expr {$slot_width - $edge_margin}] -group -order
place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal2 -min_distance 0.84 \
  -exclude bottom:* \
  -exclude left:0-[expr {$north_y}] \
  -exclude right:0-$partition_height \
  -exclude right:$north_y-$height \
  -exclude top:$slot_width-$width

# --------------------------------------------------------------
# Summary
# --------------------------------------------------------------
set summary [open $report_dir/floorplan.txt w]
puts $summary [format "%-26s %8.2f x %8.2f um" "outline" $width $height]
puts $summary [format "%-26s %8.2f x %8.2f um" "partition" $partition_width $partition_height]
puts $summary [format "%-26s %8.2f x %8.2f um" "top slot" $slot_width $partition_height]
puts $summary [format "%-26s %8.2f x %8.2f um" "keep-out" [expr {$keepout_x1 - $keepout_x0}] $partition_height]
puts $summary [format "%-26s %8.2f %%" "keep-out share" \
  [expr {100.0 * ($keepout_x1 - $keepout_x0) * $partition_height / ($width * $height)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $summary [format "%-44s %-3s %8.2f %8.2f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
close $summary

write_db $build_dir/floorplan.odb

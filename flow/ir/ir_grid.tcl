# ==============================================================
# ir_grid.tcl  supply network of the merged die, as text
# ==============================================================

# Reads the database that flat_ir.tcl merged and analysed, so the
# network written here is the one behind its voltage files.
set merged_db $::env(IR_MERGED_DB)
set grid_dir  $::env(IR_GRID_DIR)
set rails     {VDD VSS}

if {![file readable $merged_db]} {
  puts "Error: no merged database $merged_db"
  exit 1
}
read_db $merged_db
set block [ord::get_db_block]
set tech  [$block getTech]
file mkdir $grid_dir

# --------------------------------------------------------------
# Layer resistance
# --------------------------------------------------------------
# Routing layers are in ohm per square, cut layers in ohm per cut
proc layer_lines {channel} {
  global tech
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type in {ROUTING CUT}} {
      puts $channel "L [$layer getName] $type [$layer getResistance]"
    }
  }
}

# --------------------------------------------------------------
# Via definitions
# --------------------------------------------------------------
set via_lines [dict create]

proc via_line {via} {
  global via_lines
  set name [$via getName]
  if {[dict exists $via_lines $name]} {
    return
  }
  set cuts 0
  set cut_layer ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      incr cuts
      set cut_layer [$layer getName]
    }
  }
  dict set via_lines $name \
    "D $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut_layer $cuts"
}

# --------------------------------------------------------------
# Shapes per rail
# --------------------------------------------------------------
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    puts "Error: no net $rail in $merged_db"
    exit 1
  }
  set via_lines [dict create]
  set channel [open $grid_dir/$rail.grid.txt w]
  set die [$block getDieArea]
  puts $channel "U [$tech getDbUnitsPerMicron]"
  puts $channel "X [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  layer_lines $channel

  set wires 0
  set vias 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        via_line $via
        lassign [$box getViaXY] x y
        puts $channel "V [$via getName] $x $y"
        incr vias
      } else {
        puts $channel "W [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr wires
      }
    }
  }
  dict for {name line} $via_lines {
    puts $channel $line
  }

  # Macro supply pins, which the grid reaches through vias only
  set pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getName] ne $rail} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        puts $channel "P [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]"
        incr pins
      }
    }
  }

  # Supply taps
  set taps 0
  set bterm [$block findBTerm $rail]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel "T [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr taps
      }
    }
  }
  close $channel
  puts "$rail: $wires wires, $vias vias, $pins macro pin shapes, $taps taps"
  if {$wires == 0 || $vias == 0 || $taps == 0} {
    puts "Error: $rail grid is incomplete"
    exit 1
  }
}

# ==============================================================
# macro_diodes.tcl  antenna diodes at the pins of hardened blocks
# ==============================================================
# The abstracts of the banks and of the partition state the gate area
# behind each pin, but the antenna checker of the router sees none of
# the metal inside the block. On an input pin that metal joins the
# block's gates with no diffusion until the net reaches its driver,
# which may happen only on Metal4 or above; a bank's own wire already
# takes up to 41% of the limit. On an output pin the block's driver
# joins the net only where the route reaches the pin, so a gate that
# the block drives sees the route's lower metal without it. A diode
# therefore goes beside each input pin of a hardened block and beside
# each gate that such a block drives. New routes move antenna faults
# from net to net, so every pin gets one, tied pins too.
#
# add_macro_diodes places them, before global routing, at the pins and
# gates and prints the counts; the caller joins their supplies and
# legalizes them. The result is the number of diodes. With tied 0, an
# input whose net a tie cell drives gets none: the tie cell's output is
# itself a diffusion on the net, within 40 um of the pin (ties.tcl).
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc add_macro_diodes {prefix {tied 1}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "macro_diodes: no sg13g2_antennanp in the library"
  }
  set inputs 0
  set loads  0
  set skipped 0
  set count  0
  set placements {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        if {!$tied && [tie_driven $net]} {
          incr skipped
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "macro_diodes: no location for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lappend placements [list $net $x $y]
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
          lassign [[$load getInst] getLocation] x y
          lappend placements [list $net $x $y]
          incr loads
        }
      }
    }
  }
  foreach placement $placements {
    lassign $placement net x y
    set diode [odb::dbInst_create $block $master ${prefix}_$count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    # Nets kept from repair, such as the capture RAMs' data, take the
    # diode too, and are kept again
    set kept [$net isDoNotTouch]
    if {$kept} { $net setDoNotTouch 0 }
    [$diode findITerm A] connect $net
    if {$kept} { $net setDoNotTouch 1 }
    incr count
  }
  puts "macro_diodes: $count diodes, $inputs at block inputs and $loads at gates that blocks drive;\
    $skipped tied inputs without"
  return $count
}

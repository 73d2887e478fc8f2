# ==============================================================
# chains.tcl  scan chain ends and chain order by placed location
# ==============================================================
# The stitcher orders each chain by the locations of a first placement
# for wirelength alone. Timing-driven placement then moves the flops,
# and run R13 had 91 hops over 200 um, one of them a scan branch of a
# functional net about 850 um long that the ECO's repair buffered and
# the router could not route over a bank. order_chains gives each
# chain, with the flops it already holds, a new order from the placed
# locations: nearest neighbour from the scan_in port, then 2-opt moves
# with the scan_in end held, and a buffer beside the last flop that
# drives the scan_out port.

# A chain must not end on the first stage of a synchronizer, whose
# data comes from a port or a tie and whose output feeds only the next
# stage.
proc first_stage {inst} {
  set data [$inst findITerm D]
  set out  [$inst findITerm Q]
  if {$data eq "NULL" || $out eq "NULL" || [$data getNet] eq "NULL" || [$out getNet] eq "NULL"} {
    return 0
  }
  set source_net [$data getNet]
  set from_outside [expr {[llength [$source_net getBTerms]] > 0}]
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      set from_outside 1
    }
  }
  set loads {}
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads [[$iterm getMTerm] getName]
    }
  }
  return [expr {$from_outside && $loads eq "D"}]
}

# Flops of the chain that ends on the scan_out port bterm, its head
# first. The head is the scan_in port, or at a top level the output pin
# of a hardened block whose chain this one continues. Returns the head,
# the flops and the buffers walked through.
proc chain_members {bterm} {
  set members {}
  set buffers {}
  set net [$bterm getNet]
  while {1} {
    if {[llength $members] > 0} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return [list $port [lreverse $members] $buffers]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "chains.tcl: net [$net getName] of a chain has no driver"
    }
    set inst [$driver getInst]
    if {[llength $members] > 0 && [[$inst getMaster] isBlock]} {
      return [list $driver [lreverse $members] $buffers]
    }
    # Timing-driven placement keeps the buffers of its repair, so a
    # hop may pass buffers, which are walked through.
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
        || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
      continue
    }
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
      error "chains.tcl: [$inst getName] on a chain is not a scan flop"
    }
    lappend members $inst
    if {[llength $members] > 100000} {
      error "chains.tcl: chain of [$bterm getName] does not end"
    }
    set net [$scd getNet]
  }
}

# Location of a chain head (port or block pin) or of a flop
proc head_point {object} {
  if {[string match *_p_odb__dbITerm $object]} {
    lassign [$object getAvgXY] found x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  return [box_center [$object getBBox]]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
               [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc hop {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Hop lengths of a chain in its present order, ports included
proc chain_hops {in_port members out_port} {
  set points [list [head_point $in_port]]
  foreach inst $members { lappend points [box_center [$inst getBBox]] }
  lappend points [box_center [$out_port getBBox]]
  set hops {}
  for {set i 1} {$i < [llength $points]} {incr i} {
    lappend hops [hop [lindex $points [expr {$i - 1}]] [lindex $points $i]]
  }
  return $hops
}

proc hop_summary {hops} {
  set total 0.0
  set long 0
  foreach h $hops {
    set total [expr {$total + $h}]
    if {$h > 200.0} { incr long }
  }
  set sorted [lsort -real -decreasing $hops]
  return [format "total %.0f um, longest %.0f um, %d hops over 200 um" $total [lindex $sorted 0] $long]
}

# end_check names the test of a flop that may not end a chain
proc order_chains {block report {end_check first_stage}} {
  set out [open $report w]
  puts $out "Scan chain order by placed location (chains.tcl)"
  foreach port [lsort [get_ports scan_out*]] {
    set out_port [$block findBTerm [get_full_name $port]]
    lassign [chain_members $out_port] in_port members walked
    set in_net [$in_port getNet]
    set before [chain_hops $in_port $members $out_port]

    # Nearest neighbour from the scan_in port
    set points {}
    set rest {}
    foreach inst $members {
      dict set points $inst [box_center [$inst getBBox]]
      lappend rest $inst
    }
    set here [head_point $in_port]
    set order {}
    while {[llength $rest] > 0} {
      set best_index 0
      set best 1e12
      set index 0
      foreach inst $rest {
        set d [hop $here [dict get $points $inst]]
        if {$d < $best} {
          set best $d
          set best_index $index
        }
        incr index
      }
      set next [lindex $rest $best_index]
      set rest [lreplace $rest $best_index $best_index]
      lappend order $next
      set here [dict get $points $next]
    }

    # 2-opt with the scan_in port held and the last flop free. The
    # hop from the last flop to the scan_out port gets a buffer of its
    # own below, so it is left out of the length.
    set path [list [head_point $in_port]]
    foreach inst $order { lappend path [dict get $points $inst] }
    set n [llength $path]
    for {set pass 0} {$pass < 50} {incr pass} {
      set improved 0
      for {set i 0} {$i < $n - 2} {incr i} {
        set a [lindex $path $i]
        set b [lindex $path [expr {$i + 1}]]
        set ab [hop $a $b]
        for {set j [expr {$i + 2}]} {$j < $n} {incr j} {
          set c [lindex $path $j]
          if {$j == $n - 1} {
            set gain [expr {$ab - [hop $a $c]}]
          } else {
            set d [lindex $path [expr {$j + 1}]]
            set gain [expr {$ab + [hop $c $d] - [hop $a $c] - [hop $b $d]}]
          }
          if {$gain > 0.01} {
            # Reverse path[i+1..j], and the flops with it
            set path  [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] \
                              [lrange $path [expr {$j + 1}] end]]
            set order [concat [lrange $order 0 [expr {$i - 1}]] \
                              [lreverse [lrange $order $i [expr {$j - 1}]]] \
                              [lrange $order $j end]]
            set b [lindex $path [expr {$i + 1}]]
            set ab [hop $a $b]
            set improved 1
          }
        }
      }
      if {!$improved} break
    }

    # The last flop may be no first synchronizer stage and may drive
    # no port: the last one that may moves to the end.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0} {
      set inst [lindex $order $last]
      set q_net [[$inst findITerm Q] getNet]
      if {![$end_check $inst] && ($q_net eq "NULL" || [llength [$q_net getBTerms]] == 0 \
                                   || $q_net eq [$out_port getNet])} break
      incr last -1
    }
    if {$last < 0} {
      error "chains.tcl: no flop may end the chain of [$out_port getName]"
    }
    if {$last < [llength $order] - 1} {
      set inst [lindex $order $last]
      set order [concat [lreplace $order $last $last] [list $inst]]
      puts $out "  [$inst getName] moved to the end, since the flops after it may not end a chain"
    }

    # Stitch again: scan_in, the flops in order, scan_out
    foreach inst $members { [$inst findITerm SCD] disconnect }
    $out_port disconnect
    set previous $in_net
    set index 0
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        set q_net [odb::dbNet_create $block "scan_hop_[$out_port getName]_$index"]
        $q connect $q_net
      }
      set previous [$q getNet]
      incr index
    }
    # A hop over 300 um that is left gets a buffer beside its driving
    # flop, so that the long wire is a scan net of its own and not a
    # branch of the flop's functional net.
    set hop_buffers 0
    for {set i 1} {$i < [llength $order]} {incr i} {
      set from [lindex $order [expr {$i - 1}]]
      set to   [lindex $order $i]
      if {[hop [box_center [$from getBBox]] [box_center [$to getBBox]]] <= 300.0} continue
      incr hop_buffers
      set name "scan_hop_buffer_[regsub -all {[^0-9]} [$out_port getName] {}]_$hop_buffers"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
      lassign [$from getLocation] from_x from_y
      $buffer setLocation $from_x $from_y
      $buffer setPlacementStatus PLACED
      set scd [$to findITerm SCD]
      set q_net [$scd getNet]
      $scd disconnect
      [$buffer findITerm A] connect $q_net
      set hop_net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $hop_net
      $scd connect $hop_net
      puts $out "  $name: [$from getName] to [$to getName]"
    }

    # The scan_out port gets a buffer beside the last flop, so that the
    # long hop to the port is a net of its own and not a branch of the
    # flop's functional net, and a delay cell beside the port, so that
    # the port's output hold holds against the later clock of the
    # partitions' registers in flat timing (R18: -0.058 ns at scan_out[7]
    # in shift at the fast corner). The delay cell drives a short net
    # only, which gives repair no reason to resize it.
    set index [regsub -all {[^0-9]} [$out_port getName] {}]
    set end_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_end_buffer_$index"]
    lassign [[lindex $order end] getLocation] end_x end_y
    $end_buffer setLocation $end_x $end_y
    $end_buffer setPlacementStatus PLACED
    [$end_buffer findITerm A] connect $previous
    set end_net [odb::dbNet_create $block "scan_end_$index"]
    [$end_buffer findITerm X] connect $end_net
    set port_delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] "scan_port_delay_$index"]
    set core [$block getCoreArea]
    lassign [head_point $out_port] port_x port_y
    set delay_x [expr {min(max(round($port_x * 1000), [$core xMin]), [$core xMax] - 5000)}]
    set delay_y [expr {min(max(round($port_y * 1000), [$core yMin]), [$core yMax] - 5000)}]
    $port_delay setLocation $delay_x $delay_y
    $port_delay setPlacementStatus PLACED
    [$port_delay findITerm A] connect $end_net
    set port_net [odb::dbNet_create $block "scan_port_$index"]
    [$port_delay findITerm X] connect $port_net
    $out_port connect $port_net

    # Buffers of the old hops that drove scan inputs alone now drive
    # nothing
    set removed 1
    while {$removed} {
      set removed 0
      set kept {}
      foreach inst $walked {
        set x_net [[$inst findITerm X] getNet]
        if {$x_net ne "NULL" && ([llength [$x_net getITerms]] > 1 || [llength [$x_net getBTerms]] > 0)} {
          lappend kept $inst
          continue
        }
        puts $out "  removed [$inst getName], which drove no load"
        odb::dbInst_destroy $inst
        if {$x_net ne "NULL"} { odb::dbNet_destroy $x_net }
        set removed 1
      }
      set walked $kept
    }

    lassign [chain_members $out_port] check_in check_members check_walked
    if {$check_in ne $in_port || [llength $check_members] != [llength $members]} {
      error "chains.tcl: chain of [$out_port getName] lost flops when stitched again"
    }
    set after [chain_hops $in_port $order $out_port]
    puts $out "[$out_port getName]: [llength $members] flops, $pass passes of 2-opt"
    puts $out "  before: [hop_summary $before]"
    puts $out "  after:  [hop_summary $after]"
    set names [concat [list [$in_port getName]] [lmap inst $order {$inst getName}] [list [$out_port getName]]]
    for {set i 0} {$i < [llength $after]} {incr i} {
      if {[lindex $after $i] > 200.0} {
        puts $out [format "  hop of %.0f um: %s -> %s" [lindex $after $i] \
          [lindex $names $i] [lindex $names [expr {$i + 1}]]]
      }
    }
    puts "order_chains [$out_port getName]: [hop_summary $before] -> [hop_summary $after]"
  }
  close $out
}

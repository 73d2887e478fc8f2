# ==============================================================
# scan.tcl  scan flops of the top and their chain segments
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
open_stage $build_dir/floorplan.odb
set block [ord::get_db_block]

# --------------------------------------------------------------
# Partition outputs
# --------------------------------------------------------------
# In the RTL each scan_in port feeds one partition scan input and each
# partition scan output drives one scan_out port, and so they stay. The
# top's own flops form one segment per chain, stitched between the
# partition output and the scan_out port, so that every partition pin
# keeps the net that the RTL gives it.
set partition_outputs {}
foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  if {![regexp {\[([0-9]+)\]} $name -> index]} {
    error "scan output $name has no index"
  }
  set driver [[[$block findBTerm $name] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    error "$name is not driven by a partition pin"
  }
  dict set partition_outputs $index $driver
}

# --------------------------------------------------------------
# Falling-edge flops
# --------------------------------------------------------------
# Flops clocked on a falling edge are kept out of scan. Behind a
# rising-edge flop such a flop takes its bit in the same cycle and adds
# none, and at a chain head it would sample scan_in on the edge at
# which the tester drives it. The only one is the TAP's tdo stage,
# whose single load is the tdo port that the tester observes directly.
# dont_touch makes scan_replace and the stitcher pass it by until the
# chains are built.
set falling_flops [all_registers -edge_triggered -fall_clock [all_clocks]]
foreach cell $falling_flops {
  set inst [$block findInst [get_full_name $cell]]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        error "falling-edge flop [$inst getName] drives [[$load getInst] getName], so it needs a chain position"
      }
    }
  }
  puts "[$inst getName] kept out of scan, falling edge"
}
set_dont_touch $falling_flops

# --------------------------------------------------------------
# Scan flops and chains
# --------------------------------------------------------------
# scan_replace runs ahead of the power grid, since it stops on a
# database that has one on this kit. The stitcher runs each chain from
# a new port scan_head[N] to a new port scan_tail[N], and both are
# replaced below.
set_dft_config -max_chains [dict size $partition_outputs] -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_head[{}]} \
  -scan_out_name_pattern {scan_tail[{}]}
report_dft_config
scan_replace

# A first placement gives the stitcher locations to order the chains by
global_placement -skip_io -density 0.6
tee -file $report_dir/scan_chains.txt -quiet {report_dft_plan -verbose}
execute_dft_plan
unset_dont_touch $falling_flops

# --------------------------------------------------------------
# Chain ends
# --------------------------------------------------------------
# A segment must not end on the first stage of a synchronizer, whose
# output would then also reach the scan_out port. The nearest flop
# before the tail that is no first stage then moves to the end, since
# first stages of one synchronizer often lie side by side in a chain.
# The segment's head then takes the partition output and its tail
# drives the scan_out port.
proc first_stage {inst} {
  return [string match "*stage1*" [$inst getName]]
}

proc chain_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return "NULL"
}

dict for {index partition_pin} $partition_outputs {
  set head [$block findBTerm "scan_head\[$index\]"]
  set tail [$block findBTerm "scan_tail\[$index\]"]
  if {$head eq "NULL" || $tail eq "NULL"} {
    error "chain $index has no head or tail port"
  }

  set last [[[$tail getNet] getFirstOutput] getInst]
  if {[first_stage $last]} {
    set mover $last
    while {[first_stage $mover]} {
      set driver [[[$mover findITerm SCD] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "chain $index holds only first stages of synchronizers"
      }
      set mover [$driver getInst]
    }
    puts "chain $index: [$mover getName] moved to the end, after [$last getName]"
    set mover_in  [[$mover findITerm SCD] getNet]
    set mover_out [[$mover findITerm Q] getNet]
    set successor [chain_successor $mover_out]
    if {$successor eq "NULL"} {
      error "chain $index: no scan successor of [$mover getName]"
    }
    set last_out [$tail getNet]
    $successor disconnect
    $successor connect $mover_in
    [$mover findITerm SCD] disconnect
    [$mover findITerm SCD] connect $last_out
    $tail disconnect
    $tail connect $mover_out
  }

  set head_net [$head getNet]
  set tail_net [$tail getNet]
  set partition_net [$partition_pin getNet]
  set port [$block findBTerm "scan_out\[$index\]"]
  foreach iterm [$head_net getITerms] {
    $iterm disconnect
    $iterm connect $partition_net
  }
  $port disconnect
  # The partition's net keeps the port's name once the port leaves it,
  # and the netlist writer then gives the port two drivers (run R16).
  if {[$partition_net getName] eq [$port getName]} {
    $partition_net rename "partition_scan_out_$index"
  }
  odb::dbBTerm_destroy $head
  odb::dbBTerm_destroy $tail
  $port connect $tail_net
  foreach chain [[$block getDft] getScanChains] {
    if {[$chain getName] eq "chain_$index"} {
      $chain setScanIn $partition_pin
      $chain setScanOut $port
    }
  }
  puts "chain $index runs from [[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName] to scan_out\[$index\]"
}

write_db $build_dir/scan.odb

# ==============================================================
# readback.tcl  delivered views read back, clock at port registers
# ==============================================================

# The delivered netlist, Liberty, SDC and nominal SPEF of one level
# are read as an integrator reads them. Each data port then gives the
# clock latency at the register on its worst path.
foreach file $::env(READBACK_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_DESIGN)
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READBACK_SPEF)

set report [open $::env(READBACK_REPORT) w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in {VDD VSS}} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
  }
  foreach end $ends {
    set clock [$end target_clk]
    if {$clock eq "NULL"} {
      continue
    }

    # An output's register is timed as an endpoint of its own, which
    # gives the clock delay at its clock pin
    if {$direction ne "input"} {
      set start [[[$end path] start_path] pin]
      if {[$start is_top_level_port]} {
        continue
      }
      set end [lindex [find_timing_paths -to [get_pins -of_objects [$start instance] -filter "direction == input"] \
        -path_delay max -group_path_count 1] 0]
      if {$end eq "" || ![$end is_check]} {
        continue
      }
    }
    puts $report [format "port %-28s %-6s %-8s %8.4f  %s" $name $direction [get_name $clock] \
      [sta::time_sta_ui [$end target_clk_delay]] [get_full_name [$end pin]]]
  }
}
close $report

# The corner's own SPEF is only read, to show that it parses
read_spef $::env(READBACK_OTHER_SPEF)
puts "READBACK DONE"

# ==============================================================
# scan_records.tcl  chain lengths from a database's scan records
# ==============================================================

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# --------------------------------------------------------------
# Chain records
# --------------------------------------------------------------
set chain_of {}
set lengths  {}
foreach chain [[$block getDft] getScanChains] {
  if {![regexp {^chain_([0-9]+)$} [$chain getName] -> index]} {
    error "scan chain record [$chain getName] has no index"
  }
  set bits 0
  foreach partition [$chain getScanPartitions] {
    foreach list [$partition getScanLists] {
      foreach scan_inst [$list getScanInsts] {
        set inst [$scan_inst getInst]
        if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
          error "chain $index records a cell that is not a scan flop"
        }
        if {[dict exists $chain_of [$inst getName]]} {
          error "[$inst getName] is recorded in chains [dict get $chain_of [$inst getName]] and $index"
        }
        dict set chain_of [$inst getName] $index
        incr bits [$scan_inst getBits]
      }
    }
  }
  if {$bits == 0} {
    error "chain $index has no recorded bits"
  }
  dict set lengths $index $bits
}
if {[dict size $lengths] == 0} {
  error "no scan chain records in $::env(NETLIST_DB)"
}

# A functional ECO's scan segment (flow/eco/apply.tcl) is listed beside
# the records: its chain, its length and the flop it follows, then its
# flops. The flop it follows must be on that chain's record.
if {[info exists ::env(SCAN_INSERTS)] && $::env(SCAN_INSERTS) ne ""} {
  set insert_file [open $::env(SCAN_INSERTS)]
  set insert_lines [split [string trim [read $insert_file]] "\n"]
  close $insert_file
  # Split on spaces, since the names hold backslashes that list parsing drops
  lassign [regexp -all -inline {\S+} [lindex $insert_lines 0]] insert_chain insert_count insert_after
  if {![regexp {^chain_([0-9]+)$} $insert_chain -> index] || ![dict exists $lengths $index]} {
    error "$::env(SCAN_INSERTS) names no recorded chain"
  }
  if {![dict exists $chain_of $insert_after] || [dict get $chain_of $insert_after] != $index} {
    error "$::env(SCAN_INSERTS): $insert_after is not on $insert_chain"
  }
  set members [lrange $insert_lines 1 end]
  if {[llength $members] != $insert_count} {
    error "$::env(SCAN_INSERTS) lists [llength $members] flops for $insert_count"
  }
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
      error "$::env(SCAN_INSERTS) lists $name, which is not a scan flop"
    }
    if {[dict exists $chain_of $name]} {
      error "$name is on a chain record and in $::env(SCAN_INSERTS)"
    }
    dict set chain_of $name $index
  }
  dict incr lengths $index $insert_count
}

# Every scan flop of the netlist must be on a record
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chain_of [$inst getName]]} {
    error "scan flop [$inst getName] is on no chain record"
  }
}

# --------------------------------------------------------------
# Partition outputs at the chain heads
# --------------------------------------------------------------
# A top chain continues from the partition whose scan output drives its
# first flop. The head is traced forward from that output through the
# buffers that hold repair may have added. Antenna diodes on the way
# are no loads.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc buffer_output {inst} {
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$inputs == 1 && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    return $output
  }
  return NULL
}

set previous {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [[$pin getMTerm] getName] -> pin_index]} continue
    if {[$pin getNet] eq "NULL"} continue
    set loads [single_load [$pin getNet]]
    while {[llength $loads] == 1 && [set through [buffer_output [[lindex $loads 0] getInst]]] ne "NULL"} {
      set loads [single_load [$through getNet]]
    }
    if {[llength $loads] != 1} {
      error "[$inst getName]/[[$pin getMTerm] getName] drives [llength $loads] loads, not one scan flop"
    }
    set head [lindex $loads 0]
    set head_name [[$head getInst] getName]
    if {[[$head getMTerm] getName] ne "SCD" || ![dict exists $chain_of $head_name]} {
      error "[$inst getName]/[[$pin getMTerm] getName] does not drive the scan input of a recorded scan flop"
    }
    set index [dict get $chain_of $head_name]
    if {[dict exists $previous $index]} {
      error "chain $index follows two partition scan outputs"
    }
    dict set previous $index "[$inst getName] $pin_index"
  }
}

# --------------------------------------------------------------
# Record file
# --------------------------------------------------------------
set record_file [open $::env(RECORD_FILE) w]
foreach index [lsort -integer [dict keys $lengths]] {
  set line "chain $index bits [dict get $lengths $index]"
  if {[dict exists $previous $index]} {
    append line " follows [dict get $previous $index]"
  }
  puts $record_file $line
  puts $line
}
close $record_file

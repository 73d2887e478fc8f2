# ==============================================================
# netlist_dump.tcl  cells, pins and nets of a database as text
# ==============================================================

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  puts $out "T [$bterm getName] [$bterm getIoType] [$net getName]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [$master getName]]} continue
  lassign [$inst getLocation] x y
  puts $out "I [$inst getName] [$master getName] [$master isBlock] $x $y [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    puts $out "P [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
  }
}
close $out

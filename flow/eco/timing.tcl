# ==============================================================
# timing.tcl  extracted timing of every mode of a routed top
# ==============================================================

source [file join [file dirname [info script]] .. rasterizer session.tcl]
set ::clock_tree_built 1
read_db $::env(TIMING_DB)
set summary [open $::env(TIMING_SUMMARY) w]

foreach mode {func shift capture mbist} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc $top_dir/$mode.sdc
  source $platform_dir/setRC.tcl
  read_corner_spefs $::env(TIMING_SPEF)
  set line [format "%-8s" $mode]
  foreach corner {slow fast} {
    append line [format "  %s setup %7.3f hold %7.3f" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  puts $summary $line
  puts $line
}
close $summary

# ==============================================================
# final.tcl  final database, DEF, netlist and routed timing
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
set ::clock_tree_built 1
# The second ECO round's database, unless another is named
if {[info exists ::env(FINAL_INPUT)]} {
  open_stage $::env(FINAL_INPUT)
} else {
  open_stage $build_dir/eco2.odb
}

# --------------------------------------------------------------
# Final views
# --------------------------------------------------------------
# The database and DEF are written ahead of extraction, which
# drops the router's patches.
set final_dir $build_dir/final
file mkdir $final_dir
write_db  $final_dir/final.odb
write_def $final_dir/final.def

set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $final_dir/final.v

# --------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------
# The kit has one extraction model. Each corner reads a copy scaled
# as sign-off scales it (session.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_corner_spefs $final_dir/final.spef
read_corner_spefs $final_dir/final.spef

set summary $report_dir/final_summary.txt
set summary_file [open $summary w]
foreach corner {slow fast} {
  puts $summary_file [format "%-5s setup %7.3f  tns %8.3f  hold %7.3f  hold tns %8.3f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $summary_file
tee -file $summary -append -quiet {report_clock_skew}
tee -file $summary -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $summary -append -quiet {report_design_area}

set timing_report $report_dir/final_timing.txt
tee -file $timing_report -quiet {
  report_checks -path_delay max -corner slow -group_path_count 10 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded
}
tee -file $timing_report -append -quiet {
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded
}
tee -file $timing_report -append -quiet {
  report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded
}

# ==============================================================
# scan.tcl  scan flop replacement and chain stitching
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
open_stage $build_dir/floorplan.odb
set block [ord::get_db_block]

# --------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------
# The RTL passes scan_in straight to scan_out. Each scan_out is cut
# loose, and the stitcher then ends a chain on it.
foreach port [get_ports scan_out*] {
  [$block findBTerm [get_full_name $port]] disconnect
}

# --------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------
# scan_replace runs ahead of the power grid, since it stops on a
# database that has one on this kit.
set_dft_config -max_chains 2 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
report_dft_config
scan_replace

# --------------------------------------------------------------
# Chains
# --------------------------------------------------------------
# A first placement, for wirelength alone, gives the stitcher the
# locations it orders the chains by.
global_placement -skip_io -density 0.65
tee -file $report_dir/scan_chains.txt -quiet {report_dft_plan -verbose}
execute_dft_plan

# --------------------------------------------------------------
# Chain ends
# --------------------------------------------------------------
# A chain must not end on the first stage of a synchronizer
# (first_stage in chains.tcl). Such a cell trades places with the one
# before it.
source [file join [file dirname [info script]] chains.tcl]

foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_full_name $port]]
  while {1} {
    set last [[[$bterm getNet] getFirstOutput] getInst]
    if {![first_stage $last]} break
    set before_net [[$last findITerm SCD] getNet]
    set before [[$before_net getFirstOutput] getInst]
    puts "chain end [$last getName] moved ahead of [$before getName]"
    set chain_in [[$before findITerm SCD] getNet]
    set last_out [[$last findITerm Q] getNet]
    [$before findITerm SCD] disconnect
    [$last findITerm SCD] disconnect
    [$last findITerm SCD] connect $chain_in
    [$before findITerm SCD] connect $last_out
    $bterm disconnect
    $bterm connect $before_net
  }
}

write_db $build_dir/scan.odb

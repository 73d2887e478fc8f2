# ==============================================================
# shift.sdc  scan shift mode constraints of the raster partition
# ==============================================================

# --------------------------------------------------------------
# Clock tck, carried by port clk_smp
# --------------------------------------------------------------
create_clock -name tck -period 50.0 [get_ports clk_smp]
set_clock_uncertainty -setup 1.50 [get_clocks tck]
set_clock_uncertainty -hold  0.05 [get_clocks tck]

# Mode: scan chains shifting and capturing. scan_en is left free and
# timed, because the partition has no capture mode of its own and the
# tester lowers scan_en for the capture pulse.
set_case_analysis 1 [get_ports test_mode]

# Mode: the tester holds the reset released while it shifts, and
# test_mode routes the port straight to every register
set_case_analysis 1 [get_ports rst_smp_n]

# --------------------------------------------------------------
# Port environment
# --------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# --------------------------------------------------------------
# Variation and design rules
# --------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
set_max_fanout 8 [current_design]

# --------------------------------------------------------------
# Port budgets against tck
# --------------------------------------------------------------
# The partition keeps 5 ns of the tck period on a port path. That is
# its 3 ns functional budget plus the 1.2 ns by which the tck setup
# uncertainty exceeds that of clk_smp, so a port path that meets
# timing in func also meets it in shift.
source /opt/signoff/sdc.tcl
set inside_ns  5.0
set outside_ns [expr {50.0 - $inside_ns}]
set timed_inputs [get_ports -filter "direction == input" {seg_* drain_* cfg_* bist_* scan_in*}]
set timed_outputs [all_outputs]

set_input_delay  {*}[at_mean_arrival tck] -max $outside_ns $timed_inputs
set_input_delay  {*}[at_mean_arrival tck] -min 0.0 $timed_inputs

# scan_en reaches every scan flop and clock gate of the partition, and
# of the 25 ns that its chip budget leaves inside, 15 ns go to the
# partition and 10 ns to the top's wiring across the die.
set scan_enable_inside_ns 15.0
set_input_delay {*}[at_mean_arrival tck] -max [expr {50.0 - $scan_enable_inside_ns}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival tck] -min 0.0 [get_ports scan_en]
set_output_delay {*}[at_mean_arrival tck] -max $outside_ns $timed_outputs
set_output_delay {*}[at_mean_arrival tck] -min 0.0 $timed_outputs

# ==============================================================
# func.sdc  functional mode constraints of the rasterizer top
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

create_clock -name clk_smp -period 10 [get_ports clk_smp]
set_clock_uncertainty -setup 0.3  [get_clocks clk_smp]
set_clock_uncertainty -hold  0.05 [get_clocks clk_smp]

create_clock -name hclk -period 20 [get_ports hclk]
set_clock_uncertainty -setup 0.6  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

create_clock -name tck -period 50 [get_ports tck]
set_clock_uncertainty -setup 1.5  [get_clocks tck]
set_clock_uncertainty -hold  0.05 [get_clocks tck]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# Functional clocks at both test clock muxes, scan multiplexers on their data inputs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs carry nothing outside scan and are held low
set_case_analysis 0 [get_ports {scan_in[*]}]

# check_setup lists a register's clocks without case analysis, so the test clock inputs of the
# muxes are also cut, which keeps tck off the functional registers in its report as in timing
set_disable_timing -from A1 -to X [get_cells -filter "ref_name == sg13g2_mux2_2" u_clock_mux_*]

# --------------------------------------------------------------
# Port environment
# --------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
# clk_smp: samples and readout
# --------------------------------------------------------------

set smp_arrival [at_mean_arrival clk_smp]
set sample_inputs [get_ports {adc_sample[*] adc_trigger}]
set_input_delay  {*}$smp_arrival -max 4.0 $sample_inputs
set_input_delay  {*}$smp_arrival -min 0.0 $sample_inputs
set_input_delay  {*}$smp_arrival -max 4.5 [get_ports readout_ready]
set_input_delay  {*}$smp_arrival -min 0.0 [get_ports readout_ready]
set readout_outputs [get_ports {readout_data[*] readout_valid}]
set_output_delay {*}$smp_arrival -max 5.0 $readout_outputs
set_output_delay {*}$smp_arrival -min 0.0 $readout_outputs

# --------------------------------------------------------------
# hclk: AHB-Lite
# --------------------------------------------------------------

set ahb_arrival [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                           ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$ahb_arrival -max 9.0 $ahb_inputs
set_input_delay  {*}$ahb_arrival -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_arrival -max 8.0 $ahb_outputs
set_output_delay {*}$ahb_arrival -min 0.0 $ahb_outputs

# --------------------------------------------------------------
# tck: JTAG and scan
# --------------------------------------------------------------

# The tester drives on the falling edge of tck, half a period ahead of the sampling edge
set tck_arrival [at_mean_arrival tck]
set test_inputs [get_ports {tms tdi}]
set_input_delay  {*}$tck_arrival -max 25.0 $test_inputs
set_input_delay  {*}$tck_arrival -min 0.0  $test_inputs

set_output_delay {*}$tck_arrival -max 25.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tck_arrival -min 0.0  [get_ports {scan_out[*]}]

# tdo and its enable leave on the falling edge of tck and must be valid a quarter period before
# the next rising edge
set_output_delay {*}$tck_arrival -max 12.5 [get_ports {tdo tdo_enable}]
set_output_delay {*}$tck_arrival -min 0.0  [get_ports {tdo tdo_enable}]

# Scan outputs carry no data outside scan, and in this mode each follows a clk_smp register
set_false_path -to [get_ports {scan_out[*]}]

# --------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------

set_input_delay {*}$smp_arrival 0.0 [get_ports rst_smp_n]
set_input_delay {*}$ahb_arrival 0.0 [get_ports hresetn]
set_input_delay {*}$tck_arrival 0.0 [get_ports trst_n]

# Each reset is released through its own synchronizer, so only its arrival is bounded
set reset_inputs [get_ports {rst_smp_n hresetn trst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# --------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------

# Configuration handshake and status synchronizers, bounded to one clk_smp period
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]

# BIST control and status synchronizers between the TAP and the sequencer
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_smp]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks tck]

# --------------------------------------------------------------
# Derates
# --------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

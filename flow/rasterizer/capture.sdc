# ==============================================================
# capture.sdc  scan capture mode constraints of the rasterizer top
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

create_clock -name tck -period 50 [get_ports tck]
set_clock_uncertainty -setup 1.5  [get_clocks tck]
set_clock_uncertainty -hold  0.05 [get_clocks tck]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# tck at both test clock muxes. scan_en is left free, because the tester lowers it between the
# last shift pulse and the capture pulse, so its paths to the scan multiplexers and to the test
# enables of the clock gates are timed here, and the capture edge checks the functional paths
# between registers of the former clk_smp and hclk domains.
set_case_analysis 1 [get_ports test_mode]

# The tester holds the functional clocks low and pulses tck for the capture
set_case_analysis 0 [get_ports {clk_smp hclk}]

# --------------------------------------------------------------
# Port environment
# --------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
# tck: every port
# --------------------------------------------------------------

# The tester drives inputs on the falling edge of tck and strobes outputs on it, half a period
# from the sampling and launching edges
set tck_arrival [at_mean_arrival tck]
set test_inputs [get_ports {adc_sample[*] adc_trigger readout_ready
                            ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                            ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready
                            tms tdi scan_en scan_in[*]}]
set test_outputs [get_ports {readout_data[*] readout_valid
                             ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}]
set_input_delay  {*}$tck_arrival -max 25.0 $test_inputs
set_input_delay  {*}$tck_arrival -min 0.0  $test_inputs
set_output_delay {*}$tck_arrival -max 25.0 $test_outputs
set_output_delay {*}$tck_arrival -min 0.0  $test_outputs

# tdo and its enable leave on the falling edge of tck and must be valid a quarter period before
# the next rising edge
set_output_delay {*}$tck_arrival -max 12.5 [get_ports {tdo tdo_enable}]
set_output_delay {*}$tck_arrival -min 0.0  [get_ports {tdo tdo_enable}]

# --------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------

# With test_mode set the reset ports act straight on the registers. The tester drives them like
# any other input, on the falling edge of tck, so recovery and removal are timed at every register
# against tck.
# trst_n is held high: the TAP takes no part in scan, and its
# registers shift on the chains like any other.
set reset_inputs [get_ports {rst_smp_n hresetn}]
set_input_delay {*}$tck_arrival -max 25.0 $reset_inputs
set_input_delay {*}$tck_arrival -min 0.0  $reset_inputs
set_case_analysis 1 [get_ports trst_n]

# --------------------------------------------------------------
# Derates
# --------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

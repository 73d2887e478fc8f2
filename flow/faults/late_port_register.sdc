# ==============================================================
# late_port_register.sdc  partition with one port register late
# ==============================================================

source $::env(PORT_FAULT_BASE_SDC)

# Drain slice register clocked 0.6 ns after its leaf buffer
set late_pin [get_pins -of_objects [get_cells {u_drain_slice.main_data[7]$_DFFE_PP_}] -filter "direction == input && is_clock"]
set leaf_pin [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
set_assigned_delay -net -from $leaf_pin -to $late_pin 0.6

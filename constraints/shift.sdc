# Winterset-TXP scan shift mode

# Clocks
# The tester drives one clock into all four clock ports, so every register is on clk_scan.
create_clock -name clk_scan -period 5000.0 [get_ports {clk_core clk_host clk_mac clk_ahb}]

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 150.0 [get_clocks clk_scan]
set_clock_uncertainty -hold 10.0 [get_clocks clk_scan]

# Propagated clocks once the trees exist
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Shift is on in this mode: scan_en selects the scan inputs and holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Scan chains
set_input_delay {*}[at_mean_arrival clk_scan] -max 1000.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_scan] -max 1000.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, which the tester drives and samples on its own clock
set data_inputs [get_ports {host_* ahb_*} -filter "direction == input"]
set data_outputs [get_ports {host_* eth* ahb_*} -filter "direction == output"]
set_input_delay {*}[at_mean_arrival clk_scan] -max 1000.0 $data_inputs
set_input_delay {*}[at_mean_arrival clk_scan] -min 0.0 $data_inputs
set_output_delay {*}[at_mean_arrival clk_scan] -max 1000.0 $data_outputs
set_output_delay {*}[at_mean_arrival clk_scan] -min 0.0 $data_outputs

# Resets
# Each reset port is asynchronous and only enters the first stage of its own two-flop synchronizer.
# Its wire is bounded by one core period, and its hold check is cut because no edge relation exists.
# The core period is the grade's setting, as in the functional mode: CORE_PERIOD_PS, 888.9 where unset.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
  set core_period [expr {double($::env(CORE_PERIOD_PS))}]
} else {
  set core_period 888.9
}
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n rst_mac_n rst_ahb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n rst_mac_n rst_ahb_n}]

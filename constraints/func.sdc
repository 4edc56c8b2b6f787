# Winterset-TXP functional mode

# Core clock of the grade
# The core period in ps is the one setting of a speed grade: CORE_PERIOD_PS in the environment
# (signoff's mode vars, or the make rules of the grade). Unset, it is 888.9 (1.125 GHz), as in
# releases 1.0 and 1.1, and every figure below is what those releases were built with.
# The setup uncertainty is 3% of the period, rounded up to half a picosecond.
# A crossing's flush flag leads the pointer's clear by one core cycle, and a Gray pointer moves at
# most once a cycle. A grade's crossing bounds are half its period, which leaves the other half
# (375 ps at 0.750 ns) for the skew of the launching and of the capturing tree (80 ps each at
# most) and the synchronizer's capture window, so the flag arrives first and the pointer's bits
# stay within one step. Releases 1.0 and 1.1 were built with a bound of one period, which leaves
# the flag no margin by the constraint alone.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
  set core_period [expr {double($::env(CORE_PERIOD_PS))}]
  set crossing_bound [expr {0.5 * $core_period}]
} else {
  set core_period 888.9
  set crossing_bound $core_period
}
set core_setup_uncertainty [expr {ceil(0.06 * $core_period - 1e-6) / 2.0}]

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period 1000.0 [get_ports clk_host]
create_clock -name clk_mac -period 2560.0 [get_ports clk_mac]
create_clock -name clk_ahb -period 2000.0 [get_ports clk_ahb]

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 30.0 [get_clocks clk_host]
set_clock_uncertainty -setup 77.0 [get_clocks clk_mac]
set_clock_uncertainty -setup 60.0 [get_clocks clk_ahb]
set_clock_uncertainty -hold 10.0 [all_clocks]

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

# Scan shift is off in this mode: scan_en holds the scan flops and the clock gates' test enables at 0.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Host streams
set host_inputs [get_ports {host_rx_tdata[*] host_rx_tkeep[*] host_rx_tlast host_rx_tuser[*] host_rx_tvalid host_req_tready}]
set host_outputs [get_ports {host_rx_tready host_req_tdata[*] host_req_tvalid}]
set_input_delay {*}[at_mean_arrival clk_host] -max 450.0 $host_inputs
set_input_delay {*}[at_mean_arrival clk_host] -min 0.0 $host_inputs
set_output_delay {*}[at_mean_arrival clk_host] -max 450.0 $host_outputs
set_output_delay {*}[at_mean_arrival clk_host] -min 0.0 $host_outputs

# Ethernet egress
set eth_outputs [get_ports {eth0_* eth1_* eth2_* eth3_*}]
set_output_delay {*}[at_mean_arrival clk_mac] -max 1030.0 $eth_outputs
set_output_delay {*}[at_mean_arrival clk_mac] -min 0.0 $eth_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}[at_mean_arrival clk_ahb] -max 1100.0 $ahb_inputs
set_input_delay {*}[at_mean_arrival clk_ahb] -min 0.0 $ahb_inputs
set_output_delay {*}[at_mean_arrival clk_ahb] -max 1100.0 $ahb_outputs
set_output_delay {*}[at_mean_arrival clk_ahb] -min 0.0 $ahb_outputs

# Resets
# Each reset port is asynchronous and only enters the first stage of its own two-flop synchronizer.
# Its wire is bounded by one core period, and its hold check is cut because no edge relation exists.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n rst_mac_n rst_ahb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n rst_mac_n rst_ahb_n}]

# Scan ports
# The scan ports are static in this mode, so they are bounded like asynchronous pins and get no hold check.
set_max_delay 2000.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
# Same reason as above, for the chain outputs.
set_max_delay 2000.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Scan chain hops, host to MAC and MAC to AHB
# A chain leaves one domain through a lockup latch into the scan input of the next domain's flop,
# which scan_en keeps unselected in this mode, so the hop only needs a bound and no hold check.
set_max_delay 2000.0 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_mac]
# Same reason as above, for the hop from the MAC domain into the AHB domain.
set_max_delay 2000.0 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_ahb]

# Host crossing, host to core
# Inbound beats pass through the two-clock macros. Only Gray pointers (host crossing write side,
# request crossing read side) and reset status reach clk_core flops, each through a two-flop
# synchronizer. The crossing bound keeps the pointer bits within one Gray step of each
# other. Hold is cut because the clocks have no edge relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]

# Request crossing and host crossing, core to host
# Gray pointers and reset status enter synchronizers, and the request entries are read from flops
# that hold still until the synchronized write pointer has passed them. The crossing bound limits the skew.
# The scan chains' hop from the core domain into the host domain falls under this bound too.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

# Egress crossings, core to MAC
# The write pointer goes through synchronizers, and the control bits in flops are read only
# behind it, so they are stable when sampled. The crossing bound limits the skew.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]

# Egress crossings, MAC to core
# Read pointers and MAC reset status enter two-flop synchronizers. The crossing bound limits the skew.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]

# Register crossing, AHB to core
# The request level is synchronized, and address and write data stay stable while it is up
# (four-phase handshake). The crossing bound limits their arrival against the request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]

# Register crossing, core to AHB
# The acknowledge level is synchronized, and the read data stay stable while it is up.
# The crossing bound limits their arrival against the acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]

# Clock tree

source flow/settings.tcl
set_thread_count $threads

# Read the placement at the slow and the fast corner
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DIR)/$design.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the four trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -sink_clustering_buffer $clock_cluster_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the smaller trees at their roots until they arrive with the core tree
proc mean_insertion {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}
set block [ord::get_db_block]

# Each cell adds about one step, so the last one goes in only if it lands nearer the target.
set target [expr {[mean_insertion $clock_balance_reference] - $clock_balance_slack}]
foreach clock $clock_balance_clocks {
  set added 0
  set start [mean_insertion $clock]
  set step 20.0
  while {[mean_insertion $clock] + $step / 2 < $target} {
    set before [mean_insertion $clock]
    set root [[$block findBTerm $clock] getNet]
    insert_buffer -net [$root getName] -buffer_cell $clock_balance_cell -buffer_name ${clock}_delay -net_name ${clock}_delay
    estimate_parasitics -placement
    set step [expr {[mean_insertion $clock] - $before}]
    incr added
  }
  puts [format "cts: %s delayed by %d cells, mean insertion %.1f to %.1f ps against %.1f" $clock $added $start [mean_insertion $clock] $target]
}

# Read the constraints again, so that the port budgets count from the built trees
set clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# Repair setup; hold waits for the next stage, which sees both modes
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_wns
report_tns
report_worst_slack -min
foreach clock {clk_core clk_host clk_mac clk_ahb} {
  report_checks -path_delay max -path_group $clock -format slack_only
  report_checks -path_delay min -path_group $clock -format slack_only
  report_checks -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout} -digits 1 > $::env(OUT_DIR)/paths.$clock.rpt
}
report_design_area

write_db $::env(OUT_DIR)/$design.odb
write_def $::env(OUT_DIR)/$design.def

# Measure each tree at its registers without the derates, against the specification's 350 ps and 80 ps
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock {clk_core clk_host clk_mac clk_ahb} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "cts: %s %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $clock [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
puts "cts: written"

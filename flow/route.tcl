# Routing

source flow/settings.tcl
set_thread_count $threads

# Read the hold repair with both modes at both corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(IN_DIR)/$design.odb
source flow/modes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally, then repair on the routes
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# Route in detail, then repair on extracted wires, which ask for hold cells that the global routes did not
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -droute_end_iter $route_iterations
set_extraction_rules_file $platform_dir/rcx_patterns.rules
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args $hold_options \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(OUT_DIR)/drc.rpt -droute_end_iter $route_iterations]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "route: scene $scene"
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
}
report_design_area

write_db $::env(OUT_DIR)/$design.odb
write_def $::env(OUT_DIR)/$design.def
write_verilog $::env(OUT_DIR)/$design.v
puts "route: written"

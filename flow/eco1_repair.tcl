# ECO 1 repair

source flow/settings.tcl
source flow/eco1_settings.tcl
source flow/eco1_changes.tcl
set_thread_count $threads
set started [clock seconds]

# Read the routed change with both modes at both corners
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
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set cells [eco1_cells]
set wires [eco1_wires]

# Lock the cells that the change kept, so that only new and resized cells move
# Tie cells stay free: locked, they had the hold repair add a second tie beside each macro they feed.
set new [dict create]
foreach name [eco1_read_names $::env(IN_DIR)/new_cells.txt] {
  dict set new $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]
      && ![string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Repair limits, setup and hold on extracted wires, routing each round again
# Setup repair keeps to the cells of failing paths and leaves the logic and the cell positions as
# they are; by default it also sizes cells on paths that meet. Without -all_gains it takes no setup
# round where it judges the miss too far for new wires to pay.
repair_routed_timing -all_gains -setup_margin $setup_margin -hold_margin $hold_margin -hold_args $hold_options \
  -repair_args [list -few_cells -skip_pin_swap -skip_cell_moves] \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(OUT_DIR)/drc.rpt -droute_end_iter $route_iterations]
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Route again any net whose wires the check finds at fault
set faulty [eco1_wiring_faults]
if {[llength $faulty]} {
  puts "eco1_repair: [llength $faulty] nets with wiring faults routed again: $faulty"
  eco1_route_again eco1_repair $faulty $::env(OUT_DIR)/drc.rpt
}

# Count the faults left
detailed_route -check_only -output_drc $::env(OUT_DIR)/drc.rpt
set faults "[eco1_violations $::env(OUT_DIR)/drc.rpt] routing violations, [llength [eco1_wiring_faults]] nets with wiring faults"
puts "eco1_repair: $faults"

write_db $::env(OUT_DIR)/$design.odb
eco1_figures eco1_repair $started $cells $wires [list $faults]
puts "eco1_repair: written"

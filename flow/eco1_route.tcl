# ECO 1 routing

source flow/settings.tcl
source flow/eco1_settings.tcl
source flow/eco1_changes.tcl
set_thread_count $threads
set started [clock seconds]

# Read the placed change with both modes at both corners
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
set cells [eco1_cells]
set wires [eco1_wires]

# Take the wires off the touched nets and route them again
set touched [eco1_read_names $::env(IN_DIR)/touched_nets.txt]
puts "eco1_route: [llength $touched] nets routed again"
eco1_route_again eco1_route $touched $::env(OUT_DIR)/drc.rpt

# Route again any net whose wires the check finds at fault
set faulty [eco1_wiring_faults]
if {[llength $faulty]} {
  puts "eco1_route: [llength $faulty] nets with wiring faults routed again: $faulty"
  eco1_route_again eco1_route $faulty $::env(OUT_DIR)/drc.rpt
}
set faults "[eco1_violations $::env(OUT_DIR)/drc.rpt] routing violations, [llength [eco1_wiring_faults]] nets with wiring faults"
puts "eco1_route: $faults"

write_db $::env(OUT_DIR)/$design.odb
write_def $::env(OUT_DIR)/$design.def
file copy -force $::env(IN_DIR)/new_cells.txt $::env(OUT_DIR)/new_cells.txt
eco1_figures eco1_route $started $cells $wires [list "[llength $touched] nets touched" $faults]
puts "eco1_route: written"

# Engineering change on the routed design

source flow/settings.tcl
set_thread_count $threads

# Read the routed design with both modes at both corners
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
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Note where every cell stands, to find the nets that the change touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Apply the change: an edit script of the eco folder, else a repair round on the extracted wires
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  puts "eco: edits from $::env(ECO_EDITS)"
  source $::env(ECO_EDITS)
} else {
  puts "eco: repair round"
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement

# Take the wires off every net of a cell that is new, moved or changed, so that the router joins them again
set touched {}
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -droute_end_iter $route_iterations

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "eco: scene $scene"
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
}

write_db $::env(OUT_DIR)/$design.odb
write_def $::env(OUT_DIR)/$design.def
write_verilog $::env(OUT_DIR)/$design.v
puts "eco: written"

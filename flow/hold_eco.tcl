# Hold ECO on the trimmed routed database: the shift mode at the fast corner, one mode in one session
#
# The route stage repairs hold with both modes at the slow and the fast corner in one session. The
# shift mode's port budgets count from the trees' mean arrival, and there the host input ports
# read hold slack that the trim's own measurement (one mode and corner a session) and the sign-off
# command read several ps lower: on the compact derivative's first full layout, 29 ends from host
# input ports missed hold in shift at FF by up to 1.1 ps, and every other mode and corner met it.
# A session with both modes at the fast corner read thousands of scan hops as missing by up to
# 55 ps, which neither the trim nor the sign-off command sees, so this stage reads the shift mode
# alone, as the trim's measurement does, mends every end that misses the hold margin, and routes
# the touched nets again.

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $fast_libs {
  read_liberty $lib
}
read_db $::env(IN_DIR)/$design.odb
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# The shift mode at the fast corner, its constraints read once the wires are known
set clock_tree_built 1
read_sdc $shift_sdc
puts "hold_eco: before, shift at FF"
report_checks -path_delay min -format end -group_path_count 1

# Note where every cell stands, to find the nets that the change touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set cells_before [llength [$block getInsts]]

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_options
detailed_placement

# Take the wires off every net of a cell that is new, moved or changed, so that the router joins them again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  incr changed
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
puts "hold_eco: $changed cells new, moved or changed, [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -droute_end_iter $route_iterations

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "hold_eco: after, shift at FF"
report_checks -path_delay min -format end -group_path_count 1
write_db $::env(OUT_DIR)/$design.odb
write_def $::env(OUT_DIR)/$design.def
write_verilog $::env(OUT_DIR)/$design.v
puts "hold_eco: written"

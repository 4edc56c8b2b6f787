# ECO 2 fill and reports

source flow/settings.tcl
source flow/eco2_settings.tcl
source flow/eco1_changes.tcl
set_thread_count $threads
set started [clock seconds]
eco2_read $::env(IN_DIR)/$design.odb
source $platform_dir/setRC.tcl
set scenes [eco2_scenes]
set cells [eco1_cells]
set wires [eco1_wires]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count the routing faults among the fill
detailed_route -check_only -output_drc $::env(OUT_DIR)/drc.rpt
set violations [eco1_violations $::env(OUT_DIR)/drc.rpt]
set faults [llength [eco1_wiring_faults]]
set others [list "$violations routing violations, $faults nets with wiring faults"]
puts "eco2_fill: [lindex $others end]"

# Report each scene on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene $scenes {
  set figures {}
  foreach {check min_max option} {setup max -max_delay hold min -min_delay} {
    set slack [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] $min_max] 1]
    tee -quiet -variable violators [list report_check_types -scenes $scene -violators $option -format end]
    set failing [regexp -all {VIOLATED} $violators]
    if {$slack < 0 && !$failing} {
      error "eco2_fill: $scene misses $check by $slack ps, but the report of failing ends lists none"
    }
    lappend figures "worst $check $slack ps, $failing failing"
  }
  lappend others "$scene: [join $figures {; }]"
  puts "eco2_fill: [lindex $others end]"
}

# Report the stages' own paths
set stages [get_cells [eco1_read_names $::env(IN_DIR)/../swap/sync_stages.txt]]
set left [eco2_hold_pins $scenes $stages $eco2_hold_margin]
lappend others "[dict size $left] pins on the stages' paths under $eco2_hold_margin ps of hold"
puts "eco2_fill: [lindex $others end]"
report_design_area

write_db $::env(OUT_DIR)/$design.odb
write_def $::env(OUT_DIR)/$design.def
write_verilog $::env(OUT_DIR)/$design.v
eco1_figures eco2_fill $started $cells $wires $others
if {$violations || $faults} {
  error "eco2_fill: $violations routing violations and $faults nets with wiring faults left"
}
puts "eco2_fill: written"

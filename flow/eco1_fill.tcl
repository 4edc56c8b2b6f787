# ECO 1 fill and reports

source flow/settings.tcl
source flow/eco1_settings.tcl
source flow/eco1_changes.tcl
set_thread_count $threads
set started [clock seconds]

# Read the repaired change with both modes at both corners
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
puts "eco1_fill: $violations routing violations, $faults nets with wiring faults"

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "eco1_fill: scene $scene"
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
}
set others [list "$violations routing violations, $faults nets with wiring faults"]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set figures {}
  foreach {check min_max option} {setup max -max_delay hold min -min_delay} {
    set slack [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] $min_max] 1]
    tee -quiet -variable violators [list report_check_types -scenes $scene -violators $option -format end]
    set failing [regexp -all {VIOLATED} $violators]
    if {$slack < 0 && !$failing} {
      error "eco1_fill: $scene misses $check by $slack ps, but the report of failing ends lists none"
    }
    lappend figures "worst $check $slack ps, $failing failing"
  }
  lappend others "$scene: [join $figures {; }]"
  puts "eco1_fill: [lindex $others end]"
}
report_design_area

# Measure the slew at the new scan enable pins, with the case analysis on scan_en lifted
# The timer gives a constant net no slew, and the new enable buffers are sized here only.
set_scene shift_slow
unset_case_analysis [get_ports scan_en]
set worst 0
foreach name [eco1_read_names $::env(NEW_CELLS)] {
  set pin [get_pins -quiet $name/SE]
  if {[llength $pin] && [get_property $pin slew_max] > $worst} {
    set worst [get_property $pin slew_max]
    set worst_pin [get_full_name $pin]
  }
}
set_case_analysis 1 [get_ports scan_en]
lappend others [format "scan enable slew at new pins at most %.1f ps (%s), limit %.1f ps" $worst $worst_pin $slew_limit]
puts "eco1_fill: [lindex $others end]"
if {$worst > $slew_limit - $trim_slew_margin} {
  error "eco1_fill: scan enable slew of $worst ps at $worst_pin is within $trim_slew_margin ps of the limit"
}

# Measure the clock slew at the new registers and clock gates
foreach scene {func_slow func_fast} {
  set_scene $scene
  set worst 0
  foreach name [eco1_read_names $::env(NEW_CELLS)] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] && [get_property $pin slew_max] > $worst} {
      set worst [get_property $pin slew_max]
      set worst_pin [get_full_name $pin]
    }
  }
  lappend others [format "%s: clock slew at new sinks at most %.1f ps (%s)" $scene $worst $worst_pin]
  puts "eco1_fill: [lindex $others end]"
}

# Measure the core tree at its registers without the derates, as the tree stage does
set_scene func_slow
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set arrivals {}
foreach pin [all_registers -clock $eco_clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
lappend others [format "%s %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $eco_clock [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
puts "eco1_fill: [lindex $others end]"

write_db $::env(OUT_DIR)/$design.odb
write_def $::env(OUT_DIR)/$design.def
write_verilog $::env(OUT_DIR)/$design.v
eco1_figures eco1_fill $started $cells $wires $others
if {$violations || $faults} {
  error "eco1_fill: $violations routing violations and $faults nets with wiring faults left"
}
puts "eco1_fill: written"

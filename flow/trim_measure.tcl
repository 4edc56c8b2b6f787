# Hold buffer slacks for the trim

source flow/settings.tcl
set_thread_count $threads
set mode $::env(MODE)
set corner $::env(CORNER)

# Read the routed design in one mode at one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner] {
  read_liberty $lib
}
read_db $::env(IN_DIR)/$design.odb
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Read the constraints once the wires are known, since the port budgets count from the trees' arrivals
set clock_tree_built 1
read_sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]

proc earliest {pin} {
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  expr {min($rise, $fall)}
}

# Write each hold buffer's driver, delay and worst hold slack through its output
set out [open $::env(OUT_DIR)/slack.${mode}_$corner.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set driver ""
  foreach pin [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
    set driver [get_name [get_cells -of_objects $pin]]
  }
  if {$driver eq ""} {
    set driver [get_name [get_ports -of_objects [get_nets -of_objects $input]]]
  }
  # Write no figure where no timed path runs through the buffer in this mode
  if {[catch {format "%.2f %.2f" [expr {[earliest $output] - [earliest $input]}] [get_property $output slack_min]} figures]} {
    set figures "untimed untimed"
  }
  puts $out "$name $driver $figures"
  incr count
}
close $out
puts "trim_measure: $mode $corner, $count hold buffers"

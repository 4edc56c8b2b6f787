# Hold in both modes

source flow/settings.tcl
set_thread_count $threads

# Read the clock tree with both modes at both corners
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
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Hold cells against the cell area, as the repair names them
proc hold_share {} {
  set cells 0.0
  set hold 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDefUnits], 2)}]
    set cells [expr {$cells + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  format "%d hold cells, %.1f of %.1f um2 (%.1f%%)" $count $hold $cells [expr {100.0 * $hold / $cells}]
}
puts "hold: before, [hold_share]"

# Repair hold in every scene
# The shift mode drives all four trees from one clock, so paths between trees and the scan hops need hold cells that the functional mode never asks for.
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement -verbose
global_connect

# Report
puts "hold: after, [hold_share]"
estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "hold: scene $scene"
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
}

write_db $::env(OUT_DIR)/$design.odb
write_def $::env(OUT_DIR)/$design.def
puts "hold: written"

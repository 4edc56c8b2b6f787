# Global placement

source flow/settings.tcl
set_thread_count $threads

# Read the scan stage
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(IN_DIR)/$design.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for wire length and timing
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad_global -pad_right $place_pad_global

# Report
estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $::env(OUT_DIR)/$design.odb
write_verilog $::env(OUT_DIR)/$design.v
puts "place_global: written"

# Hand-off views

source flow/settings.tcl
set_thread_count $threads
set out_dir $::env(OUT_DIR)
set view $::env(VIEW)

# Read the routed design at the corner of this view
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set corner_libs [dict create abstract $slow_libs ss $slow_libs tt $typical_libs ff $fast_libs]
foreach lib [dict get $corner_libs $view] {
  read_liberty $lib
}
read_db $::env(IN_DIR)/$design.odb
set clock_tree_built 1

if {$view eq "abstract"} {
  # Write the abstract, the extracted wires and each mode's constraints
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$design.spef
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  define_scene func_slow -mode func -liberty $slow_libs
  define_scene shift_slow -mode shift -liberty $slow_libs
  write_sdc -mode func $out_dir/$design.func.sdc
  write_sdc -mode shift $out_dir/$design.shift.sdc
  puts "views: abstract, wires and constraints written"
} else {
  # One corner a session, so the model holds only this corner's delays.
  # The driving cell is left out, so that the chip's own driver is not counted twice.
  read_sdc $::env(MODEL_SDC)
  read_spef $out_dir/$design.spef
  write_timing_model -library_name ${design}_$view $out_dir/${design}_$view.lib
  puts "views: timing model at $view written"
}

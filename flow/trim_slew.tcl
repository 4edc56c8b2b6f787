# Scan enable slew for the trim

source flow/settings.tcl
set_thread_count $threads

# Read the routed design at the slow corner in the functional mode
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(IN_DIR)/$design.odb
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Time scan_en as a signal, since both modes hold it constant and a constant net has no slew
set clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]

# Write each driver in the scan enable tree whose net comes within the margin of a slew limit
set out [open $::env(OUT_DIR)/slew.txt w]
set count 0
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max] / $slew_limit)}]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {$driver ne "" && $worst > 1.0 - $trim_slew_margin / 100.0} {
    puts $out [format "%s %.3f" $driver $worst]
    incr count
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
close $out
puts "trim_slew: $count drivers of the scan enable tree within $trim_slew_margin% of a slew limit"

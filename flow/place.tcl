# Detailed placement

source flow/settings.tcl
set_thread_count $threads

# Read the stitched design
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

# Swap the clock gates to the clock tree's threshold flavour, ahead of the scan enable tree
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$clock_gate_flavour]
    incr swapped
  }
}
puts "place: $swapped clock gates swapped to ${clock_gate_flavour}VT"

# Buffer the ports and mend slew, capacitance and fanout
# The case analysis on scan_en is lifted meanwhile, since the timer gives a constant net no
# slew, and the scan enable tree would otherwise be sized for its load alone.
estimate_parasitics -placement
buffer_ports -buffer_cell $buffer_cell
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
global_connect

# Swap the synchronizers' flops to the grade's flavour, and keep repair off them
# The swap comes after the ports are buffered, which a flop that repair must not touch would stop.
# Metastability resolves faster in a lower threshold flavour, and each synchronizer's mean time
# between failures grows exponentially with that speed.
if {$sync_flavour ne ""} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|\.)(u_sync_[a-z_]+|u_rst_[a-z]+)\.stage[12]_q} [$inst getName]]} continue
    if {[regexp {^(SDFHx[0-9]+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> size]} {
      $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$sync_flavour]
      $inst setDoNotTouch 1
      incr swapped
    }
  }
  puts "place: $swapped synchronizer flops swapped to ${sync_flavour}VT"
}

# Legalize
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement

# Repair setup on ideal clocks, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Mend slew once more on the legal placement, with the scan enable tree seen as before
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Keep the scan enable tree as it stands
# Later repairs time scan_en as a constant, so they would load the tree's nets without seeing their slew.
set tree_nets 0
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  $net setDoNotTouch 1
  incr tree_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "place: scan enable tree of $tree_nets nets kept"

# Mirror cells toward their nets and check the placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_wns
report_tns
foreach clock {clk_core clk_host clk_mac clk_ahb} {
  report_checks -path_delay max -path_group $clock -format slack_only
  report_checks -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout} -digits 1 > $::env(OUT_DIR)/paths.$clock.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT_DIR)/$design.odb
write_def $::env(OUT_DIR)/$design.def
write_verilog $::env(OUT_DIR)/$design.v
puts "place: written"

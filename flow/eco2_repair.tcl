# ECO 2 hold repair

source flow/settings.tcl
source flow/eco2_settings.tcl
source flow/eco1_changes.tcl
set_thread_count $threads
set started [clock seconds]
eco2_read $::env(IN_DIR)/$design.odb
source $platform_dir/setRC.tcl
set scenes [eco2_scenes]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set cells [eco1_cells]
set wires [eco1_wires]
set stages [get_cells [eco1_read_names $::env(IN_DIR)/sync_stages.txt]]

# Free the stages' pins for hold cells; the stages themselves never change here
foreach inst [eco2_sync_insts] {
  $inst setDoNotTouch 0
}

# Take out the fill, which the new cells need room in
remove_fillers

# Fix every cell of the release in place, so that only new cells take free sites
set release [eco1_load $::env(RELEASE_NOTES)/release_cells.txt]
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Mend hold round by round: a cell on each pin that misses, a larger one where a cell already
# stands and the pin still misses, then legalize, route the changed nets and extract again
set new {}
set causes [dict create]
set others {}
for {set round 1} {$round <= $eco2_rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set pins [eco2_hold_pins $scenes $stages $eco2_hold_margin]
  puts "eco2_repair: round $round, [dict size $pins] pins under $eco2_hold_margin ps of hold"
  if {![dict size $pins]} break
  set notes_cells [eco1_cells]
  set notes_pins [eco1_pins]
  set grown 0
  set added 0
  dict for {pin figures} $pins {
    lassign $figures slack cause scene start end
    puts [format "eco2_repair: round %d %s %.1f ps at %s (%s), %s to %s" $round $cause $slack $pin $scene $start $end]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    set driver_cell [expr {[llength $driver] ? [get_full_name [get_cells -of_objects $driver]] : ""}]

    # Grow a hold cell of this ECO that already drives the pin
    if {[lsearch -exact $new $driver_cell] >= 0} {
      set inst [$block findInst $driver_cell]
      set at [lsearch -exact $eco2_hold_cells [[$inst getMaster] getName]]
      if {$at + 1 < [llength $eco2_hold_cells]} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $eco2_hold_cells [expr {$at + 1}]]]
        incr grown
        continue
      }
    }

    # Put a new cell before the pin, the smallest whose delay covers the miss
    set need [expr {$eco2_hold_margin - $slack}]
    set master [lindex $eco2_hold_cells [expr {min(int($need / 12.0), [llength $eco2_hold_cells] - 1)}]]
    set location [[$block findITerm $pin] getAvgXY]
    set inst [insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name eco2_hold_$cause \
      -net_name eco2_hold_net -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]]]
    set name [get_full_name $inst]
    lappend new $name
    dict set causes $name $cause
    incr added
  }
  puts "eco2_repair: round $round, $added cells added, $grown grown"

  # Legalize the new cells among the fixed ones
  detailed_placement
  check_placement -verbose

  # Route the nets whose pins changed
  set touched [eco1_touched_nets $notes_cells $notes_pins]
  puts "eco2_repair: round $round, [llength $touched] nets routed again"
  eco1_route_again eco2_repair $touched $::env(OUT_DIR)/drc.rpt
  lappend others "round $round: [dict size $pins] pins under the margin, $added cells added, $grown grown, [llength $touched] nets routed again"
}

# Stop if hold still misses on the stages' paths
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set left [eco2_hold_pins $scenes $stages 0.0]
if {[dict size $left]} {
  dict for {pin figures} $left {
    puts "eco2_repair: still failing [lindex $figures 0] ps at $pin ([lindex $figures 2])"
  }
  error "eco2_repair: [dict size $left] pins still miss hold after $eco2_rounds rounds"
}

# Free the release's cells again, and keep repair off the stages
foreach inst [eco2_sync_insts] {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Route again any net whose wires the check finds at fault
set faulty [eco1_wiring_faults]
if {[llength $faulty]} {
  puts "eco2_repair: [llength $faulty] nets with wiring faults routed again: $faulty"
  eco1_route_again eco2_repair $faulty $::env(OUT_DIR)/drc.rpt
}

# Record the new cells by cause and master
set record [open $::env(OUT_DIR)/new_cells.tsv w]
puts $record "cell\tcause\tmaster"
set counts [dict create]
foreach name $new {
  set master [[[$block findInst $name] getMaster] getName]
  puts $record "$name\t[dict get $causes $name]\t$master"
  dict incr counts "[dict get $causes $name] $master"
}
close $record
eco1_write_names $new $::env(OUT_DIR)/new_cells.txt
lappend others "new cells by cause and master: $counts"
puts "eco2_repair: [lindex $others end]"

write_db $::env(OUT_DIR)/$design.odb
eco1_figures eco2_repair $started $cells $wires $others
puts "eco2_repair: written"

# Hold and scan enable trim on the routed design

source flow/settings.tcl
set_thread_count $threads

# Read the routed design with both modes at both corners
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
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Read each hold buffer's driver, delay and slack in every mode and corner
set driver [dict create]
set figures [dict create]
set scenes {}
foreach file [lsort [glob $::env(OUT_DIR)/slack.*.txt]] {
  set scene [string range [file rootname [file tail $file]] 6 end]
  lappend scenes $scene
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 4} {
      error "trim: unparsed line in $file: $line"
    }
    lassign $line name from delay slack
    dict set driver $name $from
    if {$delay ne "untimed"} {
      dict set figures $name $scene [list $delay $slack]
    }
  }
  close $channel
}
if {[llength $scenes] != 6} {
  error "trim: slacks of [llength $scenes] scenes, 6 expected"
}

# Order the buffers from the head of each chain to its tail
set loads [dict create]
dict for {name from} $driver {
  dict lappend loads $from $name
}
set order {}
set pending {}
dict for {name from} $driver {
  if {![dict exists $driver $from]} {
    lappend pending $name
  }
}
while {[llength $pending]} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  lappend order $name
  if {[dict exists $loads $name]} {
    lappend pending {*}[dict get $loads $name]
  }
}

# Choose the buffers whose removal keeps every scene above the margin
# A removal lowers every later arrival in its chain by the buffer's delay, so each buffer
# is judged with the delays of the removed buffers ahead of it, plus a guard for the new wire.
set removed {}
set taken [dict create]
foreach name $order {
  set from [dict get $driver $name]
  set ahead [expr {[dict exists $taken $from] ? [dict get $taken $from] : [dict create]}]
  set keep 0
  if {![dict exists $figures $name]} {
    set keep 1
  } else {
    dict for {scene pair} [dict get $figures $name] {
      lassign $pair delay slack
      set earlier [expr {[dict exists $ahead $scene] ? [dict get $ahead $scene] : 0.0}]
      if {$slack - $earlier - $delay < $hold_margin + $trim_guard} {
        set keep 1
        break
      }
    }
  }
  if {!$keep} {
    lappend removed $name
    dict for {scene pair} [dict get $figures $name] {
      set earlier [expr {[dict exists $ahead $scene] ? [dict get $ahead $scene] : 0.0}]
      dict set ahead $scene [expr {$earlier + [lindex $pair 0]}]
    }
  }
  dict set taken $name $ahead
}
puts "trim: [llength $removed] of [llength $order] hold buffers removed"

# Note where every cell stands, to find the nets that the change touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Remove them and join their loads to the drivers
remove_fillers
global_route -start_incremental
set joined {}
foreach name $removed {
  set output [[$block findInst $name] findITerm Y]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] ne [$output getInst]} {
      lappend joined [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}

# Double the drive of the scan enable tree's drivers that come near the slew limit
set channel [open $::env(OUT_DIR)/slew.txt]
set resized 0
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+) ([0-9.]+)$} $line -> name ratio]} {
    error "trim: unparsed line in slew.txt: $line"
  }
  set inst [$block findInst $name]
  if {![regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> kind drive flavour]} {
    error "trim: $name is a [[$inst getMaster] getName], not a buffer or inverter"
  }
  set choice ""
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp "^${kind}x(\[0-9\]+)f?_ASAP7_75t_${flavour}\$" [$master getName] -> size]
          && $size >= 2 * $drive && ($choice eq "" || $size < [lindex $choice 0])} {
        set choice [list $size $master]
      }
    }
  }
  if {$choice eq ""} {
    error "trim: no $kind of twice the drive of [[$inst getMaster] getName] for $name"
  }
  $inst setDoNotTouch 0
  $inst swapMaster [lindex $choice 1]
  $inst setDoNotTouch 1
  incr resized
}
close $channel
puts "trim: $resized scan enable drivers resized"
detailed_placement

# Take the wires off every joined net and every net of a cell that moved or changed
set nets [dict create]
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach pin $joined {
  set inst [$block findInst [lindex $pin 0]]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm [lindex $pin 1]] getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "trim: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -droute_end_iter $route_iterations

# Repair on extracted wires any end that the new wires took under the margin
set_extraction_rules_file $platform_dir/rcx_patterns.rules
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args $hold_options \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(OUT_DIR)/drc.rpt -droute_end_iter $route_iterations]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "trim: scene $scene"
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
}
report_design_area

write_db $::env(OUT_DIR)/$design.odb
write_def $::env(OUT_DIR)/$design.def
write_verilog $::env(OUT_DIR)/$design.v
puts "trim: written"

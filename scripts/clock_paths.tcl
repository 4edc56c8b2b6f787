# Clock tree paths at SS

source flow/settings.tcl
set_thread_count 1

# Check the inputs
foreach name {DATABASE STAGE CTS_LOG REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_paths: $name is not set"
  }
}
set clock [expr {[info exists ::env(CLOCK)] && $::env(CLOCK) ne "" ? $::env(CLOCK) : "clk_core"}]
set stage $::env(STAGE)
if {$stage ni {placed routed}} {
  error "clock_paths: STAGE must be placed or routed, not '$stage'"
}
set rules $platform_dir/rcx_patterns.rules
foreach path [concat [list $::env(DATABASE) $::env(CTS_LOG) $tech_lef $func_sdc $platform_dir/setRC.tcl $rules] \
                $cell_lefs $macro_lefs $slow_libs] {
  if {![file isfile $path]} {
    error "clock_paths: missing $path"
  }
}
set report [open $::env(REPORT) w]
proc put {args} {
  puts $::report [join $args "\t"]
}
put database $::env(DATABASE) $stage $clock

# Copy the tree builder's figures of the clock and the flow's own measure from the clock tree stage's log
set stream [open $::env(CTS_LOG)]
set lines [split [read $stream] "\n"]
close $stream
set built [lsearch -regexp $lines "CTS-0010\\\]  Clock net \"$clock\""]
set start [lsearch -regexp $lines "CTS-0098\\\] Clock net \"$clock\""]
set end [lsearch -regexp -start [expr {max($start, 0)}] $lines {CTS-0102\]}]
if {$built < 0 || $start < $built || $end < 0} {
  error "clock_paths: no tree summary of $clock (CTS-0010 to CTS-0102) in $::env(CTS_LOG)"
}
set summary {}
foreach line [lrange $lines $built $end] {
  if {[regexp {^\[INFO CTS-0(018|017|099|100|102)\]\s+(.*)$} $line -> code text]} {
    lappend summary $text
  }
}
set measured [lsearch -inline -regexp $lines "^cts: $clock \[0-9\]+ registers, insertion"]
if {[llength $summary] != 5} {
  error "clock_paths: the tree summary of $clock in $::env(CTS_LOG) has [llength $summary] of 5 lines"
}
if {$measured eq ""} {
  error "clock_paths: no measure of $clock at its registers (cts: $clock ... insertion) in $::env(CTS_LOG)"
}
foreach line [concat $summary [list $measured]] {
  put builder $line
}

# Read the layout at SS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
if {[string match *.def $::env(DATABASE)]} {
  read_def $::env(DATABASE)
} else {
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]
set units [$block getDefUnits]
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock_paths: no net on port $clock"
}

# Estimate the wires as the clock tree stage does before routing, and extract them after it
source $platform_dir/setRC.tcl
if {$stage eq "placed"} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  set spef [file rootname $::env(REPORT)].spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Time the propagated clocks without the derates, as the layout targets do
set clock_tree_built 1
read_sdc $func_sdc
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts "clock_paths: $::env(DATABASE) read, $stage wires"

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "clock_paths: no arrival at [get_full_name $pin]"
  }
  return $value
}

proc place_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

# Measure a net's span, half the perimeter of its pins' box
proc net_span {net} {
  set xs {}
  set ys {}
  foreach object [concat [lmap iterm [$net getITerms] { $iterm getInst }] [$net getBTerms]] {
    lassign [place_of $object] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "clock_paths: [$inst getName] drives no net"
}

proc sinks_of {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal] || [$iterm isClocked]} { set iterm } else continue }]
}

# Walk the tree from the port, one level a cell, through buffers, inverters and clock gates
set level_of [dict create]
set leaves {}
set nets [list [list [$port getNet] 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net level
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG|HB|CKINV)} [[$inst getMaster] getName]]} {
      dict set level_of [$inst getName] [expr {$level + 1}]
      lappend nets [list [[output_of $inst] getNet] [expr {$level + 1}]]
    } elseif {![[$inst getMaster] isBlock] && [$iterm isClocked]} {
      lappend leaves [list $inst $iterm $level]
    }
  }
}
if {![dict size $level_of] || ![llength $leaves]} {
  error "clock_paths: no tree or no registers behind port $clock"
}

# Count the tree's cells by master and level, with each level's arrival at its outputs
set counts [dict create]
set arrivals [dict create]
set depth 0
dict for {name level} $level_of {
  set inst [$block findInst $name]
  dict incr counts [[$inst getMaster] getName],$level
  dict lappend arrivals $level [arrival [get_pins $name/[[[output_of $inst] getMTerm] getName]]]
  set depth [expr {max($depth, $level)}]
}
set masters [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
set levels {}
for {set level 1} {$level <= $depth} {incr level} {
  lappend levels $level
}
put cells master {*}$levels total
foreach master $masters {
  set row {}
  foreach level $levels {
    lappend row [expr {[dict exists $counts $master,$level] ? [dict get $counts $master,$level] : 0}]
  }
  put cells $master {*}$row [tcl::mathop::+ {*}$row]
}
put level level cells "mean ps" "latest ps"
foreach level $levels {
  set values [dict get $arrivals $level]
  put level $level [llength $values] [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
    [format %.1f [tcl::mathfunc::max {*}$values]]
}
put depth $depth "registers at [join [lsort -integer -unique [lmap leaf $leaves { lindex $leaf 2 }]] {, }] cells from the port"

# List the trunk, the first three levels
put trunk level cell master "x um" "y um" fanout
foreach name [lsort [dict keys $level_of]] {
  set level [dict get $level_of $name]
  if {$level > 3} continue
  set inst [$block findInst $name]
  lassign [place_of $inst] x y
  put trunk $level $name [[$inst getMaster] getName] [format %.1f $x] [format %.1f $y] [sinks_of [[output_of $inst] getNet]]
}

# Find the latest register
set latest ""
set latest_arrival -1e30
set total 0.0
foreach leaf $leaves {
  lassign $leaf inst iterm
  set value [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
  set total [expr {$total + $value}]
  if {$value > $latest_arrival} {
    set latest_arrival $value
    set latest $leaf
  }
}
put registers [llength $leaves] [format "mean %.1f ps" [expr {$total / [llength $leaves]}]] [format "latest %.1f ps" $latest_arrival]
puts [format "clock_paths: %d registers on %s, latest at %.1f ps" [llength $leaves] $clock $latest_arrival]

# Trace the latest register back to the port
lassign $latest leaf_inst leaf_iterm
set leaf_pin [get_pins [$leaf_inst getName]/[[$leaf_iterm getMTerm] getName]]
set load_pin $leaf_pin
set load_inst $leaf_inst
set net [$leaf_iterm getNet]
set steps {}
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    if {[llength [$net getBTerms]] != 1} {
      error "clock_paths: net [$net getName] on the path has no driver"
    }
    set steps [linsert $steps 0 [list port $clock "" "" $net $load_inst $load_pin]]
    break
  }
  set inst [$driver getInst]
  set inputs {}
  set clocked {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$iterm isClocked]} {
      lappend clocked $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $clocked] == 1} {
    set input [lindex $clocked 0]
  } elseif {![llength $clocked] && [llength $inputs] == 1} {
    set input [lindex $inputs 0]
  } else {
    error "clock_paths: no single clock input on [$inst getName]"
  }
  set steps [linsert $steps 0 [list cell [$inst getName] $input $driver $net $load_inst $load_pin]]
  set load_pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
  set load_inst $inst
  set net [$input getNet]
  if {[llength $steps] > 40} {
    error "clock_paths: the path from [$leaf_inst getName] does not reach port $clock in 40 cells"
  }
}

# Report the path from the port, each cell's delay and the wire after it
put path level cell master "x um" "y um" fanout "net span um" "arrival ps" "cell ps" "wire ps"
set cell_total 0.0
set wire_total 0.0
set branch ""
set level 0
foreach step $steps {
  lassign $step kind name input output net load_inst load_pin
  if {$kind eq "port"} {
    set master port
    lassign [place_of $port] x y
    set out_arrival [arrival [sta::get_port_pin [get_ports $clock]]]
    set cell_delay $out_arrival
  } else {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    lassign [place_of $inst] x y
    set out_arrival [arrival [get_pins $name/[[$output getMTerm] getName]]]
    set cell_delay [expr {$out_arrival - [arrival [get_pins $name/[[$input getMTerm] getName]]]}]
  }
  set wire_delay [expr {[arrival $load_pin] - $out_arrival}]
  set cell_total [expr {$cell_total + $cell_delay}]
  set wire_total [expr {$wire_total + $wire_delay}]
  set fanout [sinks_of $net]
  if {$branch eq "" && $fanout > 1} {
    set branch [list $name $out_arrival]
  }
  put path $level $name $master [format %.1f $x] [format %.1f $y] $fanout [format %.1f [net_span $net]] \
    [format %.1f $out_arrival] [format %.1f $cell_delay] [format %.1f $wire_delay]
  incr level
}
lassign [place_of $leaf_inst] x y
put leaf [get_full_name $leaf_pin] [[$leaf_inst getMaster] getName] [format %.1f $x] [format %.1f $y] [format %.1f $latest_arrival]
put total [format "cells %.1f ps" $cell_total] [format "wires %.1f ps" $wire_total] [format "insertion %.1f ps" [expr {$cell_total + $wire_total}]]
if {$branch eq ""} {
  error "clock_paths: the path to [$leaf_inst getName] never branches"
}
put branch [lindex $branch 0] [format "%.1f ps at its output" [lindex $branch 1]] \
  [format "%.1f ps below it" [expr {$latest_arrival - [lindex $branch 1]}]]
put end
close $report
puts "clock_paths: written $::env(REPORT)"

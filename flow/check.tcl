# Stage checks for one mode

source flow/settings.tcl
set_thread_count $threads
set mode $::env(MODE)
set report_dir $::env(OUT_DIR)
set failures 0

# Read the stage
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(IN_DIR)/$design.odb
set block [ord::get_db_block]

# Record every pattern of the constraints that finds nothing
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc each_pattern {query arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $options || "-of_objects" in $options} return
  foreach pattern $patterns {
    if {![llength [matched_$query -quiet {*}[lsearch -all -inline -not -exact $options -quiet] $pattern]]} {
      lappend ::unmatched "$query $options $pattern"
    }
  }
}
foreach query $queries {
  rename $query matched_$query
  proc $query {args} [string map [list QUERY $query] {
    each_pattern QUERY $args
    matched_QUERY {*}$args
  }]
}
read_sdc [set ${mode}_sdc]
foreach query $queries {
  rename $query {}
  rename matched_$query $query
}
puts "check: $mode constraints, [llength $unmatched] patterns match nothing"
foreach line $unmatched {
  puts "check: matches nothing: $line"
  incr failures
}

# Keep the pins and ports without a required time
# The timer also lists those that only a set_max_delay bounds, and inputs that drive nothing yet, as the scan inputs before stitching.
proc untimed {report} {
  set stream [open $report]
  set listed [lmap line [split [read $stream] \n] { if {[string match "  *" $line]} { string trim $line } else continue }]
  close $stream
  set found {}
  foreach name $listed {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [[$bterm getNet] getITermCount] == 0} {
      continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    set slack [get_property $object slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend found $name
    }
  }
  return $found
}

# Every data port has its delay in this mode
check_setup -no_input_delay -no_output_delay -verbose > $report_dir/ports.$mode.rpt
set ports [untimed $report_dir/ports.$mode.rpt]
foreach port $ports {
  puts "check: $mode gives $port no delay"
  incr failures
}
puts "check: $mode leaves [llength $ports] ports without a delay"

# List the unconstrained endpoints; the modes are compared afterwards
check_setup -unconstrained_endpoints -verbose > $report_dir/unconstrained.$mode.rpt
set endpoints [untimed $report_dir/unconstrained.$mode.rpt]
set stream [open $report_dir/unconstrained.$mode.txt w]
puts $stream [join $endpoints \n]
close $stream
puts "check: $mode has [llength $endpoints] unconstrained endpoints"

# Macros: placed and fixed, inside the core, on R0 or MY, on the site grid, apart from each other
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * [$block getDefUnits])}]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "check: macro $name is turned [$inst getOrient]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name lies outside the core"
    incr failures
  }
  if {([$box xMin] - [$core xMin]) % $site_dbu != 0} {
    puts "check: macro $name is off the site grid"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      puts "check: macros $name and [$other getName] overlap"
      incr failures
    }
  }
}
puts "check: [llength $macros] macros"

# Supplies: every supply pin on its net, and each grid in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$loose < 10} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
      incr loose
    }
  }
}
puts "check: $loose supply pins unconnected"
incr failures $loose
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "check: $net grid: $message"
    incr failures
  }
}

puts "check: $mode, $failures failures"
if {$failures} {
  exit 1
}

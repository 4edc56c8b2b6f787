# Timing of the routed block from its database or from its hand-off views

source flow/settings.tcl
set report [open $::env(REPORT) w]
proc put {args} {
  puts $::report [join $args "\t"]
}

# Read the design at one corner
set corner $::env(CORNER)
set mode $::env(MODE)
set session $::env(SESSION)
switch $corner {
  SS { set libs $slow_libs }
  TT { set libs $typical_libs }
  FF { set libs $fast_libs }
}
if {$session eq "flow"} {
  # Read the routed database as the flow does, and the mode's own constraints once the wires are known,
  # since the port budgets count from the trees' arrivals.
  set_thread_count 1
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
  set clock_tree_built 1
  if {[info exists ::env(SDC)]} {
    read_sdc $::env(SDC)
  } else {
    read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
  }
} else {
  # Read only the kit's Liberty and the views, as a chip team would
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $design
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
}
put session $session $corner $mode

# Record the worst slacks
put worst max [sta::time_sta_ui [sta::worst_slack_cmd max]]
put worst min [sta::time_sta_ui [sta::worst_slack_cmd min]]

proc group_slacks {scope args} {
  foreach side {max min} {
    with_output_to_variable text [concat [list report_checks -path_delay $side -format end -group_path_count 1 -digits 3] $args]
    set group ""
    foreach line [split $text "\n"] {
      if {[regexp {^(max_delay/setup|min_delay/hold) group (.+?)\s*$} $line -> kind name]} {
        set group $name
      } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        put slack $side $scope $group $slack
        set group ""
      }
    }
  }
}
group_slacks all
group_slacks inputs -from [all_inputs -no_clocks]
group_slacks outputs -to [all_outputs]

# Split one path report into its points
proc path_points {command} {
  with_output_to_variable text [concat $command [list -format full_clock_expanded -fields slew -digits 3 -group_path_count 1]]
  set part launch
  set points {}
  set slack ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$} $line -> slew delay time edge name what]} {
      lappend points [list $part pin $name $what $edge $slew $delay $time]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^]\s+)?(clock \S+ \((rise|fall) edge\)|clock uncertainty|input external delay|output external delay)\s*$} $line -> delay time - label]} {
      lappend points [list $part label $label "" "" "" $delay $time]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time\s*$} $line]} {
      if {$part eq "launch"} {
        set part capture
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time\s*$} $line]} {
      set part done
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
    }
  }
  list $points $slack
}

# The first point of a part that matches, as {slew delay time}, or empty
proc find_point {points part kind name {what ""} {after ""}} {
  set armed [expr {$after eq ""}]
  foreach point $points {
    lassign $point point_part point_kind point_name point_what edge slew delay time
    if {$point_part ne $part} continue
    if {!$armed} {
      if {$point_kind eq "label" && $point_name eq $after} {
        set armed 1
      }
      continue
    }
    if {$point_kind eq $kind && $point_name eq $name && ($what eq "" || $what eq $point_what)} {
      return [list $slew $delay $time $edge]
    }
  }
  return {}
}

proc unparsed {what} {
  put unparsed $what
}

# Record the checks at input ports as the model states them: setup and hold against the clock port
if {[info exists ::env(INPUT_ARCS)]} {
  foreach item $::env(INPUT_ARCS) {
    lassign [split $item :] port clock
    foreach {side check} {max setup min hold} {
      foreach edge {rise fall} {
        lassign [path_points [list report_checks -${edge}_from [get_ports $port] -rise_to [get_clocks $clock] -path_delay $side]] points slack
        set data [find_point $points launch pin $port in "input external delay"]
        set edge_point [find_point $points capture label "clock $clock (rise edge)"]
        set capture [find_point $points capture pin $clock in]
        set uncertainty [find_point $points capture label "clock uncertainty"]
        if {$slack eq "" || $data eq "" || $edge_point eq "" || $capture eq "" || $uncertainty eq ""} {
          unparsed "$check $port $edge"
          continue
        }
        lassign $data data_slew - data_time
        lassign $capture clock_slew - clock_time
        set margin [lindex $uncertainty 1]
        if {$check eq "setup"} {
          set value [expr {$clock_time + $margin - $data_time - $slack}]
        } else {
          set value [expr {$data_time - $clock_time - $margin - $slack}]
        }
        put arc $check $port $clock $edge $value $clock_slew $data_slew
      }
    }
  }
}

# Record each clock-to-output delay from the clock port, late and early
if {[info exists ::env(OUTPUT_ARCS)]} {
  foreach item $::env(OUTPUT_ARCS) {
    lassign [split $item :] port clock
    foreach {side kind} {max late min early} {
      foreach edge {rise fall} {
        lassign [path_points [list report_checks -rise_from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side]] points slack
        set launch [find_point $points launch pin $clock in]
        set output [find_point $points launch pin $port out]
        if {$launch eq "" || $output eq ""} {
          unparsed "clock_to_output $port $kind $edge"
          continue
        }
        put arc output_$kind $port $clock $edge [expr {[lindex $output 2] - [lindex $launch 2]}] [lindex $launch 0] ""
      }
    }
  }
}

# Record each clock's insertion from its port to the registers, rising edge
# The clock port's own arrival is the driving cell's share, which the model leaves to the chip, so it is taken off.
if {[info exists ::env(CLOCKS)]} {
  foreach clock $::env(CLOCKS) {
    with_output_to_variable text [list report_clock_latency -clock $clock -digits 3]
    set section ""
    set latency {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
        set section $from$to
      } elseif {$section eq "riserise" && $latency eq "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
        set latency [list $low $high]
      }
    }
    set launch [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    set capture [all_registers -rise_clock $clock -edge_triggered -data_pins]
    lassign [path_points [list report_checks -from $launch -to $capture -path_delay max]] points slack
    set late [find_point $points launch pin $clock in]
    set edge_point [find_point $points capture label "clock $clock (rise edge)"]
    set early [find_point $points capture pin $clock in]
    if {$latency eq "" || $late eq "" || $early eq "" || $edge_point eq ""} {
      unparsed "insertion $clock"
      continue
    }
    set period_edge [lindex $edge_point 2]
    put arc insertion_max $clock $clock rise [expr {[lindex $latency 1] - [lindex $late 2]}] [lindex $late 0] ""
    put arc insertion_min $clock $clock rise [expr {[lindex $latency 0] - ([lindex $early 2] - $period_edge)}] [lindex $early 0] ""
  }
}

put end
close $report

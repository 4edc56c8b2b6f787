# Target measurements from a layout database

source flow/settings.tcl
set_thread_count 1
set report [open $::env(REPORT) w]
proc put {args} {
  puts $::report [join $args "\t"]
}
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}
proc area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Read the database at one corner
set corner $::env(CORNER)
set mode $::env(MODE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
switch $corner {
  SS { set libs $slow_libs }
  TT { set libs $typical_libs }
  FF { set libs $fast_libs }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
put database $::env(DATABASE) $corner $mode

# Measure the core of the floorplan, with every flop at the scan flop's area
# Scan replaces the flops right after the floorplan, so the core was sized
# for scan flops and the starting utilization counts them so.
if {$mode eq "floorplan"} {
  set scan_area [area [[ord::get_db] findMaster $scan_flop_master]]
  set cells 0.0
  set cells_as_placed 0.0
  set macros 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [area $master]}]
    } elseif {[string match DFF* [$master getName]]} {
      set cells [expr {$cells + $scan_area}]
      set cells_as_placed [expr {$cells_as_placed + [area $master]}]
      incr flops
    } else {
      set cells [expr {$cells + [area $master]}]
      set cells_as_placed [expr {$cells_as_placed + [area $master]}]
    }
  }
  set core [$block getCoreArea]
  set width [microns [$core dx]]
  set height [microns [$core dy]]
  put floorplan $width $height $cells $cells_as_placed $macros $flops
  put end
  close $report
  exit 0
}

# Count the logic cells and their threshold flavours
set cell_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [area $master]}]
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
put cells $cell_area $cell_count $slvt_count

# Find the M7 tracks under full-height routing blockages
set m7 [[ord::get_db_tech] findLayer M7]
set core [$block getCoreArea]
set grid [$block findTrackGrid $m7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"
      && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set tracks 0
set kept 0
if {$grid ne "NULL"} {
  foreach x [$grid getGridX] {
    if {$x < [$core xMin] || $x > [$core xMax]} continue
    incr tracks
    foreach band $bands {
      if {$x >= [lindex $band 0] && $x <= [lindex $band 1]} {
        incr kept
        break
      }
    }
  }
}
put m7 $tracks $kept [llength $bands]

# Assign each register to the clock port whose tree reaches it
# Only buffers, inverters and clock gates pass a clock on. A two-clock macro
# launches data on its read clock, so it takes the domain of that pin.
set domain [dict create]
set macro_clocks [dict create]
foreach port {clk_core clk_host clk_mac clk_ahb} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG|HB|CKINV)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isBlock]} {
        dict lappend macro_clocks $port [$inst getName]/[[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getName] ne "wclk"} {
          dict set domain [$inst getName] $port
        }
      } else {
        dict set domain [$inst getName] $port
      }
    }
  }
}
put registers [dict size $domain]

# Extract the routed wires
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
file delete $::env(SPEF)

# Read the mode's constraints once the wires are known, since the port budgets count from the trees' arrivals
set clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
put hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]

proc min_arrival {pin} {
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  if {[catch {expr {min($rise, $fall)}} arrival] || abs($arrival) > 1e20} {
    return ""
  }
  return $arrival
}

# Walk back from a net through buffers and inverters to the register that launches it
proc launch_domain {net} {
  for {set step 0} {$step < 30 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::domain [$inst getName]]} {
      return [dict get $::domain [$inst getName]]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# List the hold buffers, named hold<N> by the repair and as HOLD_NAMES gives for an ECO's own
set hold_names [expr {[info exists ::env(HOLD_NAMES)] ? $::env(HOLD_NAMES) : {^hold[0-9]+$}}]
set hold [dict create]
foreach inst [$block getInsts] {
  if {[regexp $hold_names [$inst getName]]} {
    dict set hold [$inst getName] $inst
    put buffer [$inst getName] [[$inst getMaster] getName] [area [$inst getMaster]]
  }
}

proc pins_of {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  list $inputs $outputs
}

# Follow each chain of hold buffers from its first buffer to the pins it drives
set endpoints 0
dict for {name inst} $hold {
  lassign [pins_of $inst] inputs outputs
  set input [lindex $inputs 0]
  set driver_net [$input getNet]
  set fed_by_hold 0
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $hold [[$iterm getInst] getName]]} {
      set fed_by_hold 1
    }
  }
  if {$fed_by_hold} continue
  set start_arrival [min_arrival [get_pins $name/[[$input getMTerm] getName]]]
  set start_domain [launch_domain $driver_net]
  set queue [list [list $inst [list $name]]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] buffer chain
    set queue [lrange $queue 1 end]
    lassign [pins_of $buffer] inputs outputs
    set net [[lindex $outputs 0] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set load_name [$load getName]
      if {[dict exists $hold $load_name]} {
        lappend queue [list $load [concat $chain [list $load_name]]]
        continue
      }
      set pin_name $load_name/[[$iterm getMTerm] getName]
      set pin [get_pins $pin_name]
      if {[[$load getMaster] isBlock]} {
        set kind macro
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set kind scan
      } else {
        set kind data
      }
      set end_domain [expr {[dict exists $domain $load_name] ? [dict get $domain $load_name] : ""}]
      set slack [get_property $pin slack_min]
      set arrival [min_arrival $pin]
      set delay [expr {$start_arrival ne "" && $arrival ne "" ? $arrival - $start_arrival : ""}]
      put endpoint $pin_name $kind $start_domain $end_domain $slack $delay [join $chain ,]
      incr endpoints
    }
    # Time a port's chain to the last buffer's output, since a port has no arrival of its own
    foreach bterm [$net getBTerms] {
      set arrival [min_arrival [get_pins [$buffer getName]/[[[lindex $outputs 0] getMTerm] getName]]]
      set delay [expr {$start_arrival ne "" && $arrival ne "" ? $arrival - $start_arrival : ""}]
      put endpoint [$bterm getName] port $start_domain "" [get_property [get_ports [$bterm getName]] slack_min] $delay [join $chain ,]
      incr endpoints
    }
  }
}
put endpoints $endpoints

# Measure each tree at its registers without the derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {$mode eq "func"} {
  foreach port {clk_core clk_host clk_mac clk_ahb} {
    set flops {}
    dict for {name port_of} $domain {
      set inst [$block findInst $name]
      if {$port_of ne $port || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
          lappend flops [get_property [get_pins $name/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
      }
    }
    set macros {}
    if {[dict exists $macro_clocks $port]} {
      foreach pin [dict get $macro_clocks $port] {
        lappend macros [get_property [get_pins $pin] arrival_max_rise]
      }
    }
    set flops [lsort -real $flops]
    set macros [lsort -real $macros]
    put clock $port [llength $flops] [lindex $flops 0] [lindex $flops end] [llength $macros] [lindex $macros 0] [lindex $macros end]
  }
}

put end
close $report

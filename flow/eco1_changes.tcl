# ECO 1 change records

# Note every cell but fill: master, place and orientation
proc eco1_cells {} {
  global fill_cells
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_cells $master] >= 0} continue
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Note every wire by its length and size
proc eco1_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires [$net getName] [list [$wire getLength] [$wire length]]
    }
  }
  return $wires
}

# Note the signal net on each pin of each cell
proc eco1_pins {} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend list [[$iterm getMTerm] getName] [$net getName]
      }
    }
    if {[llength $list]} {
      dict set pins [$inst getName] $list
    }
  }
  return $pins
}

proc eco1_save {table file} {
  set channel [open $file w]
  dict for {name value} $table {
    puts $channel [list $name {*}$value]
  }
  close $channel
}

proc eco1_load {file} {
  set table [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $table
}

proc eco1_read_names {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

proc eco1_write_names {names file} {
  set channel [open $file w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
}

# Name a master by its footprint
# The flavours of a cell differ only in their threshold layers, so a swap between them leaves
# its pins and wires where they were.
proc eco1_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

# Find the nets whose pins changed since the notes: those of new, moved or resized cells,
# those that gained or lost a pin, and those that a removed cell left
proc eco1_touched_nets {cells pins} {
  set block [ord::get_db_block]
  set touched [dict create]
  set now [eco1_pins]
  dict for {name list} $now {
    set changed [expr {![dict exists $cells $name]}]
    if {!$changed} {
      set inst [$block findInst $name]
      set place [list [eco1_footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
      set old_place [dict get $cells $name]
      lset old_place 0 [eco1_footprint [lindex $old_place 0]]
      set changed [expr {$place ne $old_place}]
    }
    set old [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
    foreach {pin net} $list {
      if {$changed || ![dict exists $old $pin] || [dict get $old $pin] ne $net} {
        dict set touched $net 1
      }
    }
    foreach {pin net} $old {
      if {![dict exists $list $pin] || [dict get $list $pin] ne $net} {
        dict set touched $net 1
      }
    }
  }
  dict for {name list} $pins {
    if {![dict exists $now $name]} {
      foreach {pin net} $list {
        dict set touched $net 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} {
      lappend nets $name
    }
  }
  return [lsort $nets]
}

# Legalize the cells that are new, moved or resized since the notes, with the others locked
proc eco1_legalize {cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    set place [dict get $cells $name]
    lset place 0 [eco1_footprint [lindex $place 0]]
    if {[list [eco1_footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]] ne $place} continue
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
  detailed_placement
  foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route nets again, incrementally
# A pin that the router finds no way into (DRT-1231) stops the route, also on nets that the change
# did not touch: such a net loses its wires too and the route runs again.
proc eco1_route_again {stage nets report} {
  global route_iterations
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set cleared {}
  while {[catch {tee -variable route_log [list detailed_route -output_drc $report -droute_end_iter $route_iterations]} message]} {
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $route_log -> name pin]
        || [lsearch -exact $cleared $name/$pin] >= 0} {
      error $message
    }
    lappend cleared $name/$pin
    set net [[[$block findInst $name] findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "$stage: no access to $name/$pin, [$net getName] routed again"
  }
}

# List the nets whose wires check_wiring finds at fault: opens, dead ends, rings
proc eco1_wiring_faults {} {
  set count [tee -quiet -variable text {check_wiring -verbose}]
  set nets [lsort -unique [lmap {line net} [regexp -all -inline -line {^\w+ (\S+) \S+ \(} $text] {set net}]]
  if {$count && ![llength $nets]} {
    error "check_wiring found $count faults on nets it did not name"
  }
  return $nets
}

# Count the violations in a router's report
proc eco1_violations {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Count the cells added, removed, resized and moved, and the nets whose wires changed
proc eco1_changes {cells wires} {
  set now [eco1_cells]
  set added 0
  set removed 0
  set resized 0
  set moved 0
  dict for {name place} $now {
    if {![dict exists $cells $name]} {
      incr added
      continue
    }
    set old [dict get $cells $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
      incr resized
    }
    if {[lrange $old 1 end] ne [lrange $place 1 end]} {
      incr moved
    }
  }
  dict for {name place} $cells {
    if {![dict exists $now $name]} {
      incr removed
    }
  }
  set rerouted 0
  dict for {name wire} [eco1_wires] {
    if {![dict exists $wires $name] || [dict get $wires $name] ne $wire} {
      incr rerouted
    }
  }
  return [format "cells added %d, removed %d, resized %d, moved %d; nets rerouted %d" \
    $added $removed $resized $moved $rerouted]
}

# Print and write a step's figures, against its start and against the release, after any others
proc eco1_figures {stage started cells wires {others {}}} {
  set lines [list "[expr {[clock seconds] - $started}] s" \
    "against the step's start: [eco1_changes $cells $wires]" \
    "against the release: [eco1_changes [eco1_load $::env(RELEASE_NOTES)/release_cells.txt] \
      [eco1_load $::env(RELEASE_NOTES)/release_wires.txt]]"]
  set channel [open $::env(OUT_DIR)/figures.txt w]
  foreach line $others {
    puts $channel $line
  }
  foreach line $lines {
    puts "$stage: $line"
    puts $channel $line
  }
  close $channel
}

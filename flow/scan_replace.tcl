# Scan flop replacement

if {![info exists ::scan_enable_port]} {
  set ::scan_enable_port scan_en
}

set block [ord::get_db_block]
set db [ord::get_db]

# Every plain flop of the kit has a scan twin of the same drive and flavour.
# Flops with Q (DFFHQx4), set or reset pins, falling edges or several bits
# have none, and synthesis must not use them.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Sort the sequential cells
set swaps {}
set missing {}
set gates 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$inst isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavour]} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }
  if {[string match ICG* $base]} {
    incr gates
    continue
  }
  if {[string match SDFH* $base]} {
    incr kept
    continue
  }
  if {[string match DLL* $base] && [string match scan_lockup_* [$inst getName]]} {
    incr kept
    continue
  }
  if {![dict exists $scan_twins $base]} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster "[dict get $scan_twins $base]_ASAP7_75t_$flavour"]
  if {$twin eq "NULL"} {
    lappend missing "[$inst getName] ($master_name, twin not loaded)"
    continue
  }
  lappend swaps [list $inst $twin]
}

# Stop on any flop without a scan twin
if {[llength $missing] > 0} {
  puts "scan_replace: [llength $missing] sequential cells have no scan twin:"
  foreach item [lrange $missing 0 49] {
    puts "  $item"
  }
  error "scan_replace: [llength $missing] sequential cells have no scan twin"
}

# Find the scan enable net
set enable_port [$block findBTerm $::scan_enable_port]
if {$enable_port eq "NULL"} {
  error "scan_replace: no port $::scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::scan_enable_port]
  $enable_port connect $enable_net
}

# Swap each flop for its twin
# The masters differ in pins, so a new instance takes over the old one's
# nets, place and name. SI loops back to the flop's own QN until stitching.
set counts [dict create]
foreach swap $swaps {
  lassign $swap old twin
  set name [$old getName]
  set from [[$old getMaster] getName]
  set d_net [[$old findITerm D] getNet]
  set clock_net [[$old findITerm CLK] getNet]
  set qn_net [[$old findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $block "${name}_scan_qn"]
  }

  set new [odb::dbInst_create $block $twin "${name}_scan_swap"]
  set module [$old getModule]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $new
  }
  if {[$old isPlaced]} {
    $new setOrient [$old getOrient]
    $new setLocation {*}[$old getLocation]
    $new setPlacementStatus [$old getPlacementStatus]
  }
  $new setSourceType [$old getSourceType]
  $new setDoNotTouch [$old isDoNotTouch]
  odb::dbInst_destroy $old
  $new rename $name

  if {$d_net ne "NULL"} {
    [$new findITerm D] connect $d_net
  }
  if {$clock_net ne "NULL"} {
    [$new findITerm CLK] connect $clock_net
  }
  [$new findITerm QN] connect $qn_net
  [$new findITerm SI] connect $qn_net
  [$new findITerm SE] connect $enable_net

  dict incr counts "$from -> [$twin getName]"
}

# Join supply pins of the new cells
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    global_connect
    break
  }
}

# Report
dict for {pair count} $counts {
  puts [format "scan_replace: %6d  %s" $count $pair]
}
puts "scan_replace: [llength $swaps] flops replaced, $kept scan cells kept, $gates clock gates left as they are"

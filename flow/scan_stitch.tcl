# Scan chain stitching

foreach {name value} {
  scan_chain_count 16
  scan_balance_pct 10
  scan_clock_ports {clk_core clk_host clk_mac clk_ahb}
  scan_enable_port scan_en
  scan_in_port scan_in
  scan_out_port scan_out
  scan_sync_first_stage *stage1_q*
} {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}
if {![info exists ::scan_chain_file]} {
  error "scan_stitch: set scan_chain_file to the chain list to write"
}

set block [ord::get_db_block]
set db [ord::get_db]

# Refuse a design that is already stitched
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    error "scan_stitch: [$inst getName] exists; the chains are already stitched"
  }
}

# Trace a clock pin back to its clock port through clock gates and buffers
proc scan_clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $::scan_clock_ports [$bterm getName]] >= 0} {
        if {$inverted} {
          error "scan_stitch: [$net getName] is an inverted copy of [$bterm getName]"
        }
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    set master_name [$master getName]
    if {[string match ICG* $master_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master_name -> kind]} {
      if {[string match *INV $kind]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$driver getInst] getFirstInput]
      if {$net ne "NULL"} {
        set net [$net getNet]
      }
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  return ""
}

# Collect the scan flops and their clock domains
set flops {}
set unplaced 0
set root_of_net [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$inst isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^(ICG|DLL)} $master_name]} {
    continue
  }
  if {![string match SDFH* $master_name]} {
    error "scan_stitch: [$inst getName] ($master_name) is no scan flop; run the scan replacement first"
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set clock_name [$clock_net getName]
  if {![dict exists $root_of_net $clock_name]} {
    dict set root_of_net $clock_name [scan_clock_root $clock_net]
  }
  set domain [dict get $root_of_net $clock_name]
  if {$domain eq ""} {
    error "scan_stitch: clock of [$inst getName] ($clock_name) reaches none of $::scan_clock_ports"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $domain]
}
if {$unplaced > 0} {
  error "scan_stitch: $unplaced scan flops are not placed; stitch after global placement"
}
set total [llength $flops]
if {$total < $::scan_chain_count} {
  error "scan_stitch: $total scan flops for $::scan_chain_count chains"
}
set chain_length [expr {double($total) / $::scan_chain_count}]
puts "scan_stitch: $total scan flops, $::scan_chain_count chains of about [format %.1f $chain_length]"

# Order each domain as a serpentine of horizontal stripes
# Stripes hold equal counts. Their height balances the steps within a stripe
# against the runs between stripes (about the square root of three times the
# area a flop takes), and the serpentine starts at the corner nearest the end
# of the previous domain to keep hops short.
set sequence {}
set last_x 0
set last_y 0
foreach domain $::scan_clock_ports {
  set members [lsearch -all -inline -exact -index 3 $flops $domain]
  set count [llength $members]
  if {$count == 0} {
    puts "scan_stitch: $domain has no scan flops"
    continue
  }
  set by_x [lsort -integer -index 1 $members]
  set by_y [lsort -integer -index 2 $members]
  set width [expr {max(1, [lindex $by_x end 1] - [lindex $by_x 0 1])}]
  set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
  set stripe_count [expr {min($count, max(1, int(round(sqrt($count * double($height) / (3.0 * $width))))))}]
  set stripes {}
  for {set k 0} {$k < $stripe_count} {incr k} {
    set first [expr {$k * $count / $stripe_count}]
    set last [expr {($k + 1) * $count / $stripe_count - 1}]
    lappend stripes [lsort -integer -index 1 [lrange $by_y $first $last]]
  }

  set best {}
  foreach from_top {0 1} {
    foreach from_right {0 1} {
      set ordered {}
      set k 0
      foreach stripe [expr {$from_top ? [lreverse $stripes] : $stripes}] {
        if {($k % 2) != $from_right} {
          set stripe [lreverse $stripe]
        }
        lappend ordered {*}$stripe
        incr k
      }
      lassign [lindex $ordered 0] first_inst x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $ordered]
      }
    }
  }
  set ordered [lindex $best 1]
  lassign [lindex $ordered end] last_inst last_x last_y
  lappend sequence {*}$ordered
  puts "scan_stitch: $domain $count scan flops in $stripe_count stripes"
}

# Tell whether a flop may launch into a port or another domain
# A synchronizer's first stage must feed only its second stage in function,
# and a flop whose output net holds a port cannot take a scan output too.
proc scan_may_end {flop} {
  set inst [lindex $flop 0]
  if {[string match $::scan_sync_first_stage [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  return 1
}

# Find the flops that end a chain or launch into another domain
set ends [dict create]
for {set c 1} {$c <= $::scan_chain_count} {incr c} {
  dict set ends [expr {$c * $total / $::scan_chain_count - 1}] 1
}
for {set k 0} {$k + 1 < $total} {incr k} {
  if {[lindex $sequence $k 3] ne [lindex $sequence [expr {$k + 1}] 3]} {
    dict set ends $k 1
  }
}

# Swap each unfit end with the nearest fit flop of its domain
foreach end [dict keys $ends] {
  if {[scan_may_end [lindex $sequence $end]]} {
    continue
  }
  set domain [lindex $sequence $end 3]
  set found -1
  for {set step 1} {$step < $total && $found < 0} {incr step} {
    foreach k [list [expr {$end - $step}] [expr {$end + $step}]] {
      if {$k < 0 || $k >= $total || [dict exists $ends $k]} {
        continue
      }
      set flop [lindex $sequence $k]
      if {[lindex $flop 3] eq $domain && [scan_may_end $flop]} {
        set found $k
        break
      }
    }
  }
  if {$found < 0} {
    error "scan_stitch: no flop of $domain may end a chain or segment"
  }
  set moved [lindex $sequence $found]
  lset sequence $found [lindex $sequence $end]
  lset sequence $end $moved
}

# Cut the sequence into chains of equal length
set chains {}
for {set c 0} {$c < $::scan_chain_count} {incr c} {
  set first [expr {$c * $total / $::scan_chain_count}]
  set last [expr {($c + 1) * $total / $::scan_chain_count - 1}]
  lappend chains [lrange $sequence $first $last]
}

# Find a port bit
proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

# Remove buffers and ties left driving nothing
proc scan_remove_dead {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
  }
}

# Stitch each chain
# A lockup latch on the launching clock, open while it is low, holds the
# launched bit for half a cycle at each hop, because the domains' trees are
# balanced only within themselves.
set lockups {}
set enable_port [$block findBTerm $::scan_enable_port]
for {set c 0} {$c < $::scan_chain_count} {incr c} {
  set chain [lindex $chains $c]

  set in_port [scan_port $block "$::scan_in_port\[$c\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::scan_in_port\[$c\]"]
    $in_port connect $net
  }

  set previous {}
  set position 0
  foreach flop $chain {
    lassign $flop inst x y domain
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      set launch [lindex $previous 0]
      regexp {_ASAP7_75t_(R|L|SL)$} [[$launch getMaster] getName] -> flavour
      set name "scan_lockup_${c}_$position"
      set latch [odb::dbInst_create $block [$db findMaster "DLLx1_ASAP7_75t_$flavour"] $name]
      $latch setLocation [lindex $previous 1] [lindex $previous 2]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      lappend lockups [list $c $position $name [lindex $previous 3] $domain]
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect [$enable_port getNet]
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
    set previous $flop
    incr position
  }

  set out_port [scan_port $block "$::scan_out_port\[$c\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    scan_remove_dead $old_net
  }
  $out_port connect $net
}

# Join supply pins of the lockup latches
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    global_connect
    break
  }
}

# Write the chain list
file mkdir [file dirname $::scan_chain_file]
set out [open $::scan_chain_file w]
puts $out "# chain position instance domain"
for {set c 0} {$c < $::scan_chain_count} {incr c} {
  set position 0
  foreach flop [lindex $chains $c] {
    set name [string map {\\ {}} [[lindex $flop 0] getName]]
    puts $out "$c $position $name [lindex $flop 3]"
    incr position
  }
}
close $out

# Report balance, wire and hops
set lengths {}
set wire 0
foreach chain $chains {
  lappend lengths [llength $chain]
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    set wire [expr {$wire + abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts "scan_stitch: chain lengths $lengths"
puts [format "scan_stitch: longest %d, shortest %d, spread %.1f%%" $longest $shortest $spread]
puts [format "scan_stitch: %.0f um of chain wire between flops, %.2f um a hop" \
  [expr {double($wire) / [$block getDbUnitsPerMicron]}] [expr {double($wire) / [$block getDbUnitsPerMicron] / ($total - $::scan_chain_count)}]]
foreach lockup $lockups {
  lassign $lockup c position name from to
  puts "scan_stitch: chain $c position $position: $name from $from to $to"
}
puts "scan_stitch: [llength $lockups] lockup latches, chain list in $::scan_chain_file"
if {$spread > $::scan_balance_pct} {
  error "scan_stitch: chains differ by [format %.1f $spread]%, more than $::scan_balance_pct%"
}

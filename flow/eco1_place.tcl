# ECO 1 placement, clocks and scan

source flow/settings.tcl
source flow/eco1_settings.tcl
source flow/eco1_changes.tcl
set_thread_count $threads
set started [clock seconds]

# Read the edited release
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
set db [ord::get_db]
set cells [eco1_cells]
set wires [eco1_wires]
set pins [eco1_pins]
set new [eco1_read_names $::env(IN_DIR)/new_cells.txt]
set is_new [dict create]
foreach name $new {
  dict set is_new $name 1
}

set others {}
proc note {line} {
  puts "eco1_place: $line"
  lappend ::others $line
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Join a pin to a net
# The scan enable tree's nets are dont_touch, which bars any pin from joining or leaving them,
# so the flag is lifted for the edit and set again.
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Swap the new registers for their scan twins
# The masters differ in pins, so a new instance takes over the old one's nets and name.
set swapped 0
foreach name $new {
  set old [$block findInst $name]
  set master [[$old getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    if {[[$old getMaster] isSequential] && ![string match ICG* $master]} {
      error "eco1_place: $name is a $master, which has no scan twin"
    }
    continue
  }
  set nets [lmap pin {D CLK QN} {[$old findITerm $pin] getNet}]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}_scan_swap]
  odb::dbInst_destroy $old
  $scan rename $name
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}
note "$swapped new registers swapped for scan flops"

# Give the new clock gates the flavour of the tree's gates and a drive for their spread groups
# Their registers sit wherever legalization found room, up to 20 um apart, where the release's gates
# drive groups that global placement kept together.
set gates {}
foreach name $new {
  set inst [$block findInst $name]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gates $inst
  if {![$inst swapMaster [$db findMaster ${eco_clock_gate}_ASAP7_75t_$clock_gate_flavour]]} {
    error "eco1_place: $name takes no ${eco_clock_gate}_ASAP7_75t_$clock_gate_flavour"
  }
}
note "[llength $gates] new clock gates as ${eco_clock_gate} in the $clock_gate_flavour flavour"

# Start each new cell at the centre of the cells it connects to
# A cell whose neighbours are all new waits for a later round. Nets of more than
# eco_start_fanout pins, such as a multiplexer's select, pull no cell that has other nets: each of
# their pins counted alike, they drew a data gate off to its select's driver, 56 um from the
# register that it feeds.
set start [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach name $new {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend nets $net
    }
    set small [lmap net $nets {expr {[llength [$net getITerms]] <= $eco_start_fanout ? $net : [continue]}}]
    if {[llength $small]} {
      set nets $small
    }
    foreach net $nets {
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set neighbour_name [$neighbour getName]
        if {$neighbour eq $inst} continue
        if {[dict exists $is_new $neighbour_name]} {
          if {![dict exists $start $neighbour_name]} continue
          lassign [dict get $start $neighbour_name] x y
        } else {
          lassign [centre $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set start $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach name $new {
  if {![dict exists $start $name]} {
    error "eco1_place: $name connects to no placed cell"
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign [dict get $start $name] x y
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells, with every other cell locked
eco1_legalize $cells

# Report how far legalization took the new cells from their starts
set total 0
set farthest 0
foreach name $new {
  set moved [distance [dict get $start $name] [centre [$block findInst $name]]]
  set total [expr {$total + $moved}]
  set farthest [expr {max($farthest, $moved)}]
}
set micron [$block getDbUnitsPerMicron]
note [format "%d new cells placed, %.1f um from their starts on average, %.1f um at most" \
  [llength $new] [expr {double($total) / [llength $new] / $micron}] [expr {double($farthest) / $micron}]]

# Split placed registers into compact groups of the given sizes, halving across the longer side
proc compact_groups {registers sizes} {
  if {[llength $sizes] == 1} {
    return [list $registers]
  }
  set half [expr {[llength $sizes] / 2}]
  set count [tcl::mathop::+ {*}[lrange $sizes 0 $half-1]]
  set xs [lmap register $registers {lindex $register 1}]
  set ys [lmap register $registers {lindex $register 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $registers]
  concat [compact_groups [lrange $sorted 0 $count-1] [lrange $sizes 0 $half-1]] \
    [compact_groups [lrange $sorted $count end] [lrange $sizes $half end]]
}

# Regroup the new registers among the new clock gates that share an enable, by location
# The cones keep the netlist's groups, whose registers the placement can leave 50 um apart, with
# slow gated clocks. Gates of one enable are interchangeable, so each takes a compact group of the
# same size and moves to its middle.
set classes [dict create]
foreach inst $gates {
  set output [[$inst findITerm GCLK] getNet]
  if {[[$inst findITerm CLK] getNet] ne "NULL" || $output eq "NULL"} continue
  set registers {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![dict exists $is_new [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      set registers {}
      break
    }
    lappend registers [list [$iterm getInst] {*}[centre [$iterm getInst]]]
  }
  if {[llength $registers]} {
    dict lappend classes [[[$inst findITerm ENA] getNet] getName] [list $inst $registers]
  }
}
set regrouped 0
dict for {enable members} $classes {
  if {[llength $members] < 2} continue
  set registers [concat {*}[lmap member $members {lindex $member 1}]]
  set sizes [lmap member $members {llength [lindex $member 1]}]
  foreach member $members group [compact_groups $registers $sizes] {
    set inst [lindex $member 0]
    set output [[$inst findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    foreach register $group {
      lassign $register flop x y
      if {[[$flop findITerm CLK] getNet] ne $output} {
        attach [$flop findITerm CLK] $output
        incr regrouped
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
  }
}
eco1_legalize $cells
note "$regrouped new registers moved to another new clock gate of the same enable"

# Tell a clock sink's kind: a register, a gate of registers, or a gate with a tree of its own
proc sink_kind {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return register
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        return tree
      }
    }
  }
  return gate
}

# Find the leaf buffers of the core tree, which drive the clock pins of registers and clock gates
set leaves {}
set pending [list [[$block findBTerm $eco_clock] getNet]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set sinks 0
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    } elseif {[[$inst getMaster] isSequential] && ![$inst isBlock]} {
      incr sinks
      lappend kinds [sink_kind $inst]
    }
  }
  set driver [$net getFirstOutput]
  if {$sinks && $driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [list [$driver getInst] $net $sinks [lsort -unique $kinds]]
  }
}
note "[llength $leaves] leaf buffers in the $eco_clock tree"

# Clock each new clock gate and ungated register from the nearest leaf that has room
# The leaf must already clock sinks of the same kind, since the tree was balanced at the
# registers: a leaf of gates with trees of their own arrives up to 100 ps early. A leaf takes new
# sinks only up to the tree's cluster size, so that its slew and delay stay near its neighbours'.
set clocked 0
set farthest 0
foreach name $new {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![$master isSequential] || [[$inst findITerm CLK] getNet] ne "NULL"} continue
  set place [centre $inst]
  set kind [sink_kind $inst]
  set best -1
  for {set k 0} {$k < [llength $leaves]} {incr k} {
    lassign [lindex $leaves $k] buffer net sinks kinds
    if {$sinks >= $clock_cluster_size || [lsearch -exact $kinds $kind] < 0} continue
    set reach [distance $place [centre $buffer]]
    if {$best < 0 || $reach < $best_reach} {
      set best $k
      set best_reach $reach
    }
  }
  if {$best < 0} {
    error "eco1_place: no leaf of the $eco_clock tree has room for $name"
  }
  lassign [lindex $leaves $best] buffer net sinks kinds
  attach [$inst findITerm CLK] $net
  lset leaves $best 2 [expr {$sinks + 1}]
  incr clocked
  set farthest [expr {max($farthest, $best_reach)}]
}
note [format "%d new sinks on the %s tree, %.1f um from their leaves at most" \
  $clocked $eco_clock [expr {double($farthest) / $micron}]]

# Find the scan enable tree's loads, behind its buffers and pairs of inverters
set enable_loads {}
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
  lassign [lindex $pending end] net inverted
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      if {[[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend pending [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      }
    } elseif {!$inverted && [[$iterm getMTerm] getName] eq "SE" && ![dict exists $is_new [$inst getName]]} {
      lappend enable_loads [list {*}[centre $inst] $net]
    }
  }
}

# Give the new scan enable pins buffers of their own, a compact group each
# Each buffer taps the nearest net of the tree that has no new load yet. The tree is dont_touch and
# later repairs time scan_en as a constant, so the groups are sized here for the enable's slew.
# The new clock gates' test enables come from the edits on nets of the tree, and join them too.
set open {}
foreach name $new {
  set inst [$block findInst $name]
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} continue
  if {[$pin getNet] ne "NULL"} {
    set old [$pin getNet]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $pin disconnect
    $old setDoNotTouch $held
  }
  lappend open [list $inst {*}[centre $inst]]
}
set count [expr {([llength $open] + $eco_scan_enable_group - 1) / $eco_scan_enable_group}]
set sizes {}
for {set k 0} {$k < $count} {incr k} {
  lappend sizes [expr {([llength $open] * ($k + 1)) / $count - ([llength $open] * $k) / $count}]
}
set tapped [dict create]
set k 0
foreach group [expr {$count ? [compact_groups $open $sizes] : {}}] {
  incr k
  set sum_x 0
  set sum_y 0
  foreach member $group {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set place [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] eco1_scan_enable_buffer_$k]
  set master [$buffer getMaster]
  $buffer setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block eco1_scan_enable_$k]
  [$buffer getFirstOutput] connect $net
  foreach member $group {
    [[lindex $member 0] findITerm SE] connect $net
  }
  set best ""
  foreach load $enable_loads {
    lassign $load x y tree_net
    if {[dict exists $tapped $tree_net]} continue
    set reach [distance [list $x $y] $place]
    if {$best eq "" || $reach < $best_reach} {
      set best $tree_net
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    error "eco1_place: no scan enable net is left to tap for eco1_scan_enable_buffer_$k"
  }
  attach [$buffer getFirstInput] $best
  dict set tapped $best 1
  $net setDoNotTouch 1
  $buffer setDoNotTouch 1
}
note "[llength $open] new scan enable pins on $count buffers of their own, each tapping its own net of the tree"

# Trace a clock net to its port through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      break
    }
  }
  return ""
}

# Read the release's chains
set by_plain_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set by_plain_name [string map {\\ {}} [$inst getName]] $inst
  }
}
set chains [dict create]
set gone 0
set channel [open $::env(SCAN_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line chain position name domain
  if {![dict exists $chains $chain]} {
    dict set chains $chain {}
  }
  if {![dict exists $by_plain_name $name]} {
    incr gone
    continue
  }
  set inst [dict get $by_plain_name $name]
  dict lappend chains $chain [list $inst $domain {*}[centre $inst]]
}
close $channel
note "[dict size $chains] chains read from $::env(SCAN_CHAINS), $gone removed flops left out"

# Find the new scan flops and their domains
set flops {}
foreach name $new {
  set inst [$block findInst $name]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "eco1_place: the clock of $name reaches no clock port"
  }
  lappend flops [list $inst $domain {*}[centre $inst]]
}

# Share the new flops among the chains that hold their domain, the shortest chains first
set lengths [dict create]
set eligible [dict create]
dict for {chain members} $chains {
  dict set lengths $chain [llength $members]
}
foreach flop $flops {
  dict for {chain members} $chains {
    if {[lsearch -exact -index 1 $members [lindex $flop 1]] >= 0} {
      dict set eligible $chain 1
    }
  }
}
set quota [dict create]
foreach flop $flops {
  set shortest ""
  foreach chain [dict keys $eligible] {
    set length [expr {[dict get $lengths $chain] + ([dict exists $quota $chain] ? [dict get $quota $chain] : 0)}]
    if {$shortest eq "" || $length < $shortest_length} {
      set shortest $chain
      set shortest_length $length
    }
  }
  if {$shortest eq ""} {
    error "eco1_place: no chain holds [lindex $flop 1], the domain of [[lindex $flop 0] getName]"
  }
  dict incr quota $shortest
}

# One anchor a chain: the flop of the new flops' domain nearest their centre. Each chain takes its
# new flops as one group ahead of its anchor, so the change touches one kept scan link a chain.
# (Pairing each new flop with the nearest flop of its domain broke 267 kept links and laid
# 6,214 um of new hops; run record ECO 1, Rerouted nets.)
set sum_x 0
set sum_y 0
foreach flop $flops {
  set sum_x [expr {$sum_x + [lindex $flop 2]}]
  set sum_y [expr {$sum_y + [lindex $flop 3]}]
}
set centre_xy [list [expr {$sum_x / max(1, [llength $flops])}] [expr {$sum_y / max(1, [llength $flops])}]]
set domains [lsort -unique [lmap flop $flops {lindex $flop 1}]]
set anchors [dict create]
dict for {chain members} $chains {
  foreach domain $domains {
    set best ""
    foreach member $members {
      lassign $member member_inst member_domain x y
      if {$member_domain ne $domain} continue
      set reach [distance $centre_xy [list $x $y]]
      if {$best eq "" || $reach < $best_reach} {
        set best $member
        set best_reach $reach
      }
    }
    if {$best ne ""} {
      dict set anchors $chain $domain $best
    }
  }
}
set pairs {}
for {set k 0} {$k < [llength $flops]} {incr k} {
  lassign [lindex $flops $k] inst domain flop_x flop_y
  dict for {chain by_domain} $anchors {
    if {![dict exists $by_domain $domain]} continue
    set anchor [dict get $by_domain $domain]
    set reach [distance [list $flop_x $flop_y] [lrange $anchor 2 3]]
    lappend pairs [list $reach $k $chain [lindex $anchor 0]]
  }
}

# Give each flop the nearest chain that still has room
set anchor_of [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair reach k chain anchor
  if {[dict exists $anchor_of $k] || ![dict exists $quota $chain] || [dict get $quota $chain] == 0} continue
  dict set anchor_of $k [list $chain $anchor]
  dict incr quota $chain -1
}
for {set k 0} {$k < [llength $flops]} {incr k} {
  if {![dict exists $anchor_of $k]} {
    error "eco1_place: no chain took [[lindex $flops $k 0] getName]"
  }
}

# Follow a net back through buffers and pairs of inverters to the net that starts it
proc origin {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} break
    set inverted [expr {$inverted ^ [string match INV* $master]}]
    set net [[$inst getFirstInput] getNet]
  }
  expr {$inverted ? "NULL" : $net}
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Insert each group ahead of its anchor, in a walk from the flop before it
# The first new flop takes over the anchor's scan input with any hold buffers on it, and the
# anchor takes the last new flop's output.
set order [dict create]
set hop_wire 0
dict for {chain members} $chains {
  set groups [dict create]
  dict for {k pair} $anchor_of {
    if {[lindex $pair 0] eq $chain} {
      dict lappend groups [lindex $pair 1] [lindex $flops $k]
    }
  }
  set list {}
  set previous ""
  foreach member $members {
    set anchor [lindex $member 0]
    if {[dict exists $groups $anchor]} {
      set here [expr {$previous eq "" ? [lrange $member 2 3] : [lrange $previous 2 3]}]
      set hop_wire [expr {$hop_wire - [distance $here [lrange $member 2 3]]}]
      set net [[$anchor findITerm SI] getNet]
      set rest [dict get $groups $anchor]
      while {[llength $rest]} {
        set best 0
        for {set k 1} {$k < [llength $rest]} {incr k} {
          if {[distance $here [lrange [lindex $rest $k] 2 3]] < [distance $here [lrange [lindex $rest $best] 2 3]]} {
            set best $k
          }
        }
        set flop [lindex $rest $best]
        set rest [lreplace $rest $best $best]
        set hop_wire [expr {$hop_wire + [distance $here [lrange $flop 2 3]]}]
        set here [lrange $flop 2 3]
        attach [[lindex $flop 0] findITerm SI] $net
        set net [output_net [lindex $flop 0]]
        lappend list $flop
      }
      set hop_wire [expr {$hop_wire + [distance $here [lrange $member 2 3]]}]
      attach [$anchor findITerm SI] $net
    }
    lappend list $member
    set previous $member
  }
  dict set order $chain $list
}

# Check every link of each chain, and mend those that removed flops broke
# A hop between domains keeps its lockup latch, whose input follows the flop now ahead of it.
set mended 0
dict for {chain list} $order {
  set expected [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach member $list {
    lassign $member inst domain
    set input [$inst findITerm SI]
    set source [origin [$input getNet]]
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      set driver [expr {$source eq "NULL" ? "NULL" : [$source getFirstOutput]}]
      if {$driver eq "NULL" || ![string match DLL* [[[$driver getInst] getMaster] getName]]} {
        error "eco1_place: chain $chain has no lockup latch ahead of [$inst getName]"
      }
      set latch [$driver getInst]
      if {[origin [[$latch findITerm D] getNet]] ne $expected} {
        attach [$latch findITerm D] $expected
        incr mended
      }
    } elseif {$source ne $expected} {
      attach $input $expected
      incr mended
    }
    set expected [output_net $inst]
    set previous $member
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[origin [$port getNet]] ne $expected} {
    $port disconnect
    $port connect $expected
    incr mended
  }
}

# Write the chain list
set channel [open $::env(OUT_DIR)/scan_chains.txt w]
puts $channel "# chain position instance domain"
set lengths {}
foreach chain [lsort -integer [dict keys $order]] {
  set position 0
  foreach member [dict get $order $chain] {
    puts $channel "$chain $position [string map {\\ {}} [[lindex $member 0] getName]] [lindex $member 1]"
    incr position
  }
  lappend lengths $position
}
close $channel

# Report the chains and hold them to the release's balance
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
note "[llength $flops] new flops in the chains, $mended other links mended"
note [format "%.0f um of new chain hops, chain lengths %s, spread %.1f%%" \
  [expr {double($hop_wire) / $micron}] $lengths $spread]
if {$spread > $eco_chain_balance_pct} {
  error "eco1_place: chains differ by [format %.1f $spread]%, more than $eco_chain_balance_pct%"
}
global_connect

# Buffer the nets of the change and mend their slew and load on the placement
# The cones come from a netlist that was never placed, with nets of up to 300 loads. Nets that the
# change left alone are dont_touch meanwhile, so that the repair keeps to the change.
set edited [eco1_read_names $::env(IN_DIR)/touched_nets.txt]
set touched [dict create]
foreach name [concat $edited [eco1_touched_nets $cells $pins]] {
  dict set touched $name 1
}
set frozen {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend frozen [$net getName]
  }
}
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin
foreach name $frozen {
  [$block findNet $name] setDoNotTouch 0
}

# Keep the release's cells where they were
# The repair may size a kept driver up and push cells aside. Every kept cell goes back to its place,
# and one that was sized up keeps its new size only where that overlaps no other kept cell; else it
# takes its old size in the new flavour, and the repair on extracted wires buffers it if need be.
set put_back 0
set grown {}
dict for {name place} $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $is_new $name]} continue
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 1 end]} {
    $inst setLocation {*}[lrange $place 1 2]
    $inst setOrient [lindex $place 3]
    incr put_back
  }
  if {[eco1_footprint [[$inst getMaster] getName]] ne [eco1_footprint [lindex $place 0]]} {
    lappend grown $inst
  }
}
set kept 0
foreach inst $grown {
  set box [$inst getBBox]
  set overlap 0
  foreach other [$block getInsts] {
    if {$other eq $inst || [dict exists $is_new [$other getName]] || ![dict exists $cells [$other getName]]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set overlap 1
      break
    }
  }
  if {!$overlap} continue
  set old [lindex [dict get $cells [$inst getName]] 0]
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
  if {![$inst swapMaster [$db findMaster [eco1_footprint $old]_ASAP7_75t_$flavour]]} {
    error "eco1_place: [$inst getName] takes no [eco1_footprint $old]_ASAP7_75t_$flavour"
  }
  incr kept
}
note "$put_back kept cells put back in place; of [llength $grown] sized up, $kept held to their old size"
eco1_legalize $cells

# List the nets that the edits and this step touched
set touched [lsort -unique [concat $edited [eco1_touched_nets $cells $pins]]]
set touched [lmap name $touched {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
eco1_write_names $touched $::env(OUT_DIR)/touched_nets.txt
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]] && [lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    lappend new [$inst getName]
  }
}
eco1_write_names $new $::env(OUT_DIR)/new_cells.txt
note "[llength $touched] nets touched since the release"

write_db $::env(OUT_DIR)/$design.odb
write_def $::env(OUT_DIR)/$design.def
write_verilog $::env(OUT_DIR)/$design.v
eco1_figures eco1_place $started $cells $wires $others
puts "eco1_place: written"

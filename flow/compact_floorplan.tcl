# Floorplan of the compact derivative (release 1.4): outline from the chip's allotment, macros by
# query from the outline, pins from release 1.3's pin-order table, M7 bands and taps
# (specification, Compact derivative). Release 1.0's flow/floorplan.tcl stays as it is.

source flow/settings.tcl
set_thread_count $threads
if {![info exists die_allotment]} {
  error "compact_floorplan: FLOW_GRADE=compact must be set, the allotment is a setting of the derivative"
}

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }
proc size {master} {
  set m [[ord::get_db] findMaster $master]
  list [microns [$m getWidth]] [microns [$m getHeight]]
}
proc signal_pins {master} {
  llength [lsearch -all -inline -not [lmap term [[[ord::get_db] findMaster $master] getMTerms] { $term getSigType }] {[PG]*}]
}

# Measure the synthesized area, with every flop at the scan flop's area
set scan_master [$db findMaster $scan_flop_master]
set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFF* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "compact_floorplan: %d flops at scan size %.1f um2, %d other cells %.1f um2, macros %.1f um2" \
  $flops [expr {$flops * $scan_area}] $cells [expr {$cell_area - $flops * $scan_area}] $macro_area]

# Outline: the tallest die of the aspect within the allotment, its core rounded down to an even
# number of rows, then the widest die on that height, its core rounded down to the site grid
set die_height_max [expr {sqrt($die_allotment / $core_aspect)}]
set row_pairs [expr {int(floor(($die_height_max - 2 * $die_margin) / (2 * $row_height) + 1e-9))}]
set core_height [expr {$row_pairs * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $die_margin}]
set die_width_max [expr {$die_allotment / $die_height}]
set sites [expr {int(floor(($die_width_max - 2 * $die_margin) / $site_width + 1e-9))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_area [expr {$die_width * $die_height}]
if {$die_area > $die_allotment} {
  error "compact_floorplan: die of [format %.1f $die_area] um2 over the allotment of $die_allotment"
}
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set taps [expr {(2 * $row_pairs) * ($core_width / $tap_distance + 2)}]
set used [expr {$cell_area + $macro_area + $taps * $tap_area}]
puts [format "compact_floorplan: core %.3f x %.3f um in %d rows, die %.3f x %.3f um = %.1f um2 (allotment %.0f), %.2f:1" \
  $core_width $core_height [expr {2 * $row_pairs}] $die_width $die_height $die_area $die_allotment [expr {$die_width / $die_height}]]
puts [format "compact_floorplan: about %.0f taps %.1f um2, starting utilization %.1f%% of the core" \
  $taps [expr {$taps * $tap_area}] [expr {100 * $used / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find a macro by master and instance name
proc macro {master name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string map {\\ {}} [$inst getName]] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "compact_floorplan: [llength $found] instances of $master named $name"
  }
  return [lindex $found 0]
}

# Place a macro by its lower-left corner in core coordinates, on the site and M4 track grids
proc put {inst x y orient} {
  global die_margin site_width macro_grid_y
  set master [$inst getMaster]
  set lx [expr {$die_margin + ceil($x / $site_width - 1e-6) * $site_width}]
  set ly [expr {floor(($die_margin + $y) / $macro_grid_y + 1e-6) * $macro_grid_y}]
  place_macro -macro_name [$inst getName] -location [list $lx $ly] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "compact_floorplan: %-40s %-18s %8.3f %8.3f %s" [$inst getName] [$master getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
  lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {[microns $edge] - $die_margin} }
}

lassign [size fakeregfile_64x64] rf_width rf_height
lassign [size fakeram_256x128] wide_width wide_height
lassign [size fakeram_256x64] state_width state_height
lassign [size fakeram7_256x32] index_width index_height
lassign [size fakeram7_64x256] inline_width inline_height
set rf_pins [signal_pins fakeregfile_64x64]
set wide_pins [signal_pins fakeram_256x128]
set state_pins [signal_pins fakeram_256x64]
set inline_pins [signal_pins fakeram7_64x256]

# Channel widths from the pins that face a channel and the layers that reach them
# Every macro pin is on M4 at the macro's edge, and the macros block M1 to M4, so a pin's wire
# leaves the channel on M3 or M5, which run along it. A channel's own tracks on M3 and M5
# (the core grid's M5 straps left out) and, where width is short, M5 over half of each
# flanking macro (its macro grid's M5 straps left out) must carry every facing pin at the
# global router's usable share. No channel is narrower than the two halos.
set tech [$db getTech]
set m3_track [microns [[$tech findLayer M3] getPitch]]
set m5_track [microns [[$tech findLayer M5] getPitch]]
set strap_tracks [expr {ceil(($m5_width + $m5_track) / $m5_track - 1e-9)}]
set channel_per_um [expr {1.0 / $m3_track + (1.0 - 2.0 * $strap_tracks * $m5_track / $m5_pitch) / $m5_track}]
set macro_per_um [expr {(1.0 - 2.0 * $strap_tracks * $m5_track / $macro_m5_pitch) / $m5_track}]
puts [format "compact_floorplan: a channel carries %.1f tracks an um on M3 and M5, M5 over a macro %.1f, %.0f%% usable" \
  $channel_per_um $macro_per_um [expr {100 * $channel_use}]]
# Width that carries the pins in the channel alone, and with M5 over the flanking macros' halves
proc channel_alone {pins} {
  global channel_use channel_per_um channel_min
  expr {max($channel_min, $pins / $channel_use / $channel_per_um)}
}
proc channel_shared {pins credit} {
  global channel_use channel_per_um channel_min macro_per_um
  expr {max($channel_min, ($pins / $channel_use - $credit * $macro_per_um) / $channel_per_um)}
}

# North row: the payload pairs flush with the north edge, as tall as half the core. The host and
# egress columns stand at the west and east edges, centred, so that part of each faces the row.
set north_y [expr {$core_height - $wide_height}]
set host_span [expr {5 * $rf_height + 4 * $macro_gap}]
set host_y [expr {($core_height - $host_span) / 2}]
set egress_span [expr {4 * $rf_height + 3 * $macro_gap}]
set egress_y [expr {($core_height - $egress_span) / 2}]
proc facing {pins bottom height count gap top_band} {
  # pins of a column of count macros from bottom, on the part of each above top_band
  global rf_height
  set total 0.0
  for {set i 0} {$i < $count} {incr i} {
    set low [expr {$bottom + $i * ($rf_height + $gap)}]
    set over [expr {min($rf_height, max(0.0, $low + $rf_height - $top_band))}]
    set total [expr {$total + $pins * $over / $rf_height}]
  }
  return $total
}
set host_facing [facing $rf_pins $host_y $rf_height 5 $macro_gap $north_y]
set egress_facing [facing $rf_pins $egress_y $rf_height 4 $macro_gap $north_y]
# Channels of the row, west to east: host column to descriptor macro, descriptor macro to pair 0,
# within each pair (its two macros face each other), pair 3 to the egress column
set row_channels [list \
  host [expr {round($host_facing)}] [expr {$rf_width / 2 + $wide_width / 2}] \
  descriptor $wide_pins [expr {$wide_width / 2}] \
  pair0 [expr {2 * $wide_pins}] $wide_width \
  pair1 [expr {2 * $wide_pins}] $wide_width \
  pair2 [expr {2 * $wide_pins}] $wide_width \
  pair3 [expr {2 * $wide_pins}] $wide_width \
  egress [expr {round($egress_facing)}] [expr {$wide_width / 2 + $rf_width / 2}]]
set fixed [expr {2 * $host_strip + 2 * $rf_width + 9 * $wide_width + 3 * $macro_touch_gap}]
set least 0.0
set pins_total 0
foreach {name pins credit} $row_channels {
  set need($name) [channel_shared $pins $credit]
  set least [expr {$least + $need($name)}]
  incr pins_total $pins
}
set spare [expr {$core_width - $fixed - $least}]
if {$spare < 0} {
  error "compact_floorplan: the north row needs [format %.2f [expr {-$spare}]] um more core width"
}
# What is left goes to the channels in proportion to their pins, rounded down to the site grid
foreach {name pins credit} $row_channels {
  set width($name) [expr {floor(($need($name) + $spare * $pins / $pins_total) / $site_width) * $site_width}]
  puts [format "compact_floorplan: channel %-10s %4d pins, credit %5.2f um of macro, least %5.2f um, given %5.2f um" \
    $name $pins $credit $need($name) $width($name)]
}
puts [format "compact_floorplan: north row %.2f um of macros and strips, %.2f um of channels, %.2f um spare" \
  $fixed [expr {$core_width - $fixed - $spare}] $spare]

# Host crossing: a column near the west edge, pins east, host registers in the strip outside it
for {set i 0} {$i < 5} {incr i} {
  set y [expr {$host_y + $host_span - ($i + 1) * $rf_height - $i * $macro_gap}]
  put [macro fakeregfile_64x64 "u_host_rx.g_ram\[$i\].u_ram.u_macro"] $host_strip $y MY
}

# Descriptor macro: the west end of the row, pins east into its own channel, which drains south to
# descriptor_fetch
set desc_x [expr {$host_strip + $rf_width + $width(host)}]
set desc_box [put [macro fakeram_256x128 u_fetch.u_ram_desc.u_macro] $desc_x $north_y MY]

# Payload pairs in port order west to east; the two macros of a pair face each other across the
# pair's channel, which drains south to the port's payload_buffer
set x [expr {[lindex $desc_box 2] + $width(descriptor)}]
for {set port 0} {$port < 4} {incr port} {
  set low [put [macro fakeram_256x128 "g_port\[$port\].u_payload.u_ram_low.u_macro"] $x $north_y MY]
  set high [put [macro fakeram_256x128 "g_port\[$port\].u_payload.u_ram_high.u_macro"] \
    [expr {[lindex $low 2] + $width(pair$port)}] $north_y R0]
  set x [expr {[lindex $high 2] + $macro_touch_gap}]
}
set payload_end [expr {[lindex $high 2] + $width(egress)}]

# Egress crossings: a column near the east edge in port order north to south, pins west
set egress_x [expr {$core_width - $host_strip - $rf_width}]
for {set port 0} {$port < 4} {incr port} {
  set y [expr {$egress_y + $egress_span - ($port + 1) * $rf_height - $port * $macro_gap}]
  set egress_box($port) [put [macro fakeregfile_64x64 "g_port\[$port\].u_egress.u_ram.u_macro"] $egress_x $y R0]
}
if {$payload_end > $egress_x + 1e-6} {
  error "compact_floorplan: the payload row ends at [format %.2f $payload_end] um, past the egress column at [format %.2f $egress_x] um"
}

# South band, below the row, where width is not short: each channel carries its pins alone.
# Partial-frame state and queue indices under the descriptor macro, flush with the south edge, so
# that descriptor_fetch sits between its three macros; both face east, the state macro into a
# channel of its own before the index macro.
set state_channel [channel_alone $state_pins]
set box [put [macro fakeram_256x64 u_fetch.u_ram_state.u_macro] $desc_x 0 MY]
set index_box [put [macro fakeram7_256x32 u_fetch.u_ram_index.u_macro] [expr {[lindex $box 2] + $state_channel}] 0 MY]
puts [format "compact_floorplan: channel %-10s %4d pins, alone, given %5.2f um" state $state_pins $state_channel]

# Inline slots: south centre, flush with the south edge, between decode and builder. The even
# slot's pins face the centre channel, the odd slot's face east to the builder.
set inline_channel [channel_alone $inline_pins]
set x [expr {$core_width / 2 - $inline_channel / 2 - $inline_width}]
set even [put [macro fakeram7_64x256 u_inline.u_ram_even.u_macro] $x 0 MY]
put [macro fakeram7_64x256 u_inline.u_ram_odd.u_macro] [expr {[lindex $even 2] + $inline_channel}] 0 MY
puts [format "compact_floorplan: channel %-10s %4d pins, alone, given %5.2f um" inline $inline_pins $inline_channel]
if {[lindex $index_box 2] + 2 * $macro_halo > [lindex $even 0]} {
  error "compact_floorplan: the index macro reaches the inline slots"
}

# Every macro must be placed, inside the core, on R0 or MY, and apart from every other by the touch gap
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "compact_floorplan: macro [$inst getName] is not placed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "compact_floorplan: macro [$inst getName] is turned [$inst getOrient]"
  }
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "compact_floorplan: macro [$inst getName] leaves the core"
  }
  set gap [expr {round($macro_touch_gap * $dbu) - 1}]
  foreach other $placed {
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] + $gap && [$b xMin] < [$box xMax] + $gap && [$box yMin] < [$b yMax] + $gap && [$b yMin] < [$box yMax] + $gap} {
      error "compact_floorplan: macros [$inst getName] and [$other getName] stand closer than $macro_touch_gap um"
    }
  }
  lappend placed $inst
}
puts "compact_floorplan: [llength $placed] macros placed"

# Pins from release 1.3's pin-order table: each group of an edge spread evenly over its window in
# the table's order, on the track grid of its layer
set table [open $pin_order_table]
set order {}
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match port\t* $line] || $line eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    error "compact_floorplan: $pin_order_table: cannot read '$line'"
  }
  lassign $fields name edge place layer
  dict lappend order $edge [list $place $name $layer]
}
close $table
set ports [lmap term [$block getBTerms] { if {[string match {[PG]*} [$term getSigType]]} continue; string map {\\ {}} [$term getName] }]
set listed [concat {*}[lmap edge [dict keys $order] { lmap entry [dict get $order $edge] { lindex $entry 1 } }]]
if {[lsort $ports] ne [lsort $listed]} {
  error "compact_floorplan: the pin-order table lists [llength $listed] ports for [llength $ports] signal ports of the netlist"
}

# Windows in die coordinates: host on the west edge over the core's height; each Ethernet port
# facing its egress macro and the MAC clock and reset between ports 1 and 2; on the south edge the
# AHB-Lite port around a quarter of the width, the core clock and reset at the centre between the
# inline slots, and scan east of them, as in release 1.3
set middle_x [expr {$die_width / 2}]
set quarter_x [expr {$die_width / 4}]
proc group {name} {
  foreach {pattern group} {host_* host clk_host host rst_host_n host eth0_* eth0 eth1_* eth1 eth2_* eth2 eth3_* eth3
                           clk_mac mac rst_mac_n mac ahb_* ahb clk_ahb ahb rst_ahb_n ahb clk_core core rst_core_n core scan_* scan} {
    if {[string match $pattern $name]} { return $group }
  }
  error "compact_floorplan: no pin group for $name"
}
set window(host) [list $die_margin [expr {$die_margin + $core_height}]]
for {set port 0} {$port < 4} {incr port} {
  set window(eth$port) [list [expr {$die_margin + [lindex $egress_box($port) 1]}] [expr {$die_margin + [lindex $egress_box($port) 3]}]]
}
set window(mac) [list [expr {$die_margin + [lindex $egress_box(2) 3]}] [expr {$die_margin + [lindex $egress_box(1) 1]}]]
set window(ahb) [list [expr {$quarter_x - 30}] [expr {$quarter_x + 30}]]
set window(core) [list [expr {$middle_x - 1}] [expr {$middle_x + 3}]]
set window(scan) [list [expr {$middle_x + 10}] [expr {$middle_x + 60}]]

proc track_positions {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "y"} { $grid getGridY } else { $grid getGridX }
}
proc snap {positions value} {
  set low 0
  set high [expr {[llength $positions] - 1}]
  while {$high - $low > 1} {
    set mid [expr {($low + $high) / 2}]
    if {[lindex $positions $mid] <= $value} { set low $mid } else { set high $mid }
  }
  set a [lindex $positions $low]
  set b [lindex $positions $high]
  expr {abs($value - $a) <= abs($b - $value) ? $a : $b}
}
set placed_pins 0
foreach edge {west east south} {
  if {![dict exists $order $edge]} continue
  set entries [lsort -integer -index 0 [dict get $order $edge]]
  set layer [lindex $entries 0 2]
  set axis [expr {$edge eq "south" ? "x" : "y"}]
  set tracks [track_positions $layer $axis]
  set members {}
  foreach entry $entries {
    lassign $entry place name pin_layer
    if {$pin_layer ne $layer} {
      error "compact_floorplan: $name on $pin_layer, the $edge edge's pins on $layer"
    }
    dict lappend members [group $name] $name
  }
  set position {}
  dict for {group names} $members {
    lassign $window($group) low high
    set step [expr {($high - $low) / [llength $names]}]
    set i 0
    foreach name $names {
      dict set position $name [snap $tracks [expr {round(($low + ($i + 0.5) * $step) * $dbu)}]]
      incr i
    }
  }
  # The order along the edge must be the table's, and no two pins closer than two tracks
  set previous {}
  set pitch [microns [[[$db getTech] findLayer $layer] getPitch]]
  foreach entry $entries {
    set name [lindex $entry 1]
    set at [dict get $position $name]
    if {$previous ne "" && $at - [lindex $previous 1] < round(2 * $pitch * $dbu)} {
      error "compact_floorplan: $name at [microns $at] um follows [lindex $previous 0] at [microns [lindex $previous 1]] um on the $edge edge"
    }
    set previous [list $name $at]
    if {$edge eq "south"} {
      set location [list [microns $at] 0]
      set size {0.024 0.084}
    } else {
      set location [list [expr {$edge eq "west" ? 0 : $die_width}] [microns $at]]
      set size {0.084 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    foreach pin [[$block findBTerm $name] getBPins] {
      $pin setPlacementStatus FIRM
    }
    incr placed_pins
  }
  puts [format "compact_floorplan: %s edge, %d pins on %s, groups %s" $edge [llength $entries] $layer \
    [join [lmap {group names} $members { format "%s %d (%.1f-%.1f um)" $group [llength $names] {*}$window($group) }] ", "]]
}
if {$placed_pins != [llength $ports]} {
  error "compact_floorplan: $placed_pins pins placed for [llength $ports] signal ports"
}

# M7 bands kept for the receive path's buses: a third of the tracks in three full-height bands
set m7_track 0.064
set band_width [expr {floor($core_width * $m7_share / $m7_bands / $m7_track) * $m7_track}]
set m7 [$tech findLayer M7]
for {set band 0} {$band < $m7_bands} {incr band} {
  set centre [expr {$die_margin + (2 * $band + 1) * $core_width / (2 * $m7_bands)}]
  set low [expr {round(($centre - $band_width / 2) / $m7_track) * $m7_track}]
  set high [expr {$low + $band_width}]
  odb::dbObstruction_create $block $m7 [expr {round($low * $dbu)}] 0 [expr {round($high * $dbu)}] [expr {round($die_height * $dbu)}]
  puts [format "compact_floorplan: M7 band %d from x = %.3f to %.3f um, %d tracks" $band $low $high [expr {round($band_width / $m7_track)}]]
}

# Taps, with rows kept clear of the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(OUT_DIR)/$design.odb
puts "compact_floorplan: written"

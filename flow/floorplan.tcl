# Floorplan

source flow/settings.tcl
set_thread_count $threads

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

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set outline_def [expr {[info exists ::env(OUTLINE_DEF)] ? $::env(OUTLINE_DEF) : ""}]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

# Measure the synthesized area, with every flop at the scan flop's area
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop_master]
set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set flops 0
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
  }
}
puts "floorplan: $flops flops, cells [format %.1f $cell_area] um2 at scan size, macros [format %.1f $macro_area] um2"

# Size the core, with taps counted once the rows are known
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set core_width [expr {$core_area / $core_height}]
  set taps [expr {($core_height / $row_height) * ($core_width / $tap_distance + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}

# The descriptor group stands in one column, so the core is at least that tall.
proc size {master} {
  set m [[ord::get_db] findMaster $master]
  list [microns [$m getWidth]] [microns [$m getHeight]]
}
set column 0.0
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  set column [expr {$column + [lindex [size $master] 1] + $macro_touch_gap}]
}
if {$core_height < $column} {
  set core_height $column
  set core_width [expr {$core_area / $core_height}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]

# Take a release's die where a grade drops into its place
if {$outline_def ne ""} {
  set outline [open $outline_def]
  while {[gets $outline line] >= 0} {
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> width height]} break
  }
  close $outline
  if {![info exists width]} {
    error "floorplan: no DIEAREA in $outline_def"
  }
  set core_width [expr {[microns $width] - 2 * $die_margin}]
  set core_height [expr {[microns $height] - 2 * $die_margin}]
  puts "floorplan: outline of $outline_def"
}
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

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
    error "floorplan: [llength $found] instances of $master named $name"
  }
  return [lindex $found 0]
}

# Place a macro by its lower-left corner in core coordinates
proc put {inst x y orient} {
  global die_margin site_width macro_grid_y
  set master [$inst getMaster]
  set lx [expr {$die_margin + ceil($x / $site_width - 1e-6) * $site_width}]
  set ly [expr {floor(($die_margin + $y) / $macro_grid_y + 1e-6) * $macro_grid_y}]
  place_macro -macro_name [$inst getName] -location [list $lx $ly] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-18s %8.3f %8.3f %s" [$inst getName] [$master getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
  lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {[microns $edge] - $die_margin} }
}

lassign [size fakeregfile_64x64] rf_width rf_height
lassign [size fakeram_256x128] wide_width wide_height
lassign [size fakeram_256x64] state_width state_height
lassign [size fakeram7_256x32] index_width index_height
lassign [size fakeram7_64x256] inline_width inline_height

# Host crossing: a column near the west edge, pins east, host registers in the strip outside it
set host_x $host_strip
set host_span [expr {5 * $rf_height + 4 * $macro_gap}]
set host_y [expr {($core_height - $host_span) / 2}]
for {set i 0} {$i < 5} {incr i} {
  set y [expr {$host_y + $host_span - ($i + 1) * $rf_height - $i * $macro_gap}]
  put [macro fakeregfile_64x64 "u_host_rx.g_ram\[$i\].u_ram.u_macro"] $host_x $y MY
}

# Descriptor group: north-west, pins east into the channel shared with payload pair 0
# The three macros stand in one column with small gaps, because the core is barely taller than their sum.
set desc_x [expr {$host_x + $rf_width + $channel}]
set box [put [macro fakeram_256x128 u_fetch.u_ram_desc.u_macro] $desc_x [expr {$core_height - $wide_height}] MY]
set box [put [macro fakeram_256x64 u_fetch.u_ram_state.u_macro] $desc_x [expr {[lindex $box 1] - $macro_touch_gap - $state_height}] MY]
set y [expr {[lindex $box 1] - $macro_touch_gap - $index_height}]
if {$y < 0} {
  error "floorplan: the descriptor group needs [format %.2f [expr {-$y}]] um more core height"
}
set desc_box [put [macro fakeram7_256x32 u_fetch.u_ram_index.u_macro] [expr {[lindex $box 2] - $index_width}] $y MY]

# Payload buffers: pairs back to back along the north edge, port 0 westmost, pins into the channels
set pair_x [expr {[lindex $desc_box 2] + $channel}]
set y [expr {$core_height - $wide_height}]
for {set port 0} {$port < 4} {incr port} {
  set low [put [macro fakeram_256x128 "g_port\[$port\].u_payload.u_ram_low.u_macro"] $pair_x $y R0]
  set high [put [macro fakeram_256x128 "g_port\[$port\].u_payload.u_ram_high.u_macro"] [expr {[lindex $low 2] + $macro_touch_gap}] $y MY]
  set pair_x [expr {[lindex $high 2] + $channel}]
}
set payload_end $pair_x

# Egress crossings: a column near the east edge in port order north to south, pins west
set egress_x [expr {$core_width - $host_strip - $rf_width}]
set egress_span [expr {4 * $rf_height + 3 * $macro_gap}]
set egress_top [expr {($core_height + $egress_span) / 2}]
for {set port 0} {$port < 4} {incr port} {
  set y [expr {$egress_top - ($port + 1) * $rf_height - $port * $macro_gap}]
  put [macro fakeregfile_64x64 "g_port\[$port\].u_egress.u_ram.u_macro"] $egress_x $y R0
}
if {$payload_end > $egress_x} {
  error "floorplan: the payload row ends at [format %.2f $payload_end] um, too near the egress column at [format %.2f $egress_x] um"
}

# Inline slots: south centre, pins east to the builder
set y $edge_gap
set x [expr {$core_width / 2 - $channel / 2 - $inline_width}]
put [macro fakeram7_64x256 u_inline.u_ram_even.u_macro] $x $y MY
put [macro fakeram7_64x256 u_inline.u_ram_odd.u_macro] [expr {$core_width / 2 + $channel / 2}] $y MY

# Every macro must be placed, inside the core, on R0 or MY
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: macro [$inst getName] is not placed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "floorplan: macro [$inst getName] is turned [$inst getOrient]"
  }
}

# Pins: host west, Ethernet east, AHB-Lite and scan south, each clock centred on its domain's edge
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
place_pin -pin_name clk_host -layer $pin_layer_horizontal -location [list 0 $middle_y] -force_to_die_boundary
place_pin -pin_name rst_host_n -layer $pin_layer_horizontal -location [list 0 [expr {$middle_y - 2}]] -force_to_die_boundary
place_pin -pin_name clk_mac -layer $pin_layer_horizontal -location [list $die_width $middle_y] -force_to_die_boundary
place_pin -pin_name rst_mac_n -layer $pin_layer_horizontal -location [list $die_width [expr {$middle_y - 2}]] -force_to_die_boundary
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $middle_x 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer_vertical -location [list [expr {$middle_x + 2}] 0] -force_to_die_boundary
set ahb_middle [expr {$die_width / 4}]
place_pin -pin_name clk_ahb -layer $pin_layer_vertical -location [list $ahb_middle 0] -force_to_die_boundary
place_pin -pin_name rst_ahb_n -layer $pin_layer_vertical -location [list [expr {$ahb_middle + 2}] 0] -force_to_die_boundary

set_io_pin_constraint -region left:* -pin_names [get_ports {host_*}]
set quarter [expr {$egress_span / 4}]
for {set port 0} {$port < 4} {incr port} {
  set high [expr {$die_margin + $egress_top - $port * ($rf_height + $macro_gap)}]
  set low [expr {$high - $rf_height}]
  set_io_pin_constraint -region right:$low-$high -pin_names [get_ports "eth${port}_*"]
}
set_io_pin_constraint -region bottom:[expr {$ahb_middle - 30}]-[expr {$ahb_middle + 30}] -pin_names [get_ports {ahb_*}]
set_io_pin_constraint -region bottom:[expr {$middle_x + 10}]-[expr {$middle_x + 60}] -pin_names [get_ports {scan_*}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Move each pin to its place in the release whose outline the grade takes
if {$outline_def ne ""} {
  set pins [exec sed -n {/^PINS /,/^END PINS/p} $outline_def]
  set moved 0
  foreach {-> name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)[^;]*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+ ;} $pins] {
    set name [string map {\\ {}} $name]
    set width [microns [expr {$x2 - $x1}]]
    set height [microns [expr {$y2 - $y1}]]
    place_pin -pin_name $name -layer $layer -location [list [microns $x] [microns $y]] -pin_size [list $width $height]
    foreach pin [[$block findBTerm $name] getBPins] {
      $pin setPlacementStatus [string map {FIXED FIRM} $status]
    }
    incr moved
  }
  set ports [llength [lsearch -all -inline -not [lmap term [$block getBTerms] { $term getSigType }] {[PG]*}]]
  if {$moved != $ports} {
    error "floorplan: $moved pins read from $outline_def for $ports signal ports"
  }
  puts "floorplan: $moved pins placed as in $outline_def"
}

# M7 bands kept for the receive path's buses
set m7_pitch 0.064
set band_width [expr {floor($core_width * $m7_share / $m7_bands / $m7_pitch) * $m7_pitch}]
set m7 [[$db getTech] findLayer M7]
for {set band 0} {$band < $m7_bands} {incr band} {
  set centre [expr {$die_margin + (2 * $band + 1) * $core_width / (2 * $m7_bands)}]
  set low [expr {round(($centre - $band_width / 2) / $m7_pitch) * $m7_pitch}]
  set high [expr {$low + $band_width}]
  odb::dbObstruction_create $block $m7 [expr {round($low * $dbu)}] 0 [expr {round($high * $dbu)}] [expr {round($die_height * $dbu)}]
  puts [format "floorplan: M7 band %d from x = %.3f to %.3f um" $band $low $high]
}

# Taps, with rows kept clear of the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(OUT_DIR)/$design.odb
puts "floorplan: written"

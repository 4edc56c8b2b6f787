# Floorplan picture

# Check the inputs
foreach name {FLOW_HOME DEF PNG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "picture_floorplan: $name is not set"
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  lappend lefs $platform_dir/lef/$master.lef
}
foreach file [concat $lefs [list $::env(DEF)]] {
  if {![file readable $file]} {
    error "picture_floorplan: cannot read $file"
  }
}
if {[auto_execok magick] eq ""} {
  error "picture_floorplan: ImageMagick's magick is not on PATH"
}

# Read the layout
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

# Find the kept M7 bands
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
if {[llength $bands] == 0} {
  error "picture_floorplan: no M7 routing blockage in $::env(DEF)"
}
set bands [lsort -real -index 0 $bands]
set index 0
foreach band $bands {
  puts [format "picture_floorplan: M7 band %d from x = %.3f to %.3f um" $index {*}$band]
  incr index
}

# Name each macro by its role
set macros {}
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_host_rx\.g_ram\[(\d+)\]} $name -> slot]} {
      set label "rx $slot"
    } elseif {[regexp {^u_fetch\.u_ram_(\w+)\.} $name -> role]} {
      set label $role
    } elseif {[regexp {^g_port\[(\d+)\]\.u_payload\.u_ram_(\w+)\.} $name -> port half]} {
      set label "p$port $half"
    } elseif {[regexp {^g_port\[(\d+)\]\.u_egress\.} $name -> port]} {
      set label "eg $port"
    } elseif {[regexp {^u_inline\.u_ram_(\w+)\.} $name -> half]} {
      set label "inline $half"
    } else {
      set label $name
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend macros [list [$inst getName] $label $x $y]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } elseif {[$master getType] ne "CORE_SPACER"} {
    incr cells
  }
}
if {[llength $macros] == 0} {
  error "picture_floorplan: no macro in $::env(DEF)"
}
puts "picture_floorplan: [llength $macros] macros, $cells cells, $taps taps"

# Frame the die with room for the rulers above and the band names below
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set area [list -4 -12 [expr {$die_width + 4}] [expr {$die_height + 10}]]

# Hide the wiring and every layer but M7, which carries the band blockages
# Hide the fill cells too: they cover every free site and would grey the whole core.
set script {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
}

# Fill and name the macros
foreach macro $macros {
  lassign $macro inst label x y
  append script [list gui::highlight_inst $inst 2] \n
  append script [list gui::add_label $x $y $label center white 9] \n
}

# Measure and name the bands
set index 0
foreach band $bands {
  lassign $band low high
  set top [expr {$die_height + 4}]
  append script [list gui::add_ruler $low $top $high $top "band $index"] \n
  append script [list gui::add_label [expr {($low + $high) / 2}] -6 "M7 band $index" center white 10] \n
  incr index
}

# Draw at about 1,170 pixels across
close [file tempfile raw /tmp/picture_floorplan.png]
append script [list save_image -area $area -resolution 0.27 $raw] \n
append script gui::hide \n
gui::show $script false
if {[file size $raw] == 0} {
  file delete $raw
  error "picture_floorplan: no picture drawn"
}
puts "picture_floorplan: drawn, [file size $raw] bytes"

# Cut the picture to a palette, since the cells' texture makes the full-colour file over 700 kB
if {[catch {exec magick $raw -alpha off +dither -colors 64 PNG8:$::env(PNG)} message]} {
  file delete $raw
  error "picture_floorplan: palette step failed: $message"
}
file delete $raw
puts "picture_floorplan: [file size $::env(PNG)] bytes written to $::env(PNG)"

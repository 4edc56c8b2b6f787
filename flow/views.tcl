# Hand-off views

source flow/settings.tcl
set_thread_count $threads
set out_dir $::env(OUT_DIR)
set view $::env(VIEW)

# Read the routed design at the corner of this view
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set corner_libs [dict create abstract $slow_libs ss $slow_libs tt $typical_libs ff $fast_libs]
foreach lib [dict get $corner_libs $view] {
  read_liberty $lib
}
read_db $::env(IN_DIR)/$design.odb
set clock_tree_built 1

if {$view eq "abstract"} {
  # Write the abstract with every layer in use blocked over the die
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef.bloated

  # Collect the M7 bands from the floorplan's routing blockages
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      error "views: M7 blockage from x = [expr {[$box xMin] / double($dbu)}] um does not span the die"
    }
    lappend bands [list [$box xMin] [$box xMax]]
  }
  if {[llength $bands] == 0} {
    error "views: the layout has no M7 bands"
  }

  # Cut the M7 obstruction into strips between the bands
  set strips {}
  set x [$die xMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {$low > $x} {
      lappend strips [list $x $low]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$die xMax]} {
    lappend strips [list $x [$die xMax]]
  }
  set strip_lines [lmap strip $strips {
    format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[lindex $strip 0] / double($dbu)}] \
      [expr {[$die yMin] / double($dbu)}] [expr {[lindex $strip 1] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]
  }]

  # Replace the die-wide M7 rectangle of the obstructions with the strips
  # Anything else under M7 means the writer changed, so the step stops rather than guess.
  set stream [open $out_dir/$design.lef.bloated]
  set lines [split [read $stream] \n]
  close $stream
  set obs [lsearch -regexp $lines {^\s*OBS\s*$}]
  set first [expr {$obs < 0 ? -1 : [lsearch -regexp -start $obs $lines {^\s*LAYER\s+M7\s*;}]}]
  if {$first < 0} {
    error "views: the abstract has no M7 obstruction"
  }
  set last [lsearch -regexp -start [expr {$first + 1}] $lines {^\s*(LAYER|END)\M}]
  set rects [lrange $lines [expr {$first + 1}] [expr {$last - 1}]]
  set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[llength $rects] != 1 || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} [lindex $rects 0] -> x0 y0 x1 y1]
      || [lmap edge [list $x0 $y0 $x1 $y1] { expr {round($edge * $dbu)} }] ne $die_rect} {
    error "views: the M7 obstruction is not one rectangle over the die: [join $rects { }]"
  }
  set lines [lreplace $lines [expr {$first + 1}] [expr {$last - 1}] {*}$strip_lines]
  set stream [open $out_dir/$design.lef w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  puts "views: abstract with M7 open in [llength $bands] bands, blocked in [llength $strips] strips"

  # Write the extracted wires and read them back
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$design.spef
  read_spef $out_dir/$design.spef

  # Write each mode's constraints once the wires are known, since the port budgets count from the trees' arrivals
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  define_scene func_slow -mode func -liberty $slow_libs
  define_scene shift_slow -mode shift -liberty $slow_libs
  write_sdc -mode func $out_dir/$design.func.sdc
  write_sdc -mode shift $out_dir/$design.shift.sdc

  # Find the shift view's scan_en setting
  # OpenSTA disables a clock gate's CLK to GCLK arcs while its SE pin is a constant 1, so a view that holds
  # the port leaves every register behind a gate without a clock. The view holds the value on the pins
  # that scan_en reaches through its buffers instead, and leaves the clock gates' test enables free.
  set stream [open $out_dir/$design.shift.sdc]
  set lines [split [read $stream] \n]
  close $stream
  set port_case [lsearch -all -regexp $lines {^set_case_analysis\s+[01]\s+\[get_ports\s+\{?scan_en\}?\]\s*$}]
  if {[llength $port_case] != 1} {
    error "views: the shift constraints hold scan_en [llength $port_case] times, not once"
  }
  regexp {^set_case_analysis\s+([01])} [lindex $lines $port_case] -> value

  # Trace scan_en through buffers and inverters to the pins it selects
  set held {}
  set free_gates 0
  set pending [list [list [get_nets scan_en] $value]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net level
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend pending [list [get_nets -of_objects $output] [expr {[get_property $master is_inverter] ? 1 - $level : $level}]]
        continue
      }
      # A clock gate is the one kind of cell with a clock input that is no register's clock.
      set gate 0
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $input is_clock] && ![get_property $input is_register_clock]} {
          set gate 1
        }
      }
      if {$gate} {
        incr free_gates
        continue
      }
      set name [get_full_name $pin]
      if {[regexp {[{}\\]} $name]} {
        error "views: pin $name cannot be written in braces"
      }
      lappend held "set_case_analysis $level \[get_pins {$name}\]"
    }
  }
  if {[llength $held] == 0 || $free_gates == 0} {
    error "views: scan_en reaches [llength $held] pins to hold and $free_gates clock gates"
  }

  # Write the shift view with the pins held in place of the port
  set lines [lreplace $lines $port_case $port_case \
    "# scan_en = $value is held on the pins that it selects, not on the clock gates' test enables" {*}[lsort $held]]
  set stream [open $out_dir/$design.shift.sdc w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  puts "views: shift constraints hold scan_en on [llength $held] pins and leave $free_gates clock gates free"
  puts "views: abstract, wires and constraints written"
} else {
  # One corner a session, so the model holds only this corner's delays.
  # The driving cell is left out, so that the chip's own driver is not counted twice.
  read_sdc $::env(MODEL_SDC)
  read_spef $out_dir/$design.spef
  write_timing_model -library_name ${design}_$view $out_dir/${design}_$view.lib
  puts "views: timing model at $view written"
}

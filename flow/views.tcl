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
  puts "views: abstract, wires and constraints written"
} else {
  # One corner a session, so the model holds only this corner's delays.
  # The driving cell is left out, so that the chip's own driver is not counted twice.
  read_sdc $::env(MODEL_SDC)
  read_spef $out_dir/$design.spef
  write_timing_model -library_name ${design}_$view $out_dir/${design}_$view.lib
  puts "views: timing model at $view written"
}

# Static drop of the placed grid

source flow/settings.tcl
set_thread_count $threads
set out_dir $::env(OUT_DIR)

# Read the placement at the typical corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $::env(IN_DIR)/$design.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the analysis. This value makes the placed grid of
# the rtl-freeze run drop as far as the sign-off analysis of its routed grid (5.5% on VDD).
set_layer_rc -layer M8 -resistance 0.035
set_layer_rc -layer M9 -resistance 0.035
estimate_parasitics -placement

# Take the macro powers of the limits in use, in mW
set limits [open $::env(LIMITS)]
set macro_power {}
while {[gets $limits line] >= 0} {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set macro_power $master [expr {$milliwatts / 1000.0}]
  }
}
close $limits
foreach master $macro_masters {
  if {![dict exists $macro_power $master]} {
    error "drop: no power for $master in $::env(LIMITS)"
  }
}

# Logic power from a uniform activity, macros at the limits' figures
set_power_activity -global -activity $logic_activity
report_power > $out_dir/power.rpt
set block [ord::get_db_block]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set power [dict get $macro_power $master]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macro_total [expr {$macro_total + $power}]
  }
}
puts [format "drop: macros %.1f mW, from %s" [expr {$macro_total * 1000}] $::env(LIMITS)]

# Bumps: each feeds the nearest M9 strap of its net over 16 um
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set feeds {}
foreach {net offset} [list VDD [expr {$bump_pitch / 4}] VSS [expr {3 * $bump_pitch / 4}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set stream [open $out_dir/$net.vsrc w]
  set count 0
  for {set y $offset} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $offset} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
      lassign [lindex [lsort -real -index end [lmap strap $straps { list {*}$strap [expr {abs([lindex $strap 0] - $x)}] }]] 0] nearest low high
      set centre [expr {min(max($y, $low + $bump_feed / 2), $high - $bump_feed / 2)}]
      puts $stream [format "%.3f, %.3f, %.1f, %.3f" $nearest $centre $bump_feed $supply_volts]
      for {set step -2} {$step <= 2} {incr step} {
        lappend feeds $net [format {["M9", %.3f, %.3f]} $nearest [expr {$centre + $step * $bump_feed / 4}]]
      }
      incr count
    }
  }
  close $stream
  puts "drop: $net fed by $count bumps"
}

# Feed points for the sign-off configuration, five along each bump's 16 um
set stream [open $out_dir/sources.toml w]
foreach net {VDD VSS} {
  set points [lmap {name point} $feeds { if {$name eq $net} { set point } else continue }]
  puts $stream "sources.$net = \[[join $points {, }]\]"
}
close $stream

# Solve each rail
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv
}
puts "drop: written"

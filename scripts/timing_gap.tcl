# Failing setup endpoints of a routed layout

# Read the layout with a corner's extracted parasitics, as a sign-off run leaves them
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Write each failing endpoint's worst path: slack, start, end, clock and the cells it passes
set paths [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set out [open $::env(OUT) w]
foreach path $paths {
  set cells {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [string range $name 0 [expr {$slash - 1}]]
    if {![info exists master($inst)]} {
      set master($inst) [get_property [get_cells $inst] ref_name]
    }
    lappend cells $master($inst)
  }
  puts $out [join [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property [get_property $path endpoint_clock] name] \
    [join [lsort -unique $cells] ,]] \t]
}
close $out
puts "timing_gap: [llength $paths] failing endpoints written to $::env(OUT)"

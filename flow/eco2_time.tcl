# ECO 2 timing of the synchronizers' paths and the crossing bounds

source flow/settings.tcl
source flow/eco2_settings.tcl
set_thread_count $threads
eco2_read $::env(IN_DIR)/$design.odb
source $platform_dir/setRC.tcl
set scenes [eco2_scenes]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set stages [get_cells [lmap inst [eco2_sync_insts] {$inst getName}]]
if {[llength $stages] != $eco2_sync_count} {
  error "eco2_time: [llength $stages] synchronizer stages timed, $eco2_sync_count expected"
}

# Report each scene's worst slacks
set summary [open $::env(OUT_DIR)/scenes.tsv w]
puts $summary "scene\tsetup_ps\tsetup_failing\thold_ps\thold_failing"
foreach scene $scenes {
  set row [list $scene]
  foreach {min_max option} {max -max_delay min -min_delay} {
    set slack [sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] $min_max] 1]
    tee -quiet -variable violators [list report_check_types -scenes $scene -violators $option -format end]
    lappend row $slack [regexp -all {VIOLATED} $violators]
  }
  puts $summary [join $row \t]
  puts "eco2_time: $scene worst setup [lindex $row 1] ps ([lindex $row 2] failing), hold [lindex $row 3] ps ([lindex $row 4] failing)"
}
close $summary

# List the crossing paths by clock pair, the longest of each and those over the bound
set crossings [open $::env(OUT_DIR)/crossings.tsv w]
puts $crossings "scene\tfrom\tto\tstartpoint\tendpoint\tslack_ps"
set over 0
foreach scene {func_slow shift_slow} {
  foreach from {clk_core clk_host clk_mac clk_ahb} {
    foreach to {clk_core clk_host clk_mac clk_ahb} {
      if {$from eq $to} continue
      set paths [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] -scenes $scene \
        -group_path_count 1000 -endpoint_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [format %.1f [get_property $path slack]]
        if {$worst eq ""} {
          set worst $slack
          puts "eco2_time: $scene $from to $to longest path slack $slack ps, [llength $paths] endpoints"
        }
        if {$slack < $eco2_setup_margin} {
          incr over
          puts $crossings [join [list $scene $from $to [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] $slack] \t]
        }
      }
    }
  }
}
close $crossings
puts "eco2_time: $over crossing endpoints under $eco2_setup_margin ps of their bound"

# List hold on every path into and out of the synchronizer stages, each endpoint's worst, with
# the first pin that the path's start drives
set listed [expr {[info exists ::env(HOLD_LIST_PS)] ? $::env(HOLD_LIST_PS) : $eco2_hold_margin}]
set holds [open $::env(OUT_DIR)/hold_paths.tsv w]
puts $holds "scene\tdirection\tstartpoint\tfirst_load\tendpoint\tslack_ps"
set near 0
set worst_hold ""
foreach scene $scenes {
  foreach direction {out in} {
    set ends [expr {$direction eq "out" ? [list -from $stages] : [list -to $stages]}]
    set paths [find_timing_paths -path_delay min {*}$ends -scenes $scene -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "eco2_time: no hold path $direction of the synchronizer stages in $scene"
    }
    foreach path $paths {
      set slack [format %.1f [get_property $path slack]]
      if {$worst_hold eq "" || $slack < $worst_hold} {
        set worst_hold $slack
      }
      if {$slack < $listed} {
        incr near
        set points [get_property $path points]
        set first_load [get_full_name [get_property $path endpoint]]
        foreach point [lrange $points 1 end] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "input"} {
            set first_load [get_full_name $pin]
            break
          }
        }
        puts $holds [join [list $scene $direction [get_full_name [get_property $path startpoint]] $first_load \
          [get_full_name [get_property $path endpoint]] $slack] \t]
      }
    }
    puts "eco2_time: $scene hold $direction of the stages: [llength $paths] endpoints, worst [format %.1f [get_property [lindex $paths 0] slack]] ps"
  }
}
close $holds
puts "eco2_time: $near scene endpoints of the stages under $listed ps of hold, worst $worst_hold ps"
puts "eco2_time: written"

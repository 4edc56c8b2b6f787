# ECO 2 settings

# Synchronizer stages, found by name, and their new flavour
set eco2_sync_pattern {(^|\.)(u_sync_[a-z_]+|u_rst_[a-z]+)\.stage[12]_q}
set eco2_sync_count 196
set eco2_sync_flavour SL

# Hold cells by rising delay, the smallest first
# The kit's hold buffers are barred to repair by the platform; here each is placed by name.
set eco2_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Slack to aim for on the paths of the swapped flops, and on crossing bounds
set eco2_hold_margin 5.0
set eco2_setup_margin 10.0
set eco2_rounds 4

# Scenes: both modes at the three corners
proc eco2_scenes {} {
  global func_sdc shift_sdc slow_libs typical_libs fast_libs
  set ::clock_tree_built 1
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  foreach {corner libs} [list slow $slow_libs typical $typical_libs fast $fast_libs] {
    foreach mode {func shift} {
      define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
  }
  return {func_slow shift_slow func_typical shift_typical func_fast shift_fast}
}

# Read the kit, then a database
proc eco2_read {odb} {
  global tech_lef cell_lefs macro_lefs slow_libs typical_libs fast_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [lsort -unique [concat $slow_libs $typical_libs $fast_libs]] {
    read_liberty $lib
  }
  read_db $odb
}

# Find the synchronizer stages
proc eco2_sync_insts {} {
  global eco2_sync_pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $eco2_sync_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Find the pins where a hold cell mends the paths into and out of the stages
# A path out of a stage takes its cell on the first pin that the stage drives, unless that pin lies
# on a path with too little setup slack to pay for the cell; then, and on a path into a stage, the
# cell goes on the endpoint. Each pin keeps its worst slack over every scene, and its cause.
proc eco2_hold_pins {scenes stages margin} {
  global eco2_setup_margin
  set pins [dict create]
  foreach scene $scenes {
    foreach direction {out in} {
      set ends [expr {$direction eq "out" ? [list -from $stages] : [list -to $stages]}]
      set paths [find_timing_paths -path_delay min {*}$ends -scenes $scene -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach path $paths {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set pin $end
        if {$direction eq "out"} {
          foreach point [lrange [get_property $path points] 1 end] {
            set load [get_property $point pin]
            if {[get_property $load direction] eq "input"} {
              if {[get_property $load slack_max] > $eco2_setup_margin + 2 * ($margin - $slack)} {
                set pin [get_full_name $load]
              }
              break
            }
          }
        }
        if {[string match */SI $end]} {
          set cause scan
        } elseif {[regexp {stage1_q.*/QN$} $start] && [regexp {stage2_q.*/D$} $end]} {
          set cause stage
        } else {
          set cause data
        }
        if {![dict exists $pins $pin] || $slack < [lindex [dict get $pins $pin] 0]} {
          dict set pins $pin [list $slack $cause $scene $start $end]
        }
      }
    }
  }
  return $pins
}

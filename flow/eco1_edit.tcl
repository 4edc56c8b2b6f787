# ECO 1 edits

source flow/settings.tcl
source flow/eco1_settings.tcl
source flow/eco1_changes.tcl
set_thread_count $threads
set started [clock seconds]

# Read the routed release
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(IN_DIR)/$design.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Note the release's cells, wires and pins
set cells [eco1_cells]
set wires [eco1_wires]
set pins [eco1_pins]
eco1_save $cells $::env(OUT_DIR)/release_cells.txt
eco1_save $wires $::env(OUT_DIR)/release_wires.txt

# Apply the cone edits to the rows without fill
# A kept cell that the edits rename keeps its place and counts as kept.
remove_fillers
puts "eco1_edit: edits from $::env(ECO1_EDITS)"
set eco_renamed {}
source $::env(ECO1_EDITS)
set renamed [dict create {*}$eco_renamed]
set kept_as [dict create]
dict for {old new} $renamed {
  dict set kept_as $new $old
}

# List the new cells by kind
set new {}
set kinds [dict create registers 0 {clock gates} 0 {other cells} 0]
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] || [dict exists $kept_as [$inst getName]]} continue
  lappend new [$inst getName]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    dict incr kinds {clock gates}
  } elseif {[$master isSequential]} {
    dict incr kinds registers
  } else {
    dict incr kinds {other cells}
  }
}
eco1_write_names $new $::env(OUT_DIR)/new_cells.txt

# Count the removed cells and the reconnected pins of the others
set removed 0
set reconnected 0
dict for {name list} $pins {
  set inst [$block findInst [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  foreach {pin net} $list {
    set now [[$inst findITerm $pin] getNet]
    if {$now eq "NULL" || [$now getName] ne $net} {
      incr reconnected
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $list [[$iterm getMTerm] getName]]} {
      incr reconnected
    }
  }
}
set kept_cells $cells
set kept_pins $pins
dict for {old_name new_name} $renamed {
  dict set kept_cells $new_name [dict get $cells $old_name]
  dict unset kept_cells $old_name
  dict set kept_pins $new_name [dict get $pins $old_name]
  dict unset kept_pins $old_name
}
set touched [eco1_touched_nets $kept_cells $kept_pins]
eco1_write_names $touched $::env(OUT_DIR)/touched_nets.txt
set others [list "[llength $new] new cells ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]), [dict size $renamed] kept cells renamed" \
  "$removed cells removed, $reconnected pins of kept cells reconnected, [llength $touched] nets touched"]
foreach line $others {
  puts "eco1_edit: $line"
}

write_db $::env(OUT_DIR)/$design.odb
write_verilog $::env(OUT_DIR)/$design.v
eco1_figures eco1_edit $started $cells $wires $others
puts "eco1_edit: written"

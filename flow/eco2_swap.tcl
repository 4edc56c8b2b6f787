# ECO 2 synchronizer swap

source flow/settings.tcl
source flow/eco2_settings.tcl
source flow/eco1_changes.tcl
set_thread_count $threads
set started [clock seconds]
eco2_read $::env(IN_DIR)/$design.odb
set block [ord::get_db_block]

# Note the release's cells and wires, which every later step counts its changes against
eco1_save [eco1_cells] $::env(OUT_DIR)/release_cells.txt
eco1_save [eco1_wires] $::env(OUT_DIR)/release_wires.txt
set cells [eco1_cells]
set wires [eco1_wires]

# Find the stages and check their count
set stages [eco2_sync_insts]
if {[llength $stages] != $eco2_sync_count} {
  error "eco2_swap: [llength $stages] synchronizer stages found, $eco2_sync_count expected"
}

# Swap each stage in place to the same cell in the new flavour
# The flavours share one footprint, so pins and wires stay where they are.
set swapped {}
set kept {}
foreach inst $stages {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFHx[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
    error "eco2_swap: [$inst getName] is $master, not a scan flop"
  }
  if {$flavour eq $eco2_sync_flavour} {
    lappend kept [$inst getName]
    continue
  }
  set target [[ord::get_db] findMaster ${size}_ASAP7_75t_$eco2_sync_flavour]
  if {[$target getWidth] != [[$inst getMaster] getWidth] || [$target getHeight] != [[$inst getMaster] getHeight]} {
    error "eco2_swap: ${size}_ASAP7_75t_$eco2_sync_flavour differs in size from $master"
  }
  $inst swapMaster $target
  lappend swapped [$inst getName]
}
foreach inst $stages {
  $inst setDoNotTouch 1
}
puts "eco2_swap: [llength $stages] synchronizer stages, [llength $swapped] swapped to ${eco2_sync_flavour}VT, [llength $kept] already ${eco2_sync_flavour}VT: $kept"
eco1_write_names [lmap inst $stages {$inst getName}] $::env(OUT_DIR)/sync_stages.txt

write_db $::env(OUT_DIR)/$design.odb
write_def $::env(OUT_DIR)/$design.def
eco1_figures eco2_swap $started $cells $wires [list "[llength $stages] synchronizer stages, [llength $swapped] swapped, [llength $kept] kept"]
puts "eco2_swap: written"

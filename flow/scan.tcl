# Scan swap

source flow/settings.tcl
set_thread_count $threads

# Read the power grid stage
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(IN_DIR)/$design.odb

# Replace every flop by its scan twin
source $::env(SCAN_REPLACE)

# Join the test enable of every clock gate to scan_en
# Synthesis ties the enable of the gates that it infers low, which would stop their clocks in shift.
set block [ord::get_db_block]
set enable [$block findNet scan_en]
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] ne $enable} {
    $pin disconnect
    $pin connect $enable
    incr joined
  }
}
puts "scan: $joined clock gates joined to scan_en"
global_connect

write_db $::env(OUT_DIR)/$design.odb
puts "scan: written"

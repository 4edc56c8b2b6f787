# Scan stitch

source flow/settings.tcl
set_thread_count $threads

# Read the global placement
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(IN_DIR)/$design.odb

# Link the chains by location
set scan_chain_file $::env(OUT_DIR)/scan_chains.txt
source $::env(SCAN_STITCH)
global_connect

write_db $::env(OUT_DIR)/$design.odb
puts "stitch: written"

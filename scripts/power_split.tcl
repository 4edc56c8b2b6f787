# Power by class of the sign-off layout on the workload's activity

source flow/settings.tcl
set signoff_dir $::env(SIGNOFF_DIR)

# Read the sign-off database, its typical wires and its macro views
foreach lib [cell_libs TT] {
  read_liberty $lib
}
foreach lib [lsort [glob $signoff_dir/power/macro*.lib]] {
  read_liberty $lib
}
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/TT.spef
source $signoff_dir/power/ports.sdc

# Annotate the workload's activity, then report by class and the macros one by one
# The activity file keeps its figures in the namespace of the sign-off command's scripts, which must exist first.
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl
report_power -digits 6
report_power -instances [get_cells -filter "ref_name =~ fake*"] -digits 6

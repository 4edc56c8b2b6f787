# Both modes at the slow and the fast corner

set clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs

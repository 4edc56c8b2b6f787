# Endpoints that no mode times

set lists {}
foreach file $argv {
  set stream [open $file]
  lappend lists [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
}
set untimed [lindex $lists 0]
foreach other [lrange $lists 1 end] {
  set untimed [lmap pin $untimed { if {$pin in $other} { set pin } else continue }]
}
foreach pin [lrange $untimed 0 19] {
  puts "check: untimed in every mode: $pin"
}
puts "check: [llength $untimed] endpoints untimed in every mode"
exit [expr {[llength $untimed] > 0}]

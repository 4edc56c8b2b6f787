# Flush flag lead at the crossings of a routed layout

package require json

set run $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set table $::env(TABLE)

# Read the corner's libraries, as the sign-off run lists them
set stream [open $run/timing/func/$corner/sta.tcl]
set text [read $stream]
close $stream
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
  error "no library list in $run/timing/func/$corner/sta.tcl"
}
suppress_message STA 1212
foreach library $libraries { read_liberty $library }

# Read the layout and its wires
read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Clocks only, so that the crossings keep both setup and hold checks, at the periods and setup
# uncertainties that the layout was timed with. The crossing figures count from each launch edge,
# and the synchronizers' resolution paths take the period and the uncertainty.
foreach {clock period uncertainty} $::env(CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Derate as the functional mode does
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Crossing, writer clock, synchronizer, flag bits, pointer bits
set crossings {}
for {set port 0} {$port < 4} {incr port} {
  lappend crossings [list egress$port.core_to_mac clk_core g_port\[$port\].u_egress.u_sync_to_mac {7} {0 1 2 3 4 5 6}]
  lappend crossings [list egress$port.mac_to_core clk_mac g_port\[$port\].u_egress.u_sync_to_core {7} {0 1 2 3 4 5 6}]
}
lappend crossings [list host_req.core_to_host clk_core u_host_req.u_sync_to_host {3} {0 1 2}]
lappend crossings [list host_req.core_down clk_core u_host_rx.u_sync_to_host {8} {}]
lappend crossings [list host_req.host_to_core clk_host u_host_req.u_sync_to_core {3} {0 1 2}]
lappend crossings [list host_rx.host_to_core clk_host u_host_rx.u_sync_to_core {7 8} {0 1 2 3 4 5 6}]
lappend crossings [list host_rx.core_to_host clk_core u_host_rx.u_sync_to_host {7 8 9} {0 1 2 3 4 5 6}]

# Time one path: launch clock arrival, data path, capture clock arrival, the
# flop's own setup or hold, slack, and the slews at D and at the clock pin, in ps
proc measure {from to delay} {
  sta::redirect_string_begin
  report_checks {*}$from {*}$to -path_delay $delay -format json
  set report [sta::redirect_string_end]
  set checks [dict get [json::json2dict [string range $report [string first "\{\"checks\"" $report] end]] checks]
  if {[llength $checks] != 1} {
    error "[llength $checks] $delay paths $from $to"
  }
  set check [lindex $checks 0]
  set launch [lindex [dict get $check source_clock_path] end]
  set end [lindex [dict get $check source_path] end]
  set capture [lindex [dict get $check target_clock_path] end]
  set ps {{seconds} { format %.1f [expr {$seconds * 1e12}] }}
  list [dict get $check startpoint] [dict get $check endpoint] \
    [apply $ps [dict get $launch arrival]] [apply $ps [expr {[dict get $end arrival] - [dict get $launch arrival]}]] \
    [apply $ps [dict get $capture arrival]] [apply $ps [dict get $check margin]] [apply $ps [dict get $check slack]] \
    [apply $ps [dict get $end slew]] [apply $ps [dict get $capture slew]]
}

# Flags rise late, pointer bits fall early; the latest edge of each pointer bit too
set out [open $table w]
puts $out [join {corner crossing kind bit startpoint endpoint launch_ps path_ps capture_ps check_ps slack_ps data_slew_ps clock_slew_ps} \t]
foreach crossing $crossings {
  lassign $crossing name writer sync flags pointer
  puts "crossing_lead: $corner $name"
  foreach bit $flags {
    set to [list -rise_to [get_pins "$sync.stage1_q\[$bit\]\$_DFF_P_/D"]]
    puts $out [join [concat $corner $name flag $bit [measure [list -from [get_clocks $writer]] $to max]] \t]
  }
  foreach bit $pointer {
    set to [list -fall_to [get_pins "$sync.stage1_q\[$bit\]\$_DFF_P_/D"]]
    puts $out [join [concat $corner $name pointer $bit [measure [list -from [get_clocks $writer]] $to min]] \t]
    set to [list -to [get_pins "$sync.stage1_q\[$bit\]\$_DFF_P_/D"]]
    puts $out [join [concat $corner $name pointer_late $bit [measure [list -from [get_clocks $writer]] $to max]] \t]
  }
}

# Time left to each first stage to settle before the second stage takes it
set banks {u_host_rx.u_sync_to_core u_host_rx.u_sync_to_host u_host_req.u_sync_to_core u_host_req.u_sync_to_host
  u_regs.u_sync_to_core u_regs.u_sync_to_ahb}
for {set port 0} {$port < 4} {incr port} {
  lappend banks g_port\[$port\].u_egress.u_sync_to_core g_port\[$port\].u_egress.u_sync_to_mac
}
foreach bank $banks {
  puts "crossing_lead: $corner $bank resolution"
  set from [list -from [get_pins "$bank.stage1_q*/CLK"]]
  set to [list -to [get_pins "$bank.stage2_q*/D"]]
  puts $out [join [concat $corner $bank resolution - [measure $from $to max]] \t]
}
close $out
puts "crossing_lead: $corner written to $table"

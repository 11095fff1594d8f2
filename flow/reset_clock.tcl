set corners [dict create [string tolower $::env(CORNER)] $::env(CORNER)]
set checkpoint 6_final
source flow/open_corners.tcl
set scene [lindex [dict keys $corners] 0]
read_spef $out/views/$level.spef

# the clock alone, as the views and the port-register summary (flow/port_clock.tcl) are written
source /opt/signoff/sdc.tcl
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# rising clock arrival at a register's clock pin, midway between early and late, in ps
proc register_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    return ""
  }
  return [expr {[lindex [dict values [dict get $times clk]] 0] * 1e12}]
}

# the registers that rst_n reaches, clock gates left out. the top's reset synchronizer launches rst_n to every one of
# them, so the project's port-clock check pairs it with each: the top's clock balance (flow/balance_top.tcl) needs
# their whole range, which the port-register summary, leaving rst_n out, does not give.
set inputs {}
set net [[$block findBTerm rst_n] getNet]
if {$net eq "NULL"} {
  error "$level has no rst_n net"
}
foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
  if {[get_property $pin direction] eq "input"} {
    lappend inputs $pin
  }
}
if {![llength $inputs]} {
  error "rst_n of $level drives no pin"
}
set clock_pins [dict create]
foreach end [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] {
  set clock [[$end instance] find_pin CLK]
  if {$clock ne "NULL" && ![string match ICG* [get_name [[$end instance] liberty_cell]]]} {
    dict set clock_pins [get_full_name $clock] $clock
  }
}
# arrivals are read from the timing graph, which a timing report brings up to date
report_worst_slack -max
set times {}
dict for {name pin} $clock_pins {
  set time [register_arrival $pin]
  if {$time ne ""} {
    lappend times $time
  }
}
if {[llength $times] < 10} {
  error "only [llength $times] registers behind rst_n found in $level"
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set summary [open $out/views/${level}_reset_clock_$scene.txt w]
puts $summary [format "reset_registers %d" [llength $times]]
puts $summary [format "reset_mean_ps %.1f" $mean]
puts $summary [format "reset_min_ps %.1f" [tcl::mathfunc::min {*}$times]]
puts $summary [format "reset_max_ps %.1f" [tcl::mathfunc::max {*}$times]]
close $summary
puts [format "%s %s: %d registers behind rst_n, mean %.1f ps, %.1f to %.1f ps" $level $scene \
  [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

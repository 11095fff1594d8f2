set corners [dict create [string tolower $::env(CORNER)] $::env(CORNER)]
set checkpoint 6_final
source flow/open_corners.tcl
set scene [lindex [dict keys $corners] 0]
read_spef $out/views/$level.spef

# the clock alone, as the views are written, so that no port driver is counted into the insertion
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

report_worst_slack -max

# the port registers: the first registers, clock gates left out, behind every functional input and the last ones ahead of every output,
# traced from the pins on the ports' nets, since get_fanin crashes on an output port
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[regexp {^(clk|rst_n|scan_in|scan_out|scan_en|test_mode)} [get_name $port]]} continue
  set direction [get_property $port direction]
  set net [[$block findBTerm [get_name $port]] getNet]
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {$direction eq "input" && [get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output" && [get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
}
set clock_pins {}
foreach end [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] {
  set clock [[$end instance] find_pin CLK]
  if {$clock ne "NULL" && ![string match ICG* [get_name [[$end instance] liberty_cell]]]} {
    dict set clock_pins [get_full_name $clock] $clock
  }
}
foreach start [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] {
  if {[$start is_top_level_port]} continue
  set clock [[$start instance] find_pin CLK]
  if {$clock ne "NULL" && ![string match ICG* [get_name [[$start instance] liberty_cell]]]} {
    dict set clock_pins [get_full_name $clock] $clock
  }
}
set times {}
dict for {name pin} $clock_pins {
  set time [register_arrival $pin]
  if {$time ne ""} {
    lappend times $time
    if {[info exists ::env(PORT_CLOCK_LIST)]} {
      puts [format "port register %-60s %6.1f" $name $time]
    }
  }
}
if {[llength $times] < 10} {
  error "only [llength $times] port registers found in $level"
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set all_mean [expr {[mean_clock_arrival clk] * 1.0}]

# carried with the views: the top balances its tree against the mean, and the spread is held to the port skew limit
set summary [open $out/views/${level}_port_clock_$scene.txt w]
puts $summary [format "port_registers %d" [llength $times]]
puts $summary [format "port_mean_ps %.1f" $mean]
puts $summary [format "port_min_ps %.1f" [tcl::mathfunc::min {*}$times]]
puts $summary [format "port_max_ps %.1f" [tcl::mathfunc::max {*}$times]]
puts $summary [format "register_mean_ps %.1f" $all_mean]
close $summary
puts [format "%s %s: %d port registers, mean %.1f ps, %.1f to %.1f ps; all registers %.1f ps" $level $scene \
  [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $all_mean]

set checkpoint 3_2_stitch
source flow/open.tcl
read_constraints func
free_test_controls

# a tie cell beside each pin that it holds, so that no constant runs across the die
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# electrical repair, then setup repair with SLVT allowed
estimate_parasitics -placement
repair_design {*}$repair_design_args
repair_timing -setup -skip_last_gasp -max_utilization 70

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $out/3_3_place.odb

# timing in functional mode, ideal clocks
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set report $out/3_3_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report

# cells by kind and threshold
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {kind pattern} {
    taps TAPCELL* flops SDFH* synchronizers DFF* clock_gates ICG* buffers {BUF*} ties TIE* memories fake* logic *
  } {
    if {[string match $pattern $name]} {
      dict incr counts $kind
      break
    }
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
set cells [expr {[llength [$block getInsts]] - [dict get $counts taps]}]
set summary [open $out/3_3_place.rpt w]
dict for {kind count} $counts {
  puts $summary [format "%-14s %7d" $kind $count]
}
puts $summary [format "%-14s %7d" cells $cells]
puts $summary [format "%-14s %7.1f%%" slvt_share [expr {100.0 * ([dict exists $counts slvt] ? [dict get $counts slvt] : 0) / $cells}]]
puts $summary [format "%-14s %7.1f ps" wns [worst_slack -max]]
puts $summary [format "%-14s %7.1f ps" tns [total_negative_slack -max]]
close $summary

# picture of the placed layout
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/3_3_place.png

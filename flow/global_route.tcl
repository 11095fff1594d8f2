set corners {slow SS fast FF}
set checkpoint 4_cts
source flow/open_corners.tcl
set ::clock_tree_built 1
read_constraints func
free_test_controls

# signals on the level's layers, clocks from M4 up, with a quarter of each layer held back for the detailed router
set top_layer [lindex [split $routing_layers -] end]
set_routing_layers -signal $routing_layers -clock M4-$top_layer
set_global_routing_layer_adjustment $routing_layers 0.25

global_route -congestion_report_file $out/5_1_global_route_congestion.rpt -verbose

# repair with the routed wires' parasitics, rerouting only the nets that change. setup keeps 10 ps in hand for the
# extracted wires.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design {*}$repair_design_args
repair_timing -setup -setup_margin 10 -skip_last_gasp -max_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
insert_port_buffers
estimate_parasitics -global_routing
repair_design {*}$repair_design_args
detailed_placement
global_route -end_incremental

# a full route of the repaired design, since the incremental one does not always leave its guides in the database
global_route -congestion_report_file $out/5_1_global_route_congestion.rpt -verbose

check_placement -verbose
write_db $out/5_1_global_route.odb

# timing in functional mode on the global routes
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
set report $out/5_1_global_route_timing.rpt
file delete $report
foreach scene [dict keys $corners] {
  report_clock_skew -setup -scenes $scene >> $report
  report_clock_skew -hold -scenes $scene >> $report
  report_clock_latency -scenes $scene >> $report
  report_checks -path_delay max -scenes $scene -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 -format end >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary 5_1_global_route

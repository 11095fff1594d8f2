set corners {slow SS fast FF}
set checkpoint 5_2_detail_route
source flow/open_corners.tcl
set ::clock_tree_built 1
read_constraints func
free_test_controls

# parasitics of the routed wires, one extraction for both corners as the platform has one set of rules
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_eco.spef
foreach scene [dict keys $corners] {
  read_spef -corner $scene $out/5_3_eco.spef
}
report_worst_slack -max
report_worst_slack -min

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source flow/clock_gates.tcl
swap_late_clock_gates
report_worst_slack -max

# setup on the extracted wires by threshold swaps alone, with a wider margin than at global route, since sign-off
# read the first routed bank 5 ps worse than the global routes did. incremental global routing keeps the repair from
# stopping, but it drops the detailed wires of the nets that it touches.
set top_layer [lindex [split $routing_layers -] end]
set_routing_layers -signal $routing_layers -clock M4-$top_layer
global_route -start_incremental
repair_timing -setup -setup_margin 20 -sequence vt_swap -max_utilization 70
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min

# so the swaps go onto an untouched copy of the routed database. a swapped cell keeps its footprint and pins, so
# every wire stays as routed.
set routed [odb::dbDatabase_create]
odb::read_db $routed $out/5_2_detail_route.odb
set routed_block [[$routed getChip] getBlock]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the repair added $name"
  }
  set was [dict get $before $name]
  set now [[$inst getMaster] getName]
  if {$was eq $now} continue
  regsub {_ASAP7_75t_S?[LR]$} $was {} was_cell
  regsub {_ASAP7_75t_S?[LR]$} $now {} now_cell
  if {$was_cell ne $now_cell} {
    error "the repair changed $name from $was to $now"
  }
  if {![[$routed_block findInst $name] swapMaster [$routed findMaster $now]]} {
    error "$name could not take $now"
  }
  incr swaps
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "the repair removed cells"
}
puts "eco: $swaps threshold swaps"
odb::write_db $routed $out/5_3_eco.odb

# timing of the swapped cells on the routed wires' parasitics
write_summary 5_3_eco

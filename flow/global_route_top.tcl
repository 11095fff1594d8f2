# Global route of the top: flow/global_route.tcl, with the paths into the partitions' rst_n pins left out of its
# timing repair by a false path that holds only while each repair_timing call runs. The routed repair times and
# balances those paths against the partitions' reset registers (flow/balance_top.tcl), and the stage's timing report
# includes them. On the final top of run closing-6, on the views of commit 9a50474, the setup repair here rebuffered
# the reset tree into u_bank3 (-204 ps before repair) and stopped the incremental router on an edge usage that had
# underflowed (GRT-0228, usage 65535 on one edge); with the reset trees set dont_touch instead, the resizer stopped on
# a pin swap at a gate on such a net (ODB-0372). repair_design still fixes their slew and long wires.
rename repair_timing flow_repair_timing
proc repair_timing {args} {
  set resets [get_pins {u_bank*/rst_n u_replay/rst_n}]
  if {[llength $resets] != 5} {
    error "global_route_top: [llength $resets] partition reset pins, where the top has 5"
  }
  set_false_path -to $resets
  set status [catch {uplevel 1 [list flow_repair_timing {*}$args]} message options]
  unset_path_exceptions -to $resets
  return -options $options $message
}
source flow/global_route.tcl

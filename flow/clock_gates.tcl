# clock gates come from synthesis in the low-threshold flavour, which the repair does not change. a gate whose enable
# is within the setup margin takes the super-low-threshold flavour of its size: the same footprint and pins, and a
# setup time 13 ps shorter at SS (ICGx2, 53.6 against 40.5 ps on the replay's pf_ready path into an issue-queue slot's
# gate, run signoff-4). its output then switches a few ps earlier, which a hold repair after it sees.
proc swap_late_clock_gates {} {
  set block [ord::get_db_block]
  set gate_swaps 0
  foreach inst [$block getInsts] {
    set was [[$inst getMaster] getName]
    if {![regexp {^(ICG\w+)_ASAP7_75t_L$} $was match size]} continue
    set enable [get_pins -quiet [$inst getName]/ENA]
    if {![llength $enable]} {
      error "clock gate [$inst getName] has no ENA pin"
    }
    set slack [get_property $enable slack_max]
    if {$slack eq "" || $slack >= 20} continue
    set now [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    if {$now eq "NULL" || ![$inst swapMaster $now]} {
      error "clock gate [$inst getName] could not take ${size}_ASAP7_75t_SL"
    }
    puts [format "eco: clock gate %s enable slack %.2f ps, %s to %s" [$inst getName] $slack $was [$now getName]]
    incr gate_swaps
  }
  puts "eco: $gate_swaps clock gates take the super-low threshold"
}

# every mode's constraints are loaded at once, each on scenes of its own. shift mode comes first because a mode's port
# budgets take their reference register from the clock arrivals of all scenes loaded when its constraints are read,
# and in shift mode OpenSTA passes no edge through a clock gate held open. a register behind a gate, chosen over the
# other modes' scenes, leaves every shift-mode input untimed.
set modes {shift func capture}
set scenes {}
foreach mode $modes {
  lappend scenes ${mode}_slow SS ${mode}_fast FF
}
set_mode [lindex $modes 0]
set corners [lrange $scenes 0 3]

# called by open_corners.tcl once the libraries are read. the estimator sizes its wire RC tables for the scenes that
# exist when the RC is set, so the other modes' scenes must be made before that.
proc add_scenes {} {
  global modes scenes memory_names
  foreach mode [lrange $modes 1 end] {
    set_mode $mode
    foreach {scene corner} [dict filter $scenes key ${mode}_*] {
      set libraries $memory_names
      set iterator [sta::liberty_library_iterator]
      while {[$iterator has_next]} {
        set name [[$iterator next] name]
        if {[string match *_${corner}_* $name] || [string match *_[string tolower $corner] $name]} {
          lappend libraries $name
        }
      }
      $iterator finish
      tee -variable messages [list define_scene $scene -mode $mode -liberty [lsort -unique $libraries]]
      if {[regexp {\[(WARNING|ERROR) STA-[0-9]+[^\n]*} $messages found]} {
        error "scene $scene: $found"
      }
    }
  }
}

set checkpoint 5_2_detail_route
source flow/open_corners.tcl
set ::clock_tree_built 1
set eco_hold_margin 10
# setup moves that keep every other net's routing: rebuffering, cloning and splitting stop on the stored global
# routes (RSZ-0074) and unbuffering crashes (in its slew estimate), as tried on the replay
set eco_setup_moves vt_swap,sizeup,swap

# constraints of each mode, exactly as sign-off reads them
foreach mode $modes {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  if {[sta::cmd_mode_name] ne $mode} {
    error "constraints for $mode would go to [sta::cmd_mode_name] mode"
  }

  # the arrival helper that the constraints source refuses a second input delay with a reference pin on a port, and
  # it keeps one record for the session. every mode has its own delays, so the record is cleared between modes.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  read_constraints $mode
}

# worst slack of every scene
proc scene_slacks {label} {
  global scenes
  dict for {scene corner} $scenes {
    set hold [worst_slack -min -scene $scene]
    set setup [worst_slack -max -scene $scene]
    puts [format "eco: %-13s %-13s hold %8.2f ps  setup %8.2f ps" $label $scene $hold $setup]
  }
}

# parasitics of the routed wires, one extraction for both corners as the platform has one set of rules
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_eco_input.spef

# the extractor re-encodes every wire in an order of its own, which the detailed router reads as broken routes with
# some hundred thousand violations. the wires are put back from an untouched copy of the routed database, and the
# extractor's own data is dropped.
set routed [odb::dbDatabase_create]
odb::read_db $routed $out/$checkpoint.odb
set routed_block [[$routed getChip] getBlock]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    [odb::dbWire_create $net] append [[$routed_block findNet [$net getName]] getWire]
  }
  $net destroyCCSegs
  $net destroyRSegs
  $net destroyCapNodes 0
  $net setWireOrdered 0
  $net setRCgraph 0
}
odb::dbDatabase_destroy $routed

foreach scene [dict keys $scenes] {
  read_spef -corner $scene $out/5_3_eco_input.spef
}
scene_slacks routed
set started [clock seconds]

# cells, connections and wires as routed
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc wire_data {wire} {
  set data {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}
set signal_nets {}
set pins [dict create]
set wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  lappend signal_nets [$net getName]
  dict set pins [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    dict set wires [$net getName] [wire_data [$net getWire]]
  }
}
puts "eco: [dict size $wires] of [llength $signal_nets] signal nets routed"

source flow/clock_gates.tcl
proc super_low_clock_gates {} {
  llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] ICG*_ASAP7_75t_SL]
}
set gate_swaps [expr {-[super_low_clock_gates]}]
swap_late_clock_gates
incr gate_swaps [super_low_clock_gates]
scene_slacks gates

# setup by threshold swaps, sizing and pin swaps, then hold by delay cells and sizing. the global router watches every change (a swap
# outside its watch crashed it), routes the changed nets, and drops the detailed wires of the nets that it reroutes,
# which the detailed router then routes again. slews are not repaired here: repair_design walks every net and stops
# (RSZ-0074) on nets whose stored global routes do not reach all their pins, so the flow's earlier repairs keep 20 ps
# of slew in hand instead.
global_route -start_incremental
repair_timing -setup -setup_margin 20 -sequence $eco_setup_moves -max_utilization 70
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 70
insert_port_buffers
scene_slacks repaired

# a cell keeps its place where the repair left its footprint as it was. a threshold swap keeps the footprint when
# every pin shape of the new master matches the old one.
proc same_footprint {was now} {
  global footprints
  if {$was eq $now} {
    return 1
  }
  if {![info exists footprints($was,$now)]} {
    set shapes {}
    foreach name [list $was $now] {
      set master [[ord::get_db] findMaster $name]
      set shape [list [$master getWidth] [$master getHeight]]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend shape [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
      lappend shapes $shape
    }
    set footprints($was,$now) [string equal {*}$shapes]
  }
  return $footprints($was,$now)
}
set added 0
set swapped 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    continue
  }
  set was [lindex [dict get $cells $name] 0]
  set now [[$inst getMaster] getName]
  if {![same_footprint $was $now]} {
    incr resized
    continue
  }
  if {$was ne $now} {
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength [$block getInsts]] != [dict size $cells] + $added} {
  error "the repair removed cells"
}
puts "eco: $added cells added, $resized resized, $swapped threshold swaps, [llength $locked] cells locked"

# swaps alone keep every footprint and pin, so the swaps go onto an untouched copy of the routed database and no net
# is routed again
set rerouted [expr {$added > 0 || $resized > 0}]
if {!$rerouted} {
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $out/$checkpoint.odb
  set routed_block [[$routed getChip] getBlock]
  foreach inst [$block getInsts] {
    set now [$inst getMaster]
    set copy [$routed_block findInst [$inst getName]]
    if {$copy eq "NULL"} {
      error "[$inst getName] is not in the routed database"
    }
    if {[[$copy getMaster] getName] ne [$now getName] && ![$copy swapMaster [$routed findMaster [$now getName]]]} {
      error "[$inst getName] could not take [$now getName] in the routed database"
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set copy [$routed_block findNet [$net getName]]
    if {$copy eq "NULL" || [net_pins $copy] ne [dict get $pins [$net getName]]} {
      error "net [$net getName] differs from the routed database"
    }
  }
  odb::write_db $routed $out/5_3_eco.odb
  odb::dbDatabase_destroy $routed
  set changed {}
  set dropped {}
  set kept [dict size $wires]
  set repaired {}
  set beside {}
  set counts {}
  puts "eco: swaps only, every net keeps its routed wire"
}

# cells added or resized: only they move, and the changed nets are routed again
if {$rerouted} {
  # only the new and resized cells move
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets whose pins changed or moved lose their wires; every other net keeps its own
  set changed {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] was location orient
      if {$location eq [$inst getLocation] && $orient eq [$inst getOrient] && [same_footprint $was [[$inst getMaster] getName]]} continue
      if {$location ne [$inst getLocation]} {
        incr moved
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
  set destroyed 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set removed 0
  foreach name $signal_nets {
    if {[$block findNet $name] eq "NULL"} {
      incr removed
    }
  }
  puts "eco: [dict size $changed] nets changed ($destroyed had wires, $removed removed), $moved resized cells moved"
  global_route -end_incremental

  # the global router drops the wires of the nets that it reroutes; those outside the changed set are listed
  set dropped {}
  dict for {name data} $wires {
    if {[dict exists $changed $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      lappend dropped $name
    }
  }
  puts "eco: [llength $dropped] unchanged nets lost their wires in global routing: [lrange $dropped 0 9]"

  # the router keeps every net that still has its wires through its first three iterations and routes the others.
  # from the fourth on it repairs what it finds, which can move nearby wires, so every iteration's violations are
  # written to tell those nets.
  set top_layer [lindex [split $routing_layers -] end]
  set_routing_layers -signal $routing_layers -clock M4-$top_layer
  foreach report [glob -nocomplain $out/5_3_eco_drc.rpt*] {
    file delete $report
  }
  # the router can stop with DRT-1231 on a pin without an access point, on a net that the repair did not touch. the
  # nets of the pins that it names lose their wires too, and it routes again, at most three times. tee keeps the
  # router's messages even when it stops; the log file is not yet written out at that point.
  set attempt 0
  while 1 {
    set router_log ""
    if {![catch {tee -variable router_log [list detailed_route \
      -output_drc $out/5_3_eco_drc.rpt \
      -drc_report_iter_step 1 \
      -verbose 1]} message]} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $router_log]
    if {![llength $pins] || [incr attempt] > 3} {
      error "the router stopped: $message"
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "the router named $pin, which is on no net"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set changed [$net getName] 1
      puts "eco: $pin has no access point; [$net getName] is routed again"
    }
  }
  set iterations [regexp -all -inline -line {DRT-0199\]\s+Number of violations = ([0-9]+)} $router_log]
  if {![llength $iterations]} {
    error "the router reported no iteration"
  }
  set counts [lmap {line count} $iterations {set count}]
  puts "eco: router violations by iteration: $counts"
  if {[lindex $counts end] != 0} {
    error "the router left [lindex $counts end] violations at its last iteration"
  }

  # nets named by the router's violations, and where the violations lay
  set named [dict create]
  set markers {}
  foreach report [glob -nocomplain $out/5_3_eco_drc.rpt*] {
    set file [open $report]
    set text [read $file]
    close $file
    foreach {match kind name} [regexp -all -inline {(net|iterm):(\S+)} $text] {
      if {$kind eq "iterm"} {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getNet] getName]
      }
      dict set named $name 1
    }
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      lappend markers [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
    }
  }

  # distance from a net's wire to the nearest violation, in um
  proc marker_distance {wire} {
    global markers
    set xs {}
    set ys {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      return 1e9
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set nearest 1e9
    foreach marker $markers {
      lassign $marker x1 y1 x2 y2
      set dx [expr {max(0, max($x1 - $right, $left - $x2))}]
      set dy [expr {max(0, max($y1 - $top, $bottom - $y2))}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    return [ord::dbu_to_microns [expr {round($nearest)}]]
  }

  # every other net must keep exactly the wire it had. in repairing a violation the router reroutes what lies in its
  # window of a few gcells, so a net that it changed without naming it must pass within such a window of a violation.
  set window 10.0
  set kept 0
  set repaired {}
  set beside {}
  set unexplained {}
  dict for {name data} $wires {
    if {[dict exists $changed $name] || $name in $dropped} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      lappend unexplained $name
    } elseif {[wire_data [$net getWire]] eq $data} {
      incr kept
    } elseif {[dict exists $named $name]} {
      lappend repaired $name
    } elseif {[marker_distance [$net getWire]] <= $window} {
      lappend beside $name
    } else {
      lappend unexplained $name
    }
  }
  foreach name [concat $beside $unexplained] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "eco: $name changed, [marker_distance [$net getWire]] um from the nearest violation"
    }
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts "eco: $kept nets kept their wires, [llength $repaired] named by the router's violations,\
    [llength $beside] within $window um of one, [llength $unexplained] changed otherwise"
  if {[llength $unexplained] || [llength $unrouted]} {
    write_db $out/5_3_eco_rejected.odb
  }
  if {[llength $unexplained]} {
    error "[llength $unexplained] nets that the repair left alone changed away from any violation: [lrange $unexplained 0 9]"
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
  }
  puts "eco: repair, placement and routing took [expr {[clock seconds] - $started}] s"

  # the database is written ahead of the extraction, which reorders the wires again
  write_db $out/5_3_eco.odb
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/5_3_eco.spef
foreach scene [dict keys $scenes] {
  read_spef -corner $scene $out/5_3_eco.spef
}
scene_slacks final

# stage summary with every mode's scenes, and what the repair did
set corners $scenes
write_summary 5_3_eco
set summary [open $out/5_3_eco.rpt a]
foreach {label value} [list \
  cells_added $added cells_resized $resized threshold_swaps $swapped clock_gate_swaps $gate_swaps nets_rerouted [dict size $changed] \
  nets_lost_in_groute [llength $dropped] nets_kept $kept nets_named_by_router [llength $repaired] \
  nets_near_violations [llength $beside] router_iterations [llength $counts] \
  violations_first_iter [expr {[llength $counts] ? [lindex $counts 0] : 0}] \
  violations_last_iter [expr {[llength $counts] ? [lindex $counts end] : 0}]] {
  puts $summary [format "%-22s %9d" $label $value]
}
close $summary

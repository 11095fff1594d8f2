set level $::env(LEVEL)
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow/$level"}]
source flow/levels/$level.tcl
read_db $out/$::env(CHECKPOINT).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}
set checked 0

proc require {condition message} {
  global failures checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# targets from the specification
set targets [dict create \
  spf_bank {ratio 2.0 utilization 49.0 ceiling 53.0 signal_layer M6 supply_layer M6 chains {0 1 2 3}} \
  spf_replay {ratio 1.0 utilization 50.0 ceiling 54.0 signal_layer M6 supply_layer M6 chains {0 1 2 3}} \
  spf_top {ratio 1.0 signal_layer M7 supply_layer M9 chains {20 21 22 23}}]
set target [dict get $targets $level]
set die [$block getDieArea]
set core [$block getCoreArea]

# the revision: the base starts at its utilization target, the final revision at most at its ceiling, both in the
# outline frozen at RTL freeze
set final_revision [expr {[info exists ::env(REVISION_SUFFIX)] && $::env(REVISION_SUFFIX) eq "_final"}]

# outline
if {[info exists outline]} {
  lassign $outline frozen_width frozen_height
  require {abs([um [$die dx]] - $frozen_width) < 0.001 && abs([um [$die dy]] - $frozen_height) < 0.001} \
    [format "die is %.3f x %.3f um, not the frozen %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $frozen_width $frozen_height]
}
set ratio [expr {double([$die dx]) / [$die dy]}]
require {abs($ratio / [dict get $target ratio] - 1) < 0.03} \
  [format "die is %.1f x %.1f um, not %.1f:1" [um [$die dx]] [um [$die dy]] [dict get $target ratio]]

# starting utilization: the scan netlist, taps and macros over the core, on the floorplan before placement
if {[dict exists $target utilization]} {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $out/2_3_pdn.odb
  set start [[$floorplan getChip] getBlock]
  set area 0.0
  foreach inst [$start getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set start_core [$start getCoreArea]
  set percent [expr {100.0 * $area / ([um [$start_core dx]] * [um [$start_core dy]])}]
  if {$final_revision} {
    require {$percent <= [dict get $target ceiling]} \
      [format "starting utilization %.2f%%, above the final revision's %.1f%%" $percent [dict get $target ceiling]]
  } else {
    require {abs($percent - [dict get $target utilization]) <= 0.25} \
      [format "starting utilization %.2f%%, target %.1f%%" $percent [dict get $target utilization]]
  }
}

# routing layers: the flow's setting and every supply shape
set top_signal [[$tech findLayer [dict get $target signal_layer]] getRoutingLevel]
set top_supply [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
require {[$block getMaxRoutingLayer] == $top_signal} \
  "signals may route up to routing level [$block getMaxRoutingLayer], not [dict get $target signal_layer]"
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply} {
        require 0 "supply wire of [$net getName] on [$layer getName]"
      }
    }
  }
}

# pins: side by interface, signal layers up to the top signal layer, supply pins on the top supply layer
set sides [dict create \
  spf_bank {* left} \
  spf_replay {log_rd_* top hit_* top pat_req_* top pat_rsp_* top * left} \
  spf_top {acc_* left pf_* left fb_* left * bottom}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {![llength $boxes]} {
    require 0 "pin $name is not placed"
    continue
  }
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach box $boxes {
    set level_of [[$box getTechLayer] getRoutingLevel]
    if {$supply} {
      require {$level_of == $top_supply} "supply pin $name on [[$box getTechLayer] getName]"
    } else {
      require {$level_of <= $top_signal} "pin $name on [[$box getTechLayer] getName]"
    }
  }
  if {$supply} continue
  set box [lindex $boxes 0]
  set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" :
                  [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
  foreach {pattern wanted} [dict get $sides $level] {
    if {[string match $pattern $name]} break
  }
  require {$side eq $wanted} "pin $name is on the $side edge, not the $wanted edge"
  if {$level eq "spf_bank"} {
    require {[$box yMax] <= ([$die yMin] + [$die yMax]) / 2} "pin $name lies above the lower half of the west edge"
  }
}

# macros: fixed, inside the core, in the planned orientation
set orientations [dict create \
  spf_bank {fakeram_256x64 R0} \
  spf_replay {fakeregfile_32x46 R0} \
  spf_top {fakeram7_2048x39 MY spf_replay R0 u_bank0 R0 u_bank1 MX u_bank2 R0 u_bank3 MX}]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  dict set macros $name $inst
  require {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name is not fixed"
  require {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "macro $name lies outside the core"
  set key [expr {[dict exists [dict get $orientations $level] $name] ? $name : [$master getName]}]
  require {[dict exists [dict get $orientations $level] $key]} "macro $name has no planned orientation"
  if {[dict exists [dict get $orientations $level] $key]} {
    require {[$inst getOrient] eq [dict get $orientations $level $key]} \
      "macro $name is [$inst getOrient], not [dict get $orientations $level $key]"
  }
}

# top: keep-out, channels, spine and bank column
if {$level eq "spf_top"} {
  set keepout [list [expr {[$die xMax] - [ord::microns_to_dbu 30]}] [expr {[$die yMax] - [ord::microns_to_dbu 30]}] [$die xMax] [$die yMax]]
  lassign $keepout kx0 ky0 kx1 ky1
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $kx0 && [$box yMax] > $ky0} {
      require 0 "instance [$inst getName] lies in the keep-out"
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    require {$layer in $blocked} "the keep-out does not block $layer"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getRoutingLevel] > 7} continue
        if {[$wire xMax] > $kx0 && [$wire yMax] > $ky0 && [$wire xMin] < $kx1 && [$wire yMin] < $ky1} {
          require 0 "supply wire of [$net getName] on [[$wire getTechLayer] getName] in the keep-out"
        }
      }
    }
  }

  set boxes [dict create]
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_replay} {
    require {[dict exists $macros $name]} "$name is missing"
    dict set boxes $name [[dict get $macros $name] getBBox]
  }
  foreach {lower upper} {u_bank0 u_bank1 u_bank1 u_bank2 u_bank2 u_bank3} {
    set gap [um [expr {[[dict get $boxes $upper] yMin] - [[dict get $boxes $lower] yMax]}]]
    require {$gap > 0 && $gap <= 12} [format "channel between $lower and $upper is %.2f um" $gap]
  }
  foreach bank {u_bank0 u_bank1} {
    set gap [um [expr {[[dict get $boxes $bank] xMin] - [[dict get $boxes u_replay] xMax]}]]
    require {$gap > 0 && $gap <= 12} [format "channel between the replay and $bank is %.2f um" $gap]
  }
  set offset [um [expr {[[dict get $boxes u_bank2] xMax] - [[dict get $boxes u_bank3] xMax]}]]
  require {abs($offset - 30) <= 1} [format "bank 3 stands %.2f um west of bank 2" $offset]

  # spine: the free width west of the bank column, from the replay to the top of the column
  set step [ord::microns_to_dbu 1]
  set narrowest 1e9
  for {set y [[dict get $boxes u_replay] yMax]} {$y < [[dict get $boxes u_bank3] yMax]} {incr y $step} {
    set east [$die xMax]
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
      set box [dict get $boxes $bank]
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        set east [expr {min($east, [$box xMin])}]
      }
    }
    set west [$die xMin]
    dict for {name inst} $macros {
      set box [$inst getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax] && [$box xMax] <= $east && ![string match u_bank* $name]} {
        set west [expr {max($west, [$box xMax])}]
      }
    }
    set narrowest [expr {min($narrowest, $east - $west)}]
  }
  require {[um $narrowest] >= 40} [format "the spine narrows to %.2f um" [um $narrowest]]
}

# scan chains: each from scan_in to scan_out through SI and QN as listed, one clock each, every scan flop
# once, and no synchronizer stage
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set listed [dict create]
set chain_file [open $out/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict lappend listed $chain $name
  }
}
close $chain_file
set synchronizers {}
set sync_file [open $out/1_synth_sync.txt]
foreach line [split [read $sync_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend synchronizers [string trim $line].
  }
}
close $sync_file

require {[lsort -integer [dict keys $listed]] eq [dict get $target chains]} \
  "chains [lsort -integer [dict keys $listed]], planned [dict get $target chains]"
# the driver behind a net, through the buffers that repair may have added
proc origin {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set on_chain [dict create]
dict for {chain names} $listed {
  set previous "scan_in\[$chain\]"
  set clocks {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      require 0 "chain $chain lists $name, which is not in the design"
      break
    }
    require {[origin [[$inst findITerm SI] getNet]] eq $previous} "chain $chain breaks before $name"
    lappend clocks [clock_port [$inst findITerm CLK]]
    dict incr on_chain $name
    foreach prefix $synchronizers {
      require {[string first $prefix $name] != 0} "synchronizer stage $name is on chain $chain"
    }
    set previous $name/QN
  }
  require {[origin [[$block findBTerm "scan_out\[$chain\]"] getNet]] eq $previous} "chain $chain does not end on scan_out\[$chain\]"
  require {[llength [lsort -unique $clocks]] == 1} "chain $chain mixes clocks [lsort -unique $clocks]"
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    require {[dict exists $on_chain [$inst getName]] && [dict get $on_chain [$inst getName]] == 1} \
      "scan flop [$inst getName] is not on exactly one chain"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "check_floorplan $level: [expr {$checked - [llength $failures]}] passed, [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}

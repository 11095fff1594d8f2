set corners {slow SS fast FF}
set checkpoint 3_3_place
source flow/open_corners.tcl
read_constraints func
free_test_controls

# buffers at the ports
insert_port_buffers

# clock wires are estimated on M5, whose resistance is about a third of the platform's average
set_wire_rc -clock -layer M5

# memory clock pins leave the clock while the tree is built, so that the builder puts them on no macro tree of their own
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $port]] getNet]
  }
}
set memory_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ni $clock_nets} continue
    if {[info exists clock_balanced_blocks] && [[$inst getMaster] getName] in $clock_balanced_blocks} {
      lappend block_clocks [list $iterm [$iterm getNet]]
    } else {
      lappend memory_clocks [list $iterm [$iterm getNet]]
    }
  }
}
foreach clock_pin [concat $memory_clocks $block_clocks] {
  [lindex $clock_pin 0] disconnect
}
# the blocks' clock pins stay off the clock while the builder makes the registers' tree, and get a branch of their
# own afterwards
if {[llength $block_clocks]} {
  source flow/cts_top.tcl
}

# tree of LVT buffers
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$cts_args

# each memory clock pin gets a buffer of its own beside the pin, fed two levels above the nearest leaf buffer of its
# tree. the memory is then clocked ahead of the registers around it, which covers part of its 50 ps hold requirement
# on every input, and its read paths have time to spare.
proc tree_leaves {root} {
  set nets [list $root]
  set leaves {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set output [[$iterm getInst] findITerm Y]
      if {[string match BUF* [$master getName]] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {[string match SDFH* [$master getName]] && $net ni $leaves} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}
# centres of the core's M5 ground straps that cross a height, in rising order, leaving out straps over macros
proc strap_columns {y} {
  global block
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set columns {}
  foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMin] > $y || [$box yMax] < $y} continue
      set over 0
      foreach macro $macros {
        if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
          set over 1
        }
      }
      if {!$over} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $columns]
}

foreach memory_clock $memory_clocks {
  lassign $memory_clock iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf [tree_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$driver getInst]
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set above [$feed getFirstOutput]
  if {$above ne "NULL" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
    set feed [[[$above getInst] findITerm A] getNet]
  }
  set index [lsearch $memory_clocks $memory_clock]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master memory_clock_buffer_$index]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # the buffer stands on the nearest core strap within 8 um west of the pin. 2 um from the pin, two of them at the
  # end of a rail 4.5 um past the last strap dropped VSS by 0.82% in the replay (run signoff-4).
  set x [expr {$pin_x - [ord::microns_to_dbu 2.0]}]
  set reach [ord::microns_to_dbu 8.0]
  foreach column [strap_columns $pin_y] {
    if {$column < $pin_x && $pin_x - $column <= $reach} {
      set x [expr {$column - [$master getWidth] / 2}]
    }
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] through [$buffer getName] from [$feed getName], beside [$nearest getName]"
}

if {[llength $block_clocks]} {
  block_root_on_port $block_clocks
}

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints func
free_test_controls
estimate_parasitics -placement
# the tree is balanced as sign-off's functional mode sees it, with the test controls off
if {[llength $block_clocks]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  balance_blocks $block_clocks
  unset_case_analysis [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# setup, then hold at both corners with a margin, since flat timing at the top reads a block's hold a few ps worse,
# and last the slews of whatever the repairs left
repair_timing -setup -skip_last_gasp -max_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
insert_port_buffers
estimate_parasitics -placement
repair_design {*}$repair_design_args

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# the repairs and placement move the tree's arrivals, so the top's late port registers are checked once more
if {[llength $block_clocks]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  pull_late_port_registers 35.0
  unset_case_analysis [get_ports {scan_en test_mode}]
}
write_db $out/4_cts.odb

# timing in functional mode with the tree
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set report $out/4_cts_timing.rpt
file delete $report
foreach scene [dict keys $corners] {
  report_clock_skew -setup -scenes $scene >> $report
  report_clock_skew -hold -scenes $scene >> $report
  report_clock_latency -scenes $scene >> $report
}
foreach scene [dict keys $corners] {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 -format end >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
write_summary 4_cts

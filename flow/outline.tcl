set margin 1.08

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# area of the standard cells, taps aside, and of the macros
proc netlist_area {kind} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$kind eq "macros" && [$master isBlock]} {
      set area [expr {$area + [master_area $master]}]
    } elseif {$kind eq "taps" && [$master getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + [master_area $master]}]
    } elseif {$kind eq "cells" && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

proc core_area {} {
  global block
  set core [$block getCoreArea]
  return [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
}

# rows, memories and taps on a core of the given size
proc build_core {width height place_memories} {
  global margin platform_dir
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  source $platform_dir/openRoad/make_tracks.tcl
  $place_memories
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2
}

# the outline frozen at RTL freeze, the same for both revisions: a die of the given size in um, whose core lies
# the margin inside it in whole rows and sites
proc frozen_core {outline place_memories} {
  global margin
  lassign $outline die_width die_height
  build_core [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}] $place_memories
}

# standard cells go back to unplaced once the pins are set
proc unplace_cells {} {
  global block
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      $inst setPlacementStatus NONE
    }
  }
}

proc write_floorplan_report {} {
  global block out
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set content [expr {[netlist_area cells] + [netlist_area taps] + [netlist_area macros]}]
  set report [open $out/2_2_floorplan.rpt w]
  puts $report [format "die %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $report [format "core %.3f x %.3f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts $report [format "cells %.1f um2, taps %.1f um2, macros %.1f um2" [netlist_area cells] [netlist_area taps] [netlist_area macros]]
  puts $report [format "utilization %.2f%%" [expr {100 * $content / [core_area]}]]
  close $report
}

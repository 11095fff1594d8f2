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

# a core whose die has the given width to height ratio, in whole rows, and whose width in whole sites brings
# cells, taps and macros to the utilization; the taps are measured on a first core without them
proc fit_core {utilization ratio place_memories} {
  global margin
  set content [expr {[netlist_area cells] + [netlist_area macros]}]
  set tap_density 0.0
  foreach pass {first final} {
    set area [expr {$content / ($utilization - $tap_density)}]
    set a $ratio
    set b [expr {2 * $margin * ($ratio - 1)}]
    set height [expr {(-$b + sqrt($b * $b + 4 * $a * $area)) / (2 * $a)}]
    set height [expr {round($height / 0.27) * 0.27}]
    set width [expr {round($area / $height / 0.054) * 0.054}]
    if {$pass eq "final"} {
      tapcell_ripup
    }
    build_core $width $height $place_memories
    set tap_density [expr {[netlist_area taps] / [core_area]}]
  }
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

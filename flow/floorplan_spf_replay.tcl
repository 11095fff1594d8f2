set checkpoint 2_1_scan
source flow/open.tcl
source flow/outline.tcl

# the two staging halves, low half to the south
set memories {}
foreach half {*_lo.* *_hi.*} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $half [$inst getName]]} {
      lappend memories $inst
    }
  }
}
if {[llength $memories] != 2} {
  error "expected the two staging memories, found [llength $memories]"
}

# stacked against the east edge at mid height, pins facing west toward the expander and the pattern responses
proc place_memories {} {
  global block memories margin
  set core [$block getCoreArea]
  set height 0.0
  foreach memory $memories {
    set height [expr {$height + [ord::dbu_to_microns [[$memory getMaster] getHeight]]}]
  }
  set y [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]] - $height) / 2}]
  set y [expr {$margin + round(($y - $margin) / 0.27) * 0.27}]
  foreach memory $memories {
    $memory setPlacementStatus NONE
  }
  foreach memory $memories {
    set width [ord::dbu_to_microns [[$memory getMaster] getWidth]]
    set x [expr {[ord::dbu_to_microns [$core xMax]] - $width}]
    set x [expr {$margin + floor(($x - $margin) / 0.054) * 0.054}]
    place_macro -macro_name [$memory getName] -location [list $x $y] -orientation R0
    set y [expr {$y + ceil([ord::dbu_to_microns [[$memory getMaster] getHeight]] / 0.27) * 0.27}]
  }
}

# outline: frozen at RTL freeze
frozen_core $outline place_memories

# pins: log reads on the north edge facing the log, crossbar ports on the north edge facing the spine,
# the rest on the west edge toward the prefetch output stage and the register block
global_placement -skip_io -density $place_density
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set split [expr {0.45 * $width}]
set_io_pin_constraint -pin_names [get_ports log_rd_*] -region top:0-$split
set_io_pin_constraint -pin_names [get_ports {hit_* pat_req_* pat_rsp_*}] -region top:$split-$width
set_io_pin_constraint -pin_names [get_ports {clk rst_n test_mode scan_* cfg_* fb_* pf_* evt_*}] -region left:*
# one layer per direction, so that a mirrored copy at the top still has every pin on its track
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
unplace_cells

write_floorplan_report
write_db $out/2_2_floorplan.odb

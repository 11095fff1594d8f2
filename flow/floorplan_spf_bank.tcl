set checkpoint 2_1_scan
source flow/open.tcl
source flow/outline.tcl

# memories from west to east: the index table, then the two pattern ways
set index {}
set ways {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match *index* [$inst getName]]} {
    lappend index $inst
  } else {
    lappend ways [list [$inst getName] $inst]
  }
}
if {[llength $index] != 1 || [llength $ways] != 2} {
  error "expected the index memory and two pattern ways, found [llength $index] and [llength $ways]"
}
set memories [concat $index [lmap way [lsort -index 0 $ways] {lindex $way 1}]]

# on the south edge with their pins facing west, 20 um apart for pin access and hold buffers
proc place_memories {} {
  global block memories margin
  set x [ord::dbu_to_microns [[$block getCoreArea] xMax]]
  set y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  foreach memory $memories {
    $memory setPlacementStatus NONE
  }
  foreach memory [lreverse $memories] {
    set x [expr {$x - [ord::dbu_to_microns [[$memory getMaster] getWidth]]}]
    set x [expr {$margin + floor(($x - $margin) / 0.054) * 0.054}]
    place_macro -macro_name [$memory getName] -location [list $x $y] -orientation R0
    set x [expr {$x - 20.0}]
  }
}

# outline: frozen at RTL freeze
frozen_core $outline place_memories

# pins on the west edge, lower half, facing the spine, placed at a first placement of the logic
global_placement -skip_io -density $place_density
set half [expr {[ord::dbu_to_microns [[$block getDieArea] dy]] / 2}]
set_io_pin_constraint -pin_names [get_ports *] -region left:0-$half
# one layer per direction, so that a mirrored copy at the top still has every pin on its track
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
unplace_cells

write_floorplan_report
write_db $out/2_2_floorplan.odb

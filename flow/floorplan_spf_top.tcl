set checkpoint 2_1_scan
source flow/open.tcl
source flow/outline.tcl

# blocks and memories by master
set banks {}
set logs {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    spf_bank { lappend banks [list [$inst getName] $inst] }
    spf_replay { set replay $inst }
    fakeram7_2048x39 { lappend logs $inst }
  }
}
set banks [lmap bank [lsort -index 0 $banks] {lindex $bank 1}]
if {[llength $banks] != 4 || ![info exists replay] || [llength $logs] != 2} {
  error "expected four banks, the replay and two log memories"
}
proc on_grid {value} {
  return [expr {round($value / 0.054) * 0.054}]
}
proc on_row {value} {
  return [expr {round($value / 0.27) * 0.27}]
}
proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}
proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# outline: the bank column with 10 um channels sets the height. the width holds the column, bank 3's
# 30 um step, a 40 um spine, the two log memories with their channel and a 50 um strip for ingress and the
# L2 pins. 1 um of slack lets each block move onto its track grid. the core leaves out the thermal and
# process monitor's 30 um corner with the same margin as at the die's edges.
set channel 10.0
set keepout 30.0
set spine 40.0
set west_strip 50.0
set bank [lindex $banks 0]
set die_height [expr {ceil((4 * [height_of $bank] + 3 * $channel + 2 * $margin + 1.0) / 0.27) * 0.27}]
set die_width [expr {ceil(([width_of $bank] + $keepout + $spine + [width_of [lindex $logs 0]] + [width_of [lindex $logs 1]] + \
  $channel + $west_strip + 2 * $margin) / 0.054) * 0.054}]
set core_east [expr {$die_width - $margin}]
set core_north [expr {$die_height - $margin}]
set keepout_west [expr {$die_width - $keepout}]
set keepout_south [expr {$die_height - $keepout}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $margin $margin $core_east $margin $core_east [expr {$keepout_south - $margin}] \
    [expr {$keepout_west - $margin}] [expr {$keepout_south - $margin}] [expr {$keepout_west - $margin}] $core_north \
    $margin $core_north]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set east [ord::dbu_to_microns [$core xMax]]
set south [ord::dbu_to_microns [$core yMin]]

# banks in one column on the east side, 10 um apart. banks 1 and 3 are mirrored so that their pins lie in
# the upper half, and bank 3 stands 30 um west to clear the monitor's keep-out.
set y $south
foreach bank $banks number {0 1 2 3} {
  set x [on_grid [expr {$east - [width_of $bank] - ($number == 3 ? $keepout : 0)}]]
  place_macro -macro_name [$bank getName] -location [list $x [on_row $y]] -orientation [expr {$number % 2 ? "MX" : "R0"}]
  set y [expr {$y + [height_of $bank] + $channel}]
}
set column_west [expr {$east - [width_of [lindex $banks 0]]}]
set spine_east [ord::dbu_to_microns [[[lindex $banks 3] getBBox] xMin]]

# replay against the column, across the channel between banks 0 and 1
set bank1_south [ord::dbu_to_microns [[[lindex $banks 1] getBBox] yMin]]
set replay_x [on_grid [expr {$column_west - $channel - [width_of $replay]}]]
set replay_y [on_row [expr {$bank1_south - $channel / 2 - [height_of $replay] / 2}]]
place_macro -macro_name [$replay getName] -location [list $replay_x $replay_y] -orientation R0
set replay_north [expr {$replay_y + [height_of $replay]}]

# log memories upright north of the replay, mirrored so that their pins face east, west of the spine. the
# low half stands west with a channel for its pins.
set x [expr {$spine_east - $spine}]
set y [on_row [expr {$replay_north + $channel}]]
foreach half {*_hi.* *_lo.*} {
  set memory [lsearch -inline -glob [lmap log $logs {$log getName}] $half]
  set x [expr {floor(($x - [width_of [$block findInst $memory]]) / 0.054) * 0.054}]
  place_macro -macro_name $memory -location [list $x $y] -orientation MY
  set x [expr {$x - $channel}]
}

# thermal and process monitor: no wires on M1 to M7
set keepout_box [list $keepout_west $keepout_south $die_width $die_height]
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout_box {ord::microns_to_dbu $value}]
}

# taps; rows under 14 um between blocks would get none, so they are removed
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# pins: L2 interfaces on the west edge, register port, clocks, resets and test ports on the south edge
global_placement -skip_io -density $place_density
set_io_pin_constraint -pin_names [get_ports {acc_* pf_* fb_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {cfg_* clk rst_n test_mode scan_*}] -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
unplace_cells

write_floorplan_report
write_db $out/2_2_floorplan.odb

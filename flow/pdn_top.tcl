set checkpoint 2_2_floorplan
source flow/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's rows: rails with M5 and M6 straps, M7 across the die, M8 and M9 for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0

# M8 and M9 at the deck's widest 2.0 um, a VDD and VSS pair every 6.25 um. starting with VDD 1.95 um into the
# core puts a VDD strap on every VDD bump column (x = 9.28 + 50i um) and a VSS strap on every VSS column
# (x = 31.08 + 50i um).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.05 -pitch 6.25 -offset 1.95 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.05 -pitch 6.25 -offset 1.95 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants 45 nm between V6 cuts and wider spacing on V8 than pdngen's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 straps at the core's pitch land on their M6 supply pins and replace the core's straps over
# them. the drop analysis draws a block's current at the middle of each M6 pin, so every block has one VDD and
# VSS pair astride its middle.
set pitch [ord::microns_to_dbu 10.8]
set half_pair [ord::microns_to_dbu [expr {(0.544 + 0.416) / 2}]]
foreach master $partitions {
  set middle [expr {[[[ord::get_db] findMaster $master] getWidth] / 2}]
  set offset [ord::dbu_to_microns [expr {($middle - $half_pair) % $pitch}]]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset $offset -starts_with POWER
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $master -layers {M7 M8}
}

# log memories: M5 straps over each one land on its M4 supply stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/2_3_pdn.odb

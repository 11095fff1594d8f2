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
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants 45 nm between V6 cuts and wider spacing on V8 than pdngen's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: the M7 straps land on their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {spf_bank spf_replay}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# log memories: M5 straps over each one land on its M4 supply stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/2_3_pdn.odb

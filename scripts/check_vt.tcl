set level $::env(LEVEL)
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow/$level"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]
read_db $out/$::env(CHECKPOINT).odb
set block [ord::get_db_block]

# logic cells by threshold flavour; taps, fill and decap carry no logic
set counts [dict create L 0 SL 0 R 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R] + [dict get $counts other]}]
if {$total == 0} {
  puts "FAIL no logic cells in $out/$::env(CHECKPOINT).odb"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_vt %s: %d cells, LVT %d, SLVT %d (%.2f%%), RVT %d, other %d" $level $total \
  [dict get $counts L] [dict get $counts SL] $share [dict get $counts R] [dict get $counts other]]
if {[dict get $counts other] > 0} {
  puts "FAIL [dict get $counts other] cells of no known threshold flavour"
  exit 1
}
if {$share > $limit} {
  puts [format "FAIL SLVT share %.2f%% is above %.1f%%" $share $limit]
  exit 1
}

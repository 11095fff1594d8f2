set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set failures {}
set checked 0

proc require {condition message} {
  global failures checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
  }
}

# utilization: every instance but filler and decap (standard cells, taps and macros) over the core area.
# filler and decap only occupy what the cells leave free.
proc utilization {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
    incr cells
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
  odb::dbDatabase_destroy $database
  return [list [expr {100.0 * $area / $core_area}] $cells $core_area]
}

# the specification's targets: the base revision starts at its target, and no revision starts above the
# ceiling of the final revision
set targets [dict create spf_bank {start 49.0 ceiling 53.0} spf_replay {start 50.0 ceiling 54.0}]
if {[info exists ::env(UTILIZATION_CEILING)]} {
  foreach level [dict keys $targets] {
    dict set targets $level ceiling $::env(UTILIZATION_CEILING)
  }
}

puts [format "%-11s %-8s %9s %9s %9s %9s %11s" level revision target ceiling start routed "core um2"]
foreach level [dict keys $targets] {
  set design designs/$level[expr {[info exists ::env(REVISION_SUFFIX)] ? $::env(REVISION_SUFFIX) : ""}].json
  set floorplan $flow_dir/$level/2_3_pdn.odb
  set routed $flow_dir/$level/6_final.odb
  set present 1
  foreach name [list $design $floorplan $routed] {
    require {[file readable $name]} "$name is missing"
    set present [expr {$present && [file readable $name]}]
  }
  if {!$present} continue

  set file [open $design]
  set revision [expr {[regexp {spf_rev_(base|final)_pkg} [read $file] -> found] ? $found : "unknown"}]
  close $file
  require {$revision ne "unknown"} "$design names no revision package"

  lassign [utilization $floorplan] start
  lassign [utilization $routed] final cells core_area
  set target [dict get $targets $level start]
  set ceiling [dict get $targets $level ceiling]
  if {$revision eq "base"} {
    require {abs($start - $target) <= 0.25} [format "$level starts at %.2f%%, target %.1f%%" $start $target]
  }
  require {$start <= $ceiling} [format "$level starts at %.2f%%, above %.1f%%" $start $ceiling]
  require {$cells > 0} "$routed holds no cells"
  puts [format "%-11s %-8s %8.1f%% %8.1f%% %8.2f%% %8.2f%% %11.1f" $level $revision \
    [expr {$revision eq "base" ? $target : $ceiling}] $ceiling $start $final $core_area]
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "check_utilization: [expr {$checked - [llength $failures]}] passed, [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}

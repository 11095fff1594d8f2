source scripts/open_flat.tcl
set corner $::env(CORNER)
set step $::env(STEP)
set label "compare_views $step $corner"
set failures {}
set checked 0

proc require {condition message} {
  global failures checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
  }
}

proc finish {} {
  global failures checked label
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "$label: [expr {$checked - [llength $failures]}] passed, [llength $failures] failed"
  exit [expr {[llength $failures] > 0}]
}

# setup is compared at the slow corner and hold at the fast one
set side [expr {$corner eq "SS" ? "max" : "min"}]
set work $checks_dir/compare_views
set views_file $work/views_[string tolower $corner].txt
set flat_file $work/flat_[string tolower $corner].txt
set partitions {u_bank0 spf_bank u_bank1 spf_bank u_bank2 spf_bank u_bank3 spf_bank u_replay spf_replay}

# inputs of the step
require {$corner in {SS FF}} "corner $corner is neither SS nor FF"
require {$step in {views flat compare}} "step $step is none of views, flat, compare"
require {!$development} "the top is its $top_checkpoint netlist, which has no parasitics to compare on"
set inputs [list constraints/spf_top.sdc $top_netlist $top_parasitics]
foreach level {spf_bank spf_replay} {
  lappend inputs $flow_dir/$level/views/${level}_[string tolower $corner].lib
}
if {$step eq "flat"} {
  lappend inputs $views_file
} elseif {$step eq "compare"} {
  lappend inputs $views_file $flat_file
}
foreach name $inputs {
  require {[file readable $name]} "$name is missing"
}
if {[llength $failures]} {
  finish
}

proc inside {name} {
  global partitions
  foreach {instance level} $partitions {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return ""
}

proc slack_value {value} {
  if {[string is double -strict $value] && abs($value) < 1e29} {
    return $value
  }
  return ""
}

# a path's key: its start and end outside every partition, or empty where they lie inside one, and the partition
# pins that it crosses in order. on the views a partition pin is a pin of the view's cell. in the flat hierarchy
# the crossed pins are found on the nets where a path leaves or enters a partition.
proc path_key {path} {
  global flat partitions
  set crossed {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {!$flat} {
      if {[regexp {^([^/]+)/[^/]+$} $name -> instance] && [dict exists $partitions $instance] && [lindex $crossed end] ne $name} {
        lappend crossed $name
      }
    } elseif {$previous ne "" && [inside [get_full_name $previous]] ne [inside $name]} {
      set leaving [inside [get_full_name $previous]]
      set entering [inside $name]
      set exit {}
      set entry {}
      set connected [$previous connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] || [$other is_top_level_port]} continue
        set other_name [get_full_name $other]
        if {![regexp {^([^/]+)/[^/]+$} $other_name -> instance]} continue
        set direction [get_property $other direction]
        if {$instance eq $leaving && $direction eq "output"} {
          lappend exit $other_name
        } elseif {$instance eq $entering && $direction eq "input"} {
          lappend entry $other_name
        }
      }
      $connected finish
      lappend crossed {*}$exit {*}$entry
    }
    set previous $pin
  }
  set ends {}
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $end]
    lappend ends [expr {[inside $name] eq "" ? $name : ""}]
  }
  return [list [lindex $ends 0] $crossed [lindex $ends 1]]
}

# the startpoints or endpoints behind a crossed pin, inside its partition. on the views that is the pin itself.
proc inside_points {name} {
  global flat
  set pin [sta::find_pin $name]
  if {!$flat} {
    return [list $pin]
  }
  set instance [inside $name]
  set output [expr {[get_property $pin direction] eq "output"}]
  set leaves {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set leaf [$connected next]
    if {[$leaf is_leaf] && [inside [get_full_name $leaf]] eq $instance && [$leaf is_driver] == $output} {
      lappend leaves $leaf
    }
  }
  $connected finish
  if {$output} {
    set points [get_fanin -to $leaves -flat -startpoints_only -trace_arcs enabled]
  } else {
    set points [get_fanout -from $leaves -flat -endpoints_only -trace_arcs enabled]
  }
  set found {}
  foreach point $points {
    if {[inside [get_full_name $point]] eq $instance} {
      lappend found $point
    }
  }
  return $found
}

# the worst slack of the paths with a given key, or empty where none has it
proc key_slack {key} {
  global side flat
  lassign $key start crossed end
  set through $crossed
  set options [list -path_delay $side -group_path_count 100 -endpoint_path_count 20 -sort_by_slack]
  if {$start ne ""} {
    lappend options -from [sta::find_pin $start]
  } else {
    set points [inside_points [lindex $crossed 0]]
    if {![llength $points]} {
      return ""
    }
    lappend options -from $points
    if {!$flat} {
      set through [lrange $through 1 end]
    }
  }
  if {$end eq "" && !$flat} {
    set through [lrange $through 0 end-1]
  }
  foreach name $through {
    lappend options -through [sta::find_pin $name]
  }
  if {$end ne ""} {
    lappend options -to [sta::find_pin $end]
  } else {
    set points [inside_points [lindex $crossed end]]
    if {![llength $points]} {
      return ""
    }
    lappend options -to $points
  }
  set worst ""
  foreach path [find_timing_paths {*}$options] {
    if {[path_key $path] eq $key} {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# a file of the earlier steps: one tcl list a line, of a given length
proc read_records {name length} {
  set file [open $name]
  set records {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {![string is list $line] || [llength $line] != $length} {
      require 0 "$name: unparsed line: $line"
      continue
    }
    lappend records $line
  }
  close $file
  require {[llength $records]} "$name holds no pin"
  return $records
}

# constraints of the functional mode, read after the parasitics
proc read_constraints {} {
  global sdc_mode
  set sdc_mode func
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set status [catch {read_sdc constraints/spf_top.sdc} message]
  append message [sta::redirect_string_end]
  require {$status == 0 && ![regexp {(Warning|Error)} $message]} "constraints/spf_top.sdc in func mode: $message"
}

# partition pins but the clock, by name
proc partition_pins {} {
  global partitions
  set pins {}
  foreach {instance level} $partitions {
    foreach pin [get_pins $instance/*] {
      if {[get_name $pin] ne "clk"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

if {$step eq "flat"} {
  set flat 1
  set views [read_records $views_file 4]

  # the flat hierarchy, as flat_timing.tcl times it
  source scripts/open_flat.tcl
  foreach {instance level} $partitions {
    lappend parasitics [list -path $instance $flow_dir/$level/views/$level.spef]
  }
  suppress_msg 1655
  foreach arguments [linsert $parasitics 0 [list $top_parasitics]] {
    require {![catch {read_spef {*}$arguments} message]} "read_spef $arguments: $message"
  }
  read_constraints
  foreach memory {fakeram_256x64 fakeregfile_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
  }
  if {[llength $failures]} {
    finish
  }

  # worst slack through every partition pin: the least at the leaf pins on its far side
  set flat_slack [dict create]
  foreach pin [partition_pins] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    set instance [inside $name]
    set worst ""
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set leaf [$connected next]
      if {![$leaf is_leaf] || [$leaf is_driver]} continue
      if {([inside [get_full_name $leaf]] eq $instance) != ($direction eq "input")} continue
      set slack [slack_value [get_property $leaf slack_$side]]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    $connected finish
    dict set flat_slack $name $worst
  }

  # the ten worst inputs and outputs of each partition, by the lesser slack of the two timings
  set out [open $flat_file w]
  set ranked [dict create]
  foreach record $views {
    lassign $record name direction views_slack views_key
    if {![dict exists $flat_slack $name]} {
      if {$views_slack ne ""} {
        puts $out [list $name $direction untimed "" ""]
      }
      continue
    }
    set slack [dict get $flat_slack $name]
    dict unset flat_slack $name
    if {($slack eq "") != ($views_slack eq "")} {
      puts $out [list $name $direction untimed "" ""]
    } elseif {$slack ne ""} {
      dict lappend ranked [list [inside $name] $direction] [list [expr {min($slack, $views_slack)}] $name $views_key]
    }
  }
  dict for {name slack} $flat_slack {
    if {$slack ne ""} {
      puts $out [list $name [get_property [sta::find_pin $name] direction] untimed "" ""]
    }
  }

  # each chosen pin's worst flat path, and the flat slack of the views' worst path through it
  dict for {group entries} $ranked {
    foreach entry [lrange [lsort -real -index 0 $entries] 0 9] {
      lassign $entry slack name views_key
      set paths [find_timing_paths -through [sta::find_pin $name] -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
      require {[llength $paths]} "no flat path through $name, whose far side has slack $slack"
      if {![llength $paths]} continue
      set flat_key [path_key [lindex $paths 0]]
      set flat_worst [get_property [lindex $paths 0] slack]
      set at_views_key [expr {$flat_key eq $views_key ? $flat_worst : [key_slack $views_key]}]
      puts $out [list $name [lindex $group 1] $flat_key $flat_worst $at_views_key]
    }
  }
  close $out
  finish
}

# the top on the partitions' views, as sign-off times it
set flat 0
source flow/platform.tcl
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach lib [cell_libraries $vt $corner] {
    read_liberty $lib
  }
}
read_liberty [lsearch -inline -glob [cell_libraries RVT $corner] *INVBUF*]
foreach name $memory_names {
  read_liberty $lib_dir/$name.lib
}
foreach level {spf_bank spf_replay} {
  read_liberty $flow_dir/$level/views/${level}_[string tolower $corner].lib
}
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes spf_top} message]} {
  require 0 "the top does not link on the views: $message"
  finish
}
sta::redirect_string_begin
set status [catch {read_spef $top_parasitics} message]
append message [sta::redirect_string_end]
require {$status == 0 && ![regexp {(Warning|Error)} $message]} "read_spef $top_parasitics: $message"
read_constraints
if {[llength $failures]} {
  finish
}

# worst path through every partition pin
if {$step eq "views"} {
  file mkdir $work
  set out [open $views_file w]
  foreach pin [partition_pins] {
    set name [get_full_name $pin]
    set slack [slack_value [get_property $pin slack_$side]]
    set key ""
    if {$slack ne ""} {
      set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
      require {[llength $paths]} "no path through $name, whose slack is $slack"
      if {[llength $paths]} {
        set key [path_key [lindex $paths 0]]
        set slack [get_property [lindex $paths 0] slack]
      }
    }
    puts $out [list $name [get_property $pin direction] $slack $key]
  }
  close $out
  finish
}

# one row for each path key, matched across the two timings
set views [dict create]
foreach record [read_records $views_file 4] {
  dict set views [lindex $record 0] [lrange $record 1 end]
}
set rows {}
set untimed {}
foreach record [read_records $flat_file 5] {
  lassign $record name direction flat_key flat_worst at_views_key
  if {$flat_key eq "untimed"} {
    lappend untimed $name
    require 0 "$name is timed on one side only"
    continue
  }
  if {![dict exists $views $name]} {
    require 0 "$name is not among the views' pins"
    continue
  }
  lassign [dict get $views $name] direction views_worst views_key
  lappend rows [list $name $direction $views_key $views_worst $at_views_key]
  if {$flat_key ne $views_key} {
    lappend rows [list $name $direction $flat_key [key_slack $flat_key] $flat_worst]
  }
}

# rows by partition, worst first
proc least {row} {
  set values {}
  foreach value [lrange $row 3 4] {
    if {$value ne ""} {
      lappend values $value
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : -1e30}]
}
set ordered {}
foreach row $rows {
  lappend ordered [list [inside [lindex $row 0]] [least $row] $row]
}
set rows {}
foreach entry [lsort -index 0 [lsort -real -index 1 $ordered]] {
  lappend rows [lindex $entry 2]
}

# the table and its summary. a difference is views less flat, so a positive one is where the views are optimistic.
set limit 5.0
set check [expr {$side eq "max" ? "setup" : "hold"}]
set report [open $checks_dir/compare_views_[string tolower $corner].rpt w]
puts $report "$check slack in func mode at $corner through the partition pins, on the partitions' views and flat (ps)"
puts $report "views: [join [lrange $inputs 3 4] {, }]"
puts $report "top: $top_netlist, $top_parasitics"
puts $report "flat: [join [lmap level {spf_bank spf_replay} {string cat $flow_dir/$level/views/$level.v}] {, }] and their parasitics"
puts $report [format "\n%-30s %-3s %9s %9s %10s  %s" pin dir views flat difference path]
set summary [dict create]
foreach row $rows {
  lassign $row name direction key views_slack flat_slack
  lassign $key start crossed end
  set instance [inside $name]
  set path [join [list [expr {$start eq "" ? $instance : $start}] {*}$crossed [expr {$end eq "" ? $instance : $end}]] " > "]
  if {$views_slack eq "" || $flat_slack eq ""} {
    set difference ""
    require 0 "$name: no path with the key of the other timing ($path)"
  } else {
    set difference [expr {$views_slack - $flat_slack}]
    require {abs($difference) <= $limit} [format "%s: the views give %.1f ps and the flat hierarchy %.1f ps (%s)" \
      $name $views_slack $flat_slack $path]
  }
  set cells {}
  foreach value [list $views_slack $flat_slack $difference] width {9 9 10} {
    if {$value eq ""} {
      lappend cells [format "%${width}s" none]
    } else {
      lappend cells [format "%${width}.1f" $value]
    }
  }
  puts $report [format "%-30s %-3s %s  %s" $name [string range $direction 0 2] [join $cells " "] $path]

  if {![dict exists $summary $instance]} {
    dict set summary $instance [list 0 "" "" 0 0]
  }
  lassign [dict get $summary $instance] count worst worst_pin over unmatched
  incr count
  if {$difference eq ""} {
    incr unmatched
  } else {
    if {$worst eq "" || abs($difference) > abs($worst)} {
      set worst $difference
      set worst_pin $name
    }
    if {abs($difference) > $limit} {
      incr over
    }
  }
  dict set summary $instance [list $count $worst $worst_pin $over $unmatched]
}
foreach name $untimed {
  puts $report [format "%-30s %-3s %9s %9s %10s  %s" $name "" "" "" "" "timed on one side only"]
}

set header [format "\n%-9s %5s %10s  %-30s %9s %9s" partition paths difference "largest at" "over $limit" unmatched]
puts $report $header
puts $header
foreach {instance level} $partitions {
  set line [format "%-9s %5s %10s  %-30s %9s %9s" $instance 0 - - 0 0]
  if {[dict exists $summary $instance]} {
    lassign [dict get $summary $instance] count worst worst_pin over unmatched
    set line [format "%-9s %5d %10s  %-30s %9d %9d" $instance $count \
      [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [expr {$worst_pin eq "" ? "-" : $worst_pin}] $over $unmatched]
  }
  require {[dict exists $summary $instance]} "$instance: no pin compared"
  puts $report $line
  puts $line
}
puts $report [format "\n%d pins timed on one side only" [llength $untimed]]
close $report
finish

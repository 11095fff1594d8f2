# Arcs of a partition's timing view, measured in the session that wrote it (sourced by flow/views.tcl).
#
# write_timing_model, as installed, leaves two things out that a top timed on the view needs:
#  - each clock-to-output and input-to-output arc is the latest arrival alone, so the top reads hold at every
#    partition output from the latest path (on the replay at FF, 264.6 ps where the earliest is 161.2)
#  - the inputs' setup and hold margins are found with the derates set aside, so the top reads setup and hold at
#    every partition input without the partition's own on-chip variation
# rewrite_view replaces those values in the written Liberty file with the timer's own figures:
#  - every output arc gets an earliest twin: the written latest table less the latest arrival at the pin less the
#    earliest (each without a load on the port), under the condition "clk". The timer keeps both arcs while the
#    condition is unknown, as it is for a clock pin, and takes the later for setup and the earlier for hold. An
#    always-true condition such as "clk | !clk" does not serve: wherever the design has a case analysis the timer
#    evaluates it to one and then drops the unconditioned latest arc, as it drops a default arc. Both arcs stay
#    underated, since the top's constraints derate a view's arcs as cell delays. The load dependence stays the
#    written one, the driving cell's: the timer was seen to ignore a load of under about 5 fF on a port whose net
#    carries parasitics, so it can't measure one.
#  - every setup margin as the period less the worst setup slack from an input arrival at the clock edge, and every
#    hold margin as the negated worst hold slack, with the derates of the partition's own constraints, at each of
#    five transitions at the input (10 to 320 ps, the cells' limit): a table on the constrained pin's transition in
#    place of the written scalar, which was found at an ideal transition, so that the top's slow drivers count
# Anything the measurement cannot match with the written arcs stops the run.

proc view_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "view_arcs: no single port $name"
  }
  return $port
}

# the latest or earliest arrival at a port for one transition, or empty where no path reaches it
proc view_arrival {options rf min_max} {
  set value ""
  foreach path [find_timing_paths {*}$options -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$value eq "" || ($min_max eq "max" ? $arrival > $value : $arrival < $value)} {
      set value $arrival
    }
  }
  return $value
}

# the worst slack of the paths from an input for one transition, or empty where it reaches no check
proc view_worst_slack {port rf min_max} {
  # the transition of the input is set by the caller
  set value ""
  foreach path [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    if {[[get_property $path endpoint] is_top_level_port]} {
      error "view_arcs: a path from [get_full_name $port] ends at the output [get_full_name [get_property $path endpoint]]"
    }
    set slack [get_property $path slack]
    if {abs($slack) < 1e29 && ($value eq "" || $slack < $value)} {
      set value $slack
    }
  }
  return $value
}

proc view_values {numbers} {
  return [join [lmap number $numbers {format %.5f $number}] ","]
}

# a timing group's lines with a shift subtracted from every value of each named delay table (a dict of table name
# to shift)
proc view_shifted_group {group tables} {
  set result {}
  set table ""
  set index {}
  foreach line $group {
    if {[regexp {^\s*([a-z_]+)\([^)]*\)\s*\{} $line -> name]} {
      set table $name
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ","]
    } elseif {[regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent numbers tail]} {
      if {![dict exists $tables $table]} {
        lappend result $line
        continue
      }
      set by [dict get $tables $table]
      set values [lmap value [split [string map {" " ""} $numbers] ","] {expr {$value - $by}}]
      if {[llength $values] != max(1, [llength $index])} {
        error "view_arcs: $table has [llength $index] loads and [llength $values] values"
      }
      set line "${indent}values(\"[view_values $values]\")$tail"
    }
    lappend result $line
  }
  return $result
}

proc rewrite_view {file level period} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  # the written timing groups: output arcs and input checks
  set groups {}
  set pin ""
  set output_arcs {}
  set checks {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
      set pin $name
    }
    if {![regexp {^\s*timing\(\)\s*\{\s*$} $line]} continue
    set first $i
    set depth 0
    set group {}
    while {1} {
      set text [lindex $lines $i]
      lappend group $text
      incr depth [expr {[regexp -all "\\\{" $text] - [regexp -all "\\\}" $text]}]
      if {$depth == 0} break
      incr i
      if {$i >= [llength $lines]} {
        error "view_arcs: $file ends inside a timing group of $pin"
      }
    }
    set related ""
    set type ""
    regexp {related_pin : "([^"]+)";} [join $group "\n"] -> related
    regexp {timing_type : ([a-z_]+);} [join $group "\n"] -> type
    lappend groups [list $first $i $pin $related $type $group]
    if {$type in {rising_edge combinational}} {
      if {[regexp {when :} [join $group "\n"]]} {
        error "view_arcs: the $type arc of $pin from $related already has a condition"
      }
      lappend output_arcs [list $pin $related $type]
    } elseif {$type in {setup_rising hold_rising}} {
      if {$related ne "clk"} {
        error "view_arcs: a $type check of $pin is related to $related"
      }
      lappend checks [list $pin $type]
    } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
      error "view_arcs: a timing group of $pin has the type '$type', which this script does not rewrite"
    }
  }
  if {![llength $output_arcs] || ![llength $checks]} {
    error "view_arcs: $file has [llength $output_arcs] output arcs and [llength $checks] checks"
  }
  set data_inputs [all_inputs -no_clocks]

  # latest less earliest arrival of each output arc, at each transition of the output: the clock's arcs before any
  # input has an arrival, the inputs' from one input at a time
  set shifts [dict create]
  set_output_delay 0 -clock clk [all_outputs]
  foreach phase {clock inputs} {
    if {$phase eq "inputs"} {
      set_input_delay 0 -clock clk $data_inputs
    }
    foreach arc $output_arcs {
      lassign $arc pin related type
      if {($type eq "rising_edge") != ($phase eq "clock")} continue
      set options [expr {$type eq "rising_edge" ? {} : [list -from [view_port $related]]}]
      foreach rf {rise fall} {
        set latest [view_arrival [list {*}$options -${rf}_to [view_port $pin]] $rf max]
        set earliest [view_arrival [list {*}$options -${rf}_to [view_port $pin]] $rf min]
        if {$latest eq "" || $earliest eq ""} {
          error "view_arcs: the view has a $type arc from $related to $pin, and no $rf path is found on it"
        }
        if {$earliest > $latest + 0.01} {
          error "view_arcs: the earliest $rf arrival at $pin from $related, $earliest, is later than the latest, $latest"
        }
        dict set shifts [list $pin $related] cell_$rf [expr {$latest - $earliest}]
      }
    }
  }
  unset_output_delay -clock clk [all_outputs]

  # the inputs' margins with the partition's derates
  set constraints [open constraints/$level.sdc]
  set derates 0
  foreach line [split [read $constraints] "\n"] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      eval $line
      incr derates
    }
  }
  close $constraints
  if {!$derates} {
    error "view_arcs: constraints/$level.sdc sets no derate"
  }
  set margins [dict create]
  set changes {}
  set transitions {10 40 80 160 320}
  foreach check $checks {
    lassign $check pin type
    set port [view_port $pin]
    foreach transition $transitions {
      set_input_transition $transition $port
      foreach rf {rise fall} {
        set slack [view_worst_slack $port $rf [expr {$type eq "setup_rising" ? "max" : "min"}]]
        if {$slack eq ""} {
          error "view_arcs: the view has a $type check on $pin, and no $rf path from it reaches a check"
        }
        dict lappend margins [list $pin $type $rf] [expr {$type eq "setup_rising" ? $period - $slack : -$slack}]
      }
    }
    set_input_transition 0 $port
  }

  # the rewritten file, with a table template on the constrained pin's transition ahead of the written ones
  set result {}
  set next 0
  set template [lsearch -regexp $lines {^\s*lu_table_template\(}]
  if {$template < 0} {
    error "view_arcs: $file has no table template"
  }
  regexp {^(\s*)} [lindex $lines $template] -> indent
  set index "index_1(\"[view_values $transitions]\");"
  set header [list "${indent}lu_table_template(view_check_transition) \{" \
    "$indent  variable_1 : constrained_pin_transition;" "$indent  $index" "$indent\}"]
  set lines [concat [lrange $lines 0 [expr {$template - 1}]] $header [lrange $lines $template end]]
  set groups [lmap entry $groups {
    lset entry 0 [expr {[lindex $entry 0] + [llength $header]}]
    lset entry 1 [expr {[lindex $entry 1] + [llength $header]}]
    set entry
  }]
  foreach entry $groups {
    lassign $entry first last pin related type group
    lappend result {*}[lrange $lines $next [expr {$first - 1}]]
    set next [expr {$last + 1}]
    if {$type in {setup_rising hold_rising}} {
      set written [join $group "\n"]
      regexp {^(\s*)} [lindex $group 0] -> indent
      set rewritten [lrange $group 0 2]
      if {![regexp {related_pin} [lindex $group 1]] || ![regexp {timing_type} [lindex $group 2]]} {
        error "view_arcs: the $type check of $pin is not written as expected"
      }
      foreach rf {rise fall} {
        set pattern [string map [list RF $rf] {RF_constraint\(scalar\) \{\s*values\("([^"]+)"\);\s*\}}]
        if {![regexp $pattern $written -> old]} continue
        set values [dict get $margins [list $pin $type $rf]]
        lappend changes [expr {[lindex $values 0] - $old}]
        lappend rewritten "$indent  ${rf}_constraint(view_check_transition) \{" "$indent    $index" \
          "$indent    values(\"[view_values $values]\");" "$indent  \}"
      }
      if {[llength $rewritten] == 3 || [regexp -all {_constraint\(} $written] != ([llength $rewritten] - 3) / 4} {
        error "view_arcs: the $type check of $pin has a table other than a scalar rise or fall constraint"
      }
      lappend result {*}$rewritten "$indent\}"
    } elseif {$type in {rising_edge combinational}} {
      lappend result {*}$group
      set written [view_shifted_group $group [dict get $shifts [list $pin $related]]]
      set position [lsearch -regexp $written {timing_type : }]
      regexp {^(\s*)} [lindex $written $position] -> indent
      lappend result {*}[linsert $written [expr {$position + 1}] "${indent}when : \"clk\";"]
    } else {
      lappend result {*}$group
    }
  }
  lappend result {*}[lrange $lines $next end]
  set channel [open $file w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  set spread [concat {*}[lmap {key value} $shifts {dict values $value}]]
  puts [format "view_arcs: %s: %d output arcs with an earliest twin, latest less earliest %.1f to %.1f ps; %d input checks with %d derates, margins at 10 ps %+.1f to %+.1f ps against the written ones" \
    $file [llength $output_arcs] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] \
    [llength $checks] $derates [tcl::mathfunc::min {*}$changes] [tcl::mathfunc::max {*}$changes]]
}

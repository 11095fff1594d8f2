source scripts/open_flat.tcl
set out $checks_dir/flat
file mkdir $out

# openroad writes the top's netlist and parasitics from its database, and sta times the whole hierarchy
if {[info commands ord::get_db] ne ""} {
  source flow/platform.tcl
  read_db $flow_dir/spf_top/$top_checkpoint.odb
  write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $top_netlist
  if {!$development} {
    define_process_corner -ext_model_index 0 ss
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $top_parasitics
  }
  exit
}

set corner $::env(CORNER)
set mode $::env(MODE)
set label "flat_timing $mode $corner"
source scripts/open_flat.tcl

# parasitics of every instance. a partition pin that the top leaves open loses its port node, which is the
# only reader warning allowed.
proc inside {name} {
  global partitions
  foreach {instance level} $partitions {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return ""
}

proc open_at_top {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set connected [$pin connected_pin_iterator]
  set open 1
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [inside [get_full_name $other]] ne [inside $name]} {
      set open 0
    }
  }
  $connected finish
  return $open
}

proc read_parasitics {args} {
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args} error]
  set messages [sta::redirect_string_end]
  require {$status == 0} "read_spef $args: $error"
  foreach line [split $messages "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning 1655: .* not connected to net (\S+)\.$} $line -> pin] && [open_at_top $pin]} continue
    require 0 "read_spef $args: $line"
  }
}

# the top's parasitics come first. a partition's net that leaves through a pin is then added to the top's
# network of that net, and would be dropped by a later read of the top's file.
if {!$development} {
  read_parasitics $top_parasitics
}
foreach {instance level} $partitions {
  read_parasitics -path $instance $flow_dir/$level/views/$level.spef
}

# every driver with a load annotated. without the top's parasitics only nets that reach the top may lack them.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set connected [$pin connected_pin_iterator]
  set found 0
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
    }
  }
  $connected finish
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $out/${mode}_[string tolower $corner]_unannotated.txt w]
puts -nonewline $file $annotation
close $file
set listed 0
set entries {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) } $line -> count]} {
    incr listed $count
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    lappend entries [list $name]
  } elseif {[regexp {^  (\S.*)$} $line -> name] && [llength $entries]} {
    lset entries end [linsert [lindex $entries end] end $name]
  } elseif {[string trim $line] ne ""} {
    require 0 "unexpected line in the annotation report: $line"
  }
}
require {[llength $entries] == $listed} "the annotation report counts $listed drivers and lists [llength $entries]"

set missing {}
foreach entry $entries {
  set loads [lassign $entry driver]
  set excused [expr {![loaded $driver]}]
  set home [inside $driver]
  if {$development && !$excused && ($home eq "" || [llength $loads])} {
    set excused 1
    foreach load $loads {
      if {$home ne "" && [inside $load] eq $home} {
        set excused 0
      }
    }
  }
  if {!$excused} {
    lappend missing $driver
  }
}
require {[llength $missing] == 0} \
  "[llength $missing] drivers lack parasitics, among them [lrange $missing 0 4]"

# constraints of the mode. the top's port budgets here count from the mean clock arrival at every register of
# the hierarchy, which lies later than the mean of the top's own registers that sign-off counts from. the
# top's constraints derate only its own memories, so the partitions' memories get the same 10% here as in
# their own constraints.
set sdc_mode $mode
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc constraints/spf_top.sdc} message]
append message [sta::redirect_string_end]
require {$status == 0 && ![regexp {(Warning|Error)} $message]} "constraints/spf_top.sdc in $mode mode: $message"
foreach memory {fakeram_256x64 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# slack of the whole hierarchy
set report $out/${mode}_[string tolower $corner].rpt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat_timing %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
require {$setup_wns >= 0} [format "setup slack %.1f ps in %s mode at %s" $setup_wns $mode $corner]
require {$hold_wns >= 0} [format "hold slack %.1f ps in %s mode at %s" $hold_wns $mode $corner]
report_checks -path_delay max -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report

# reset pin to the core handshake outputs, through the clear of the core reset synchronizer's second stage. sta
# times no path through a preset or clear arc unless asked to, so the arcs are enabled for this report alone.
if {$mode eq "func"} {
  set reset_limit [expr {[info exists ::env(RESET_PATH_LIMIT)] ? $::env(RESET_PATH_LIMIT) : 1000.0}]
  set second_stage [get_cells -quiet -filter "ref_name =~ *DFF*" u_core_reset.second_stage*]
  require {[llength $second_stage] == 1} "[llength $second_stage] flops match u_core_reset.second_stage*, one expected"
  set sta_preset_clear_arcs_enabled 1
  foreach output {acc_ready fb_ready pf_valid} {
    foreach side {max min} {
      set paths [find_timing_paths -from [get_ports rst_n] -through [get_pins -of_objects $second_stage -filter "direction == output"] \
        -to [get_ports $output] -path_delay $side]
      require {[llength $paths] == 1} "no $side path from rst_n through the core reset synchronizer to $output"
      if {[llength $paths] != 1} continue
      set points [get_property [lindex $paths 0] points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      puts [format "reset path %s %s rst_n to %s: %.1f ps, slack %.1f ps against the port budgets" \
        $corner $side $output $delay [get_property [lindex $paths 0] slack]]
      require {$delay <= $reset_limit} [format "rst_n to %s takes %.1f ps (%s) at %s, above %.1f ps" \
        $output $delay $side $corner $reset_limit]
      report_checks -from [get_ports rst_n] -through [get_pins -of_objects $second_stage -filter "direction == output"] \
        -to [get_ports $output] -path_delay $side -format full -digits 1 >> $report
    }
  }
  set sta_preset_clear_arcs_enabled 0
}

# worst path across each partition boundary: the leaf pins on the far side of every data pin, where a path has
# already crossed
puts [format "%-9s %-4s %9s %9s  %-36s %s" boundary dir setup hold "worst setup through" "worst hold through"]
foreach {instance level} $partitions {
  foreach direction {input output} {
    set worst [dict create max {1e30 ""} min {1e30 ""}]
    foreach pin [get_pins $instance/* -filter "direction == $direction"] {
      if {[get_name $pin] eq "clk"} continue
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set leaf [$connected next]
        if {![$leaf is_leaf] || [$leaf is_driver]} continue
        if {([inside [get_full_name $leaf]] eq $instance) != ($direction eq "input")} continue
        foreach side {max min} {
          set slack [get_property $leaf slack_$side]
          if {[string is double -strict $slack] && $slack < [lindex [dict get $worst $side] 0]} {
            dict set worst $side [list $slack $leaf [get_full_name $pin]]
          }
        }
      }
      $connected finish
    }
    set line [format "%-9s %-4s" $instance [string range $direction 0 2]]
    foreach side {max min} {
      lassign [dict get $worst $side] slack
      if {$slack < 1e29} {
        append line [format " %9.1f" $slack]
      } else {
        append line [format " %9s" none]
      }
    }
    foreach side {max min} {
      lassign [dict get $worst $side] slack leaf port
      append line [format "  %-36s" [expr {$slack < 1e29 ? $port : "-"}]]
      if {$slack < 1e29} {
        set file [open $report a]
        puts $file "\n$instance $direction boundary, worst [expr {$side eq "max" ? "setup" : "hold"}] path through $port"
        close $file
        report_checks -through $leaf -path_delay $side -format full_clock_expanded -digits 1 >> $report
      }
    }
    puts [string trimright $line]
  }
}

finish

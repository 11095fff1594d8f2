# clock balance across the hierarchy, on the extracted routed wires, for the top's routed repair (flow/eco_top.tcl)
#
# the project's port-clock check times the flat hierarchy and wants every register on a partition pin's paths within
# 50 ps of the other side's registers and of the mean clock arrival. run closing-1 failed it 1,031 times at SS on the
# final top: the partitions' clock pins, balanced on estimated wires by the tree stage, landed 33 ps apart once
# extracted (u_bank3 at 255.3 ps, u_bank0 at 288.1 ps), and the top's registers facing them were never moved for them,
# so that the 48 skid registers behind u_prefetch_stage's skid gate, fed at the end of two reach chains, were clocked
# 118 ps after the mean and 114 ps after the replay registers that launch their data.
#
# both steps read a partition's port registers as its clock pin's arrival plus the insertion range that its own routed
# run measured and carries with its views (flow/port_clock.tcl): port_min_ps to port_max_ps.

# a value of a partition's port-clock summary at one corner
proc view_port_clock {master corner key} {
  global flow_dir
  set name $flow_dir/$master/views/${master}_port_clock_$corner.txt
  set summary [open $name]
  set text [read $summary]
  close $summary
  if {![regexp -line "^$key (\[0-9.\]+)\$" $text found value]} {
    error "$name gives no $key"
  }
  return $value
}

proc partition_insts {} {
  global block partitions
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "the top has no partition instance"
  }
  return $found
}

# a partition's port registers at SS: first, mean and last arrival, ps
proc partition_port_range {inst} {
  set master [[$inst getMaster] getName]
  set pin [slow_arrival [sta::find_pin [$inst getName]/clk]]
  return [lmap key {port_min_ps port_mean_ps port_max_ps} {expr {$pin + [view_port_clock $master ss $key]}}]
}

# the clock pin of a register or memory, or NULL for clock gates, ports and partitions
proc register_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return NULL
  }
  set inst [$pin instance]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || [string match ICG* [get_name $cell]]} {
    return NULL
  }
  global partitions
  if {[get_name $cell] in $partitions} {
    return NULL
  }
  foreach name {CLK clk} {
    set clock [$inst find_pin $name]
    if {$clock ne "NULL"} {
      return $clock
    }
  }
  return NULL
}

# the top's registers on either side of every functional partition pin: register clock pin -> partition names
proc partition_facing_registers {} {
  set facing [dict create]
  foreach inst [partition_insts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set port [[$iterm getMTerm] getName]
      if {[regexp {^(clk|scan_in|scan_out|scan_en|test_mode)} $port]} continue
      set pin [sta::find_pin $name/$port]
      if {[get_property $pin direction] eq "output"} {
        set found [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]
      } else {
        set found [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
      }
      foreach end $found {
        set clock [register_clock_pin $end]
        if {$clock eq "NULL"} continue
        set key [get_full_name $clock]
        if {![dict exists $facing $key] || $name ni [dict get $facing $key partitions]} {
          dict set facing $key clock $clock
          dict lappend facing $key partitions $name
        }
      }
    }
  }
  return $facing
}

# the arrival window of each register facing partitions: within the given time of every port register of each
# partition it faces, at SS
proc facing_windows {facing limit} {
  set ranges [dict create]
  foreach inst [partition_insts] {
    dict set ranges [$inst getName] [partition_port_range $inst]
  }
  set windows [dict create]
  dict for {key entry} $facing {
    set late {}
    set early {}
    foreach partition [dict get $entry partitions] {
      lassign [dict get $ranges $partition] first mean last
      lappend late [expr {$last - $limit}]
      lappend early [expr {$first + $limit}]
    }
    dict set windows $key [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
  }
  return $windows
}

# a report of the registers facing partitions against their windows
proc report_facing {facing windows label} {
  set outside 0
  set worst 0.0
  set lines {}
  dict for {key entry} $facing {
    lassign [dict get $windows $key] low high
    set time [slow_arrival [dict get $entry clock]]
    set off [expr {$time < $low ? $time - $low : ($time > $high ? $time - $high : 0.0)}]
    if {$off != 0.0} {
      incr outside
      lappend lines [list $off $key $time $low $high [dict get $entry partitions]]
    }
    if {abs($off) > abs($worst)} {
      set worst $off
    }
  }
  puts [format "eco: %s: %d registers face partitions, %d outside their windows, worst by %+.1f ps" $label \
    [dict size $facing] $outside $worst]
  foreach line [lrange [lsort -real -index 0 $lines] 0 9] {
    puts [format "eco:   %+7.1f ps  %-50s at %6.1f ps, window %6.1f to %6.1f ps, faces %s" {*}$line]
  }
  foreach line [lrange [lsort -real -decreasing -index 0 $lines] 0 9] {
    if {[lindex $line 0] > 0} {
      puts [format "eco:   %+7.1f ps  %-50s at %6.1f ps, window %6.1f to %6.1f ps, faces %s" {*}$line]
    }
  }
  return $outside
}

# the facing registers by the net that clocks them: net name -> list of {clock key, arrival, earliest and latest
# shift that its window allows}
proc facing_by_net {facing windows} {
  set nets [dict create]
  dict for {key entry} $facing {
    set clock [dict get $entry clock]
    lassign [dict get $windows $key] low high
    set time [slow_arrival $clock]
    set net [[sta::sta_to_db_pin $clock] getNet]
    dict lappend nets [$net getName] [list $key $time [expr {$low - $time}] [expr {$high - $time}]]
  }
  return $nets
}

# ---- moves on a clock input: a delay buffer ahead of it, or a feed from earlier in the tree ----

# a buffer of the given master between the input's net and the input, 2 um to the input's left, named by the
# given prefix and counter
proc clock_delay_before {iterm master {prefix hierarchy_clock_delay} {counter ::hierarchy_clock_delays}} {
  global block
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_[incr $counter]]
  set driven [odb::dbNet_create $block [$buffer getName]_net]
  $driven setSigType CLOCK
  $iterm connect $driven
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  $buffer setLocation [expr {max(0, $x - [ord::microns_to_dbu 2.0])}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc undo_clock_delay {iterm buffer} {
  set driven [[$buffer findITerm Y] getNet]
  $iterm connect [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $driven
}

# a clock net with no load left loses its buffer, and so on up the tree. the routed repair (flow/eco_cells.tcl)
# keeps a record of the routed cells, nets and wires, against which it checks that it removed no cell and that every
# net it did not change kept its wire: a buffer and net removed here leave that record, so that the checks hold for
# everything else.
proc remove_unloaded_clock_buffers {net} {
  global block
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set above [[$buffer findITerm A] getNet]
    foreach {record name} [list ::cells [$buffer getName] ::wires [$net getName] ::pins [$net getName]] {
      if {[info exists $record] && [dict exists [set $record] $name]} {
        dict unset $record $name
      }
    }
    puts "eco: [$buffer getName] ([[$buffer getMaster] getName]) and [$net getName] removed, left without loads"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  return $removed
}

# clock nets that an input may take its clock from instead of its own: the net above its net's buffer, and any net
# of the ungated tree with a pin within the given distance of the input, driven by a buffer
proc feed_candidates {iterm reach_um} {
  global block
  set own [$iterm getNet]
  set found {}
  set driver [$own getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend found [[[$driver getInst] findITerm A] getNet]
  }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set reach [ord::microns_to_dbu $reach_um]
  foreach net $::ungated_clock_nets {
    if {$net eq $own || $net in $found} continue
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] ox oy
      if {abs($ox - $x) + abs($oy - $y) <= $reach} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# nets of the clk port's tree driven by a buffer with no clock gate above them
proc ungated_clock_nets {} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set level $net
    while 1 {
      set above [$level getFirstOutput]
      if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} break
      set level [[[$above getInst] findITerm A] getNet]
    }
    if {[$level getFirstOutput] eq "NULL" && [lsearch -exact [lmap bterm [$level getBTerms] {$bterm getName}] clk] >= 0} {
      lappend found $net
    }
  }
  return $found
}

# the clock nets at and below an instance's output, through buffers and clock gates
proc downstream_clock_nets {inst} {
  set found {}
  set insts [list $inst]
  while {[llength $insts]} {
    set insts [lassign $insts level]
    foreach iterm [$level getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {$net in $found} continue
      lappend found $net
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
          lappend insts [$load getInst]
        }
      }
    }
  }
  return $found
}

# rising arrival at the output of a net's driver, slow functional scene
proc net_source_arrival {net} {
  set driver [$net getFirstOutput]
  return [slow_arrival [sta_pin $driver]]
}

# moves the clock of the given input until the arrival at the reference register's clock is within 5 ps of the
# desired time, at most the given number of steps. a later clock takes a delay buffer ahead of the input (BUFx4, or
# BUFx2 for less than 21 ps); an earlier one a feed from the net above its net's buffer or from a net of the ungated
# tree with a pin within 40 um, chosen by the arrival at that net's driver. a move that leaves the reference further
# from the desired time, or more than 45 ps of slew at the input (sign-off allows 60 at a register; the new
# connection's wire is not yet extracted), is taken back and ends the tuning. a net left
# without loads loses its buffer. returns the arrival reached.
proc tune_clock_input {iterm reference desired steps} {
  set now [slow_arrival $reference]
  set below [downstream_clock_nets [$iterm getInst]]
  for {set step 0} {$step < $steps && abs($desired - $now) > 5.0} {incr step} {
    set was [$iterm getNet]
    if {$desired > $now} {
      set master [expr {$desired - $now >= 21.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
      set buffer [clock_delay_before $iterm $master]
      set time [slow_arrival $reference]
      if {abs($desired - $time) >= abs($desired - $now)} {
        undo_clock_delay $iterm $buffer
        slow_arrival $reference
        break
      }
    } else {
      set own [net_source_arrival $was]
      set best ""
      set best_time $now
      foreach net [feed_candidates $iterm 40.0] {
        if {$net in $below} continue
        set estimate [expr {$now + [net_source_arrival $net] - $own}]
        if {$estimate < $now - 3.0 && abs($desired - $estimate) < abs($desired - $best_time)} {
          set best $net
          set best_time $estimate
        }
      }
      if {$best eq ""} break
      $iterm connect $best
      set time [slow_arrival $reference]
      set slew [get_property [sta_pin $iterm] slew_max]
      if {$slew > 45.0 || abs($desired - $time) >= abs($desired - $now)} {
        $iterm connect $was
        slow_arrival $reference
        break
      }
      incr ::hierarchy_clock_removed [remove_unloaded_clock_buffers $was]
    }
    set now $time
  }
  return $now
}

# ---- the steps ----

# the partitions' port registers at a common time: the one, from 10 ps before the top's own mean to 5 ps after it,
# that leaves the top's registers facing partitions the least total shift by clock net. the partitions hold most of
# the registers, so the range keeps the hierarchy's mean near the top's, against which the top's port registers are
# held (pull_late_port_registers, delay_early_port_registers)
proc hierarchy_target {facing limit} {
  set offsets [dict create]
  foreach inst [partition_insts] {
    lassign [partition_port_range $inst] first mean last
    dict set offsets [$inst getName] [list [expr {$first - $mean}] [expr {$last - $mean}]]
  }
  set times [dict create]
  dict for {key entry} $facing {
    dict set times $key [slow_arrival [dict get $entry clock]]
  }
  set top_mean [mean_clock_arrival clk func_slow]
  set best ""
  for {set target [expr {$top_mean - 10.0}]} {$target <= $top_mean + 5.0} {set target [expr {$target + 2.5}]} {
    set nets [dict create]
    dict for {key entry} $facing {
      set lows {}
      set highs {}
      foreach partition [dict get $entry partitions] {
        lassign [dict get $offsets $partition] first last
        lappend lows [expr {$target + $last - $limit}]
        lappend highs [expr {$target + $first + $limit}]
      }
      set time [dict get $times $key]
      dict lappend nets [[[sta::sta_to_db_pin [dict get $entry clock]] getNet] getName] \
        [list [expr {[tcl::mathfunc::max {*}$lows] - $time}] [expr {[tcl::mathfunc::min {*}$highs] - $time}]]
    }
    set cost 0.0
    dict for {net ranges} $nets {
      set low [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 0}]]
      set high [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 1}]]
      set cost [expr {$cost + ($low > 0 ? $low : ($high < 0 ? -$high : 0.0))}]
    }
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $target $cost]
    }
  }
  puts [format "eco: partitions' port registers to meet at %.1f ps (the top's registers' mean %.1f ps): %.0f ps of least shifts on the facing registers' nets" \
    [lindex $best 0] $top_mean [lindex $best 1]]
  return [lindex $best 0]
}

# each partition's clock pin driver (<instance>_clock_driver) takes delay buffers or an earlier feed until its port
# registers' mean is within 5 ps of the target
proc balance_partition_pins {target} {
  global block
  foreach inst [partition_insts] {
    set name [$inst getName]
    set driver [$block findInst ${name}_clock_driver]
    if {$driver eq "NULL"} {
      error "partition $name has no ${name}_clock_driver"
    }
    set start [lindex [partition_port_range $inst] 1]
    set clock [sta::find_pin $name/clk]
    set pin [slow_arrival $clock]
    set reached [tune_clock_input [$driver findITerm A] $clock [expr {$pin + $target - $start}] 4]
    puts [format "eco: %-9s port registers at %6.1f ps, now %6.1f ps" $name $start [expr {$start + $reached - $pin}]]
  }
}

# the input that moves a clock net's registers together: the clock gate above the net, if every facing register
# behind that gate can share one shift, else the net's own buffer
proc clock_unit {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set level $inst
  while {[string match BUF* [[$level getMaster] getName]]} {
    set above [[[$level findITerm A] getNet] getFirstOutput]
    if {$above eq "NULL"} break
    set level [$above getInst]
  }
  if {[string match ICG* [[$level getMaster] getName]]} {
    return [list [$level getName] [$level findITerm CLK] [$inst findITerm A]]
  }
  if {[string match BUF* [[$inst getMaster] getName]]} {
    return [list "" "" [$inst findITerm A]]
  }
  return NULL
}

# the registers facing partitions move by clock net, or by clock gate, into the window that the partitions they face
# allow, aiming at its middle
proc balance_facing_registers {facing limit} {
  global block
  set windows [facing_windows $facing $limit]
  set nets [facing_by_net $facing $windows]
  # groups: a gate with the shift that every facing register behind it allows, else each net on its own
  set gates [dict create]
  set units {}
  dict for {net members} $nets {
    set unit [clock_unit [$block findNet $net]]
    if {$unit eq "NULL"} {
      puts "eco: $net has no buffer or gate to move"
      continue
    }
    lassign $unit gate gate_input own_input
    if {$gate ne ""} {
      dict lappend gates $gate [list $net $gate_input $own_input $members]
    } else {
      lappend units [list $net $own_input $members]
    }
  }
  dict for {gate entries} $gates {
    set all {}
    foreach entry $entries {
      lappend all {*}[lindex $entry 3]
    }
    set low [tcl::mathfunc::max {*}[lmap member $all {lindex $member 2}]]
    set high [tcl::mathfunc::min {*}[lmap member $all {lindex $member 3}]]
    if {$low <= $high} {
      lappend units [list "$gate (gate)" [lindex $entries 0 1] $all]
    } else {
      foreach entry $entries {
        lappend units [list [lindex $entry 0] [lindex $entry 2] [lindex $entry 3]]
      }
    }
  }
  set moved 0
  foreach unit $units {
    lassign $unit label input members
    set low [tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]]
    set high [tcl::mathfunc::min {*}[lmap member $members {lindex $member 3}]]
    if {$low <= 0 && $high >= 0} continue
    if {$low > $high} {
      puts [format "eco: %s: its %d facing registers allow no common shift (%+.1f to %+.1f ps)" $label [llength $members] $low $high]
      set shift [expr {($low + $high) / 2.0}]
    } else {
      set shift [expr {($low + $high) / 2.0}]
    }
    set reference [dict get $facing [lindex $members 0 0] clock]
    set start [slow_arrival $reference]
    set reached [tune_clock_input $input $reference [expr {$start + $shift}] 4]
    if {abs($reached - $start) > 0.5} {
      lappend ::balanced_units [$input getInst]
    }
    incr moved
    puts [format "eco: %-48s %2d facing registers, window %+6.1f to %+6.1f ps, moved %+6.1f ps" $label [llength $members] \
      $low $high [expr {$reached - $start}]]
  }
  puts "eco: $moved clock nets or gates moved for the registers facing partitions"
}

# the registers clocked below the given instances, through buffers and clock gates
proc clocked_registers {insts} {
  set found [dict create]
  foreach inst $insts {
    foreach net [downstream_clock_nets $inst] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
          dict set found [[$iterm getInst] getName] [sta_pin $iterm]
        }
      }
    }
  }
  return [dict values $found]
}

# the moved clocks' new connections have no extracted wire yet, so the hold repair reads them early. in the base top's
# first repair of run closing-2 the worst hold at FF was +15.0 ps before routing and -1.1 ps after it, at
# u_crossbar_request.bank_acc_key[1], whose clock net had taken four new delay buffers. the registers below a moved
# net or gate take the given extra hold uncertainty for the hold repair alone, on top of the constraints' 8 ps and of
# the inputs' extra where they have it, and lose it again before the stage's final timing. a pin's uncertainty
# replaces its clock's, so they take the constraints' 30 ps of setup uncertainty too.
proc widen_balanced_hold {extra input_extra} {
  set ::widened_balanced_clocks {}
  if {![info exists ::balanced_units] || ![llength $::balanced_units]} {
    return
  }
  set inputs [dict create]
  foreach pin $::widened_input_clocks {
    dict set inputs [get_full_name $pin] 1
  }
  set clocks [clocked_registers $::balanced_units]
  set before [register_hold_slack $clocks]
  set scene [sta::cmd_scene]
  foreach mode $::modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    foreach pin $clocks {
      set input [dict exists $inputs [get_full_name $pin]]
      set_clock_uncertainty -setup 30.0 $pin
      set_clock_uncertainty -hold [expr {8.0 + $extra + ($input ? $input_extra : 0.0)}] $pin
    }
  }
  sta::set_cmd_scene $scene
  set after [register_hold_slack $clocks]
  puts [format "eco: %d registers below moved clocks take %.1f ps more hold uncertainty: worst hold on them %.2f ps, now %.2f ps" \
    [llength $clocks] $extra $before $after]
  # the inputs' own restore takes back those that are also input registers
  foreach pin $clocks {
    if {![dict exists $inputs [get_full_name $pin]]} {
      lappend ::widened_balanced_clocks $pin
    }
  }
}

proc restore_balanced_hold {} {
  if {![llength $::widened_balanced_clocks]} {
    return
  }
  set scene [sta::cmd_scene]
  foreach mode $::modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    unset_clock_uncertainty -setup $::widened_balanced_clocks
    unset_clock_uncertainty -hold $::widened_balanced_clocks
  }
  sta::set_cmd_scene $scene
  puts [format "eco: registers below moved clocks back at the constraints' hold uncertainty, worst hold on them %.2f ps" \
    [register_hold_slack $::widened_balanced_clocks]]
}

# the whole step, ahead of the routed repair's setup repair
proc balance_hierarchy_clocks {limit} {
  set ::balanced_units {}
  set scene [sta::cmd_scene]
  sta::set_cmd_scene [sta::find_scene func_slow]
  set ::hierarchy_clock_removed 0
  set ::ungated_clock_nets [ungated_clock_nets]
  set facing [partition_facing_registers]
  report_facing $facing [facing_windows $facing $limit] "registers facing partitions, as routed"
  balance_partition_pins [hierarchy_target $facing $limit]
  report_facing $facing [facing_windows $facing $limit] "partition pins balanced"
  # a second pass for the registers that later moves on the same nets took out of their windows again
  balance_facing_registers $facing $limit
  report_facing $facing [facing_windows $facing $limit] "facing registers balanced, first pass"
  balance_facing_registers $facing $limit
  set outside [report_facing $facing [facing_windows $facing $limit] "facing registers balanced"]
  puts "eco: $::hierarchy_clock_delays clock delay buffers added and $::hierarchy_clock_removed unloaded clock buffers removed"
  sta::set_cmd_scene $scene
}
set ::hierarchy_clock_delays 0

# routed repair of the top: the partitions' stage (flow/eco_cells.tcl) with two more steps in its repair window,
# both judged on the extracted routed wires, which the tree stage and the earlier repairs only estimate.
#
# port registers: sign-off read the top's port registers up to 79.4 ps from the mean clock arrival at SS against 50
# (run top-6): 22 of u_ingress's port_data registers and two of u_prefetch_stage's pf_data at +51.6 to +54.7 ps,
# and the reset synchronizer behind rst_n at +79.4 ps, which the tree stage's pulls do not look at. the tree stage
# judged them on placement estimates, where the mean stood 31 ps later. before the stage's setup repair, each port
# register clocked more than the given time after the mean takes its clock from the net that feeds its leaf buffer,
# up to two levels, when that net's arrival is no more than the same time before the mean, its slew at the leaf
# buffer is at most 55 ps, one of its loads stands within 15 um of the register and a buffer of the tree drives it,
# and no net takes more than two registers so. where several late port registers share a leaf net, a buffer above
# them skips the next buffer up first, judged on estimated wires (pull_late_clock_buffers). the setup and hold
# repairs then see the new clocks.
#
# clock gates: the net above a gated leaf buffer is the gate's own output. run closing-7 pulled 18 of
# u_prefetch_stage's pf_data registers onto u_output_gate's ICGx2, which slowed the gate and every register behind
# it: sign-off read those registers up to 77.9 ps after the mean at SS and a 68.1 ps clock transition at TT. a
# register stays off a gate's output; where the port registers behind a gate are late, the gate itself takes its
# clock from the net above its own tree buffer, up to two levels, under the same arrival, slew and distance bounds,
# judged on the earliest of every register behind it.
#
# partition outputs: a partition's output drives the top's wire through its view's output arc. sign-off read
# 321.1 ps at SS (limit 320) at place2849/A, the top's only load of u_bank3/idx_pos[9], 87 um from the pin
# (run top-6). after the stage's hold repair, each top net driven by a partition pin whose loads see more than the
# given slew takes a buffer beside the pin, which then drives the net's loads.
#
# the stage places the new cells, routes the changed nets, and checks that every other net kept its wire.

# rising clock arrival at a pin in the slow functional scene, ps
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising clk func_slow]} {
    error "no rising clk arrival at [get_full_name $pin] in func_slow"
  }
  return [expr {[dict get $rising clk func_slow] * 1e12}]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# registers on the top's ports: those that data inputs reach and those that reach outputs, and the registers that
# the resets reach through buffers alone
proc top_port_registers {} {
  global block
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(clk|cfg_clk|scan_en|test_mode)$} $name]} continue
    if {$name in {rst_n cfg_rst_n}} {
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set clock [$inst findITerm CLK]
          if {$clock ne "NULL"} {
            dict set registers [$inst getName] $clock
          } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "input"} {
        set found [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]
      } else {
        set found [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
      }
      foreach end $found {
        if {[$end is_top_level_port]} continue
        set clock [[$end instance] find_pin CLK]
        # a clock gate whose enable a port reaches is no port register: its registers are, each on its own where a
        # port reaches it. run closing-2 read the skid gate, which the balance across the hierarchy had fed early for
        # the 48 registers behind it, 74 ps before the mean and gave it two delay buffers, 42 ps late for them. the
        # final revision, which keeps run closing-1's repair (below), still takes gates for port registers.
        if {$clock ne "NULL" && !($::balance_hierarchy && [string match ICG* [get_name [[$end instance] liberty_cell]]])} {
          set iterm [sta::sta_to_db_pin $clock]
          dict set registers [[$iterm getInst] getName] $iterm
        }
      }
    }
  }
  return $registers
}

# a net that a buffer of the clock tree drives, not a clock gate, a port or a register
proc tree_buffer_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]}]
}

# the clock gate ahead of a register's clock pin through buffers alone, or NULL
proc clock_gate_of {clock} {
  set net [$clock getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getInst]
    }
    if {![regexp {^BUF} $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# the registers' clock pins at and below an instance's output, through buffers and clock gates
proc clock_pins_below {inst} {
  set pins {}
  foreach net [downstream_clock_nets $inst] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# the late port registers behind a clock gate take the gate up the tree, up to two levels, where the earliest
# register behind it stays within the limit before the mean
proc pull_late_clock_gates {registers mean limit} {
  set gates [dict create]
  dict for {name clock} $registers {
    if {[catch {slow_arrival [sta_pin $clock]} time] || $time - $mean <= $limit} continue
    set gate [clock_gate_of $clock]
    if {$gate ne "NULL"} {
      dict lappend gates [$gate getName] $clock
    }
  }
  set pulled 0
  dict for {gate_name late} $gates {
    set gate [[ord::get_db_block] findInst $gate_name]
    set behind [clock_pins_below $gate]
    set levels 0
    for {set level 0} {$level < 2} {incr level} {
      set latest -1e9
      foreach clock $late {
        set latest [expr {max($latest, [slow_arrival [sta_pin $clock]])}]
      }
      if {$latest - $mean <= $limit} break
      set earliest 1e9
      foreach clock $behind {
        if {![catch {slow_arrival [sta_pin $clock]} time]} {
          set earliest [expr {min($earliest, $time)}]
        }
      }
      set input [$gate findITerm CLK]
      set leaf [[$input getNet] getFirstOutput]
      if {$leaf eq "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} break
      set leaf_input [[$leaf getInst] findITerm A]
      set above [$leaf_input getNet]
      set gain [expr {[slow_arrival [sta_pin $input]] - [slow_arrival [sta_pin $leaf_input]]}]
      set slew [get_property [sta_pin $leaf_input] slew_max]
      lassign [$gate getLocation] x y
      set near 0
      foreach load [$above getITerms] {
        lassign [[$load getInst] getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) <= [ord::microns_to_dbu 15.0]} {
          set near 1
        }
      }
      if {![tree_buffer_net $above] || $earliest - $gain < $mean - $limit || $slew > 55.0 || !$near} {
        puts [format "eco: gate %s stays, its %d late port registers up to %+.1f ps: ahead of %s the earliest of its %d registers would be at %+.1f ps, %.1f ps of slew, %s" \
          $gate_name [llength $late] [expr {$latest - $mean}] [[$leaf getInst] getName] [llength $behind] \
          [expr {$earliest - $gain - $mean}] $slew [expr {$near ? "a load near" : "no load within 15 um"}]]
        break
      }
      set was [$input getNet]
      $input connect $above
      remove_unloaded_clock_buffers $was
      incr levels
      puts [format "eco: gate %s, its %d late port registers up to %+.1f ps, now fed %d level(s) up, about %.1f ps earlier" \
        $gate_name [llength $late] [expr {$latest - $mean}] $levels $gain]
    }
    if {$levels} {
      incr pulled
    }
  }
  puts "eco: $pulled clock gates of late port registers fed from higher in the tree"
}

# the port registers' excess over the limit, summed, and the worst clock slew at them, at SS on the current wires
proc port_register_excess {registers limit} {
  set mean [expr {[mean_clock_arrival clk func_slow] * 1.0}]
  set excess 0.0
  set slew 0.0
  dict for {name clock} $registers {
    if {[catch {slow_arrival [sta_pin $clock]} time]} continue
    set excess [expr {$excess + max(0.0, abs($time - $mean) - $limit)}]
    set slew [expr {max($slew, [get_property [sta_pin $clock] slew_max])}]
  }
  return [list $excess $slew]
}

# where several late port registers share a leaf net, a buffer above them takes its input from the net above the
# next buffer up, which skips that buffer for every register behind it and adds one load to that net. run closing-9
# pulled 33 of u_ingress's feedback registers one by one instead, each judged on its new net's arrival before any
# other had joined it: the trunk net clknet_3_5_0_clk_regs went from 6 loads to 27, and sign-off read the registers
# below it up to 75.9 ps after the mean at SS and a 128.9 ps clock transition at TT. for each group the leaf buffer
# and the buffer above it are candidates, where no partition, memory or register facing a partition is behind the
# moved buffer, the earliest register behind it stays within the limit before the mean, the slew at the skipped
# buffer's input is at most 55 ps and a load of the new net stands within 60 um. each candidate is judged on
# estimated wires in the slow functional scene by the port registers' summed excess over the limit, and the best
# is kept where it lowers that sum and leaves every port register's clock slew at most 55 ps.
proc pull_late_clock_buffers {registers mean limit} {
  global block
  # the candidates are judged on the clock balance's wire estimates
  if {!$::balance_hierarchy} {
    return 0
  }
  set groups [dict create]
  dict for {name clock} $registers {
    if {[catch {slow_arrival [sta_pin $clock]} time] || $time - $mean <= $limit} continue
    if {![tree_buffer_net [$clock getNet]]} continue
    dict lappend groups [[[[$clock getNet] getFirstOutput] getInst] getName] $clock
  }
  set facing [dict create]
  if {$::balance_hierarchy} {
    dict for {key entry} [partition_facing_registers] {
      dict set facing [[[sta::sta_to_db_pin [dict get $entry clock]] getInst] getName] 1
    }
  }
  set pulled 0
  dict for {leaf_name late} $groups {
    if {[llength $late] < 2 || [$block findInst $leaf_name] eq "NULL"} continue
    # an earlier group's move can have taken this one within the limit
    set latest -1e9
    foreach clock $late {
      set latest [expr {max($latest, [slow_arrival [sta_pin $clock]])}]
    }
    if {$latest - $mean <= $limit} continue
    set candidates {}
    set buffer [$block findInst $leaf_name]
    for {set level 0} {$level < 2} {incr level} {
      set input [$buffer findITerm A]
      set feed_net [$input getNet]
      if {![tree_buffer_net $feed_net]} break
      set feed [[$feed_net getFirstOutput] getInst]
      set feed_input [$feed findITerm A]
      set above [$feed_input getNet]
      if {![tree_buffer_net $above]} break
      set behind [clock_pins_below $buffer]
      set others 0
      set earliest 1e9
      foreach pin $behind {
        if {[dict exists $facing [[$pin getInst] getName]]} {
          incr others
        } elseif {![catch {slow_arrival [sta_pin $pin]} time]} {
          set earliest [expr {min($earliest, $time)}]
        }
      }
      foreach net [downstream_clock_nets $buffer] {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {A CLK}} {
            incr others
          }
        }
      }
      set gain [expr {[slow_arrival [sta_pin $input]] - [slow_arrival [sta_pin $feed_input]]}]
      set slew [get_property [sta_pin $feed_input] slew_max]
      lassign [$buffer getLocation] x y
      # the skipped buffer stays where it keeps other loads, and the net's wire then passes it
      set feed_loads 0
      foreach iterm [$feed_net getITerms] {
        incr feed_loads [$iterm isInputSignal]
      }
      set near 0
      foreach load [$above getITerms] {
        if {[$load getInst] eq $feed && $feed_loads < 2} continue
        lassign [[$load getInst] getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) <= [ord::microns_to_dbu 60.0]} {
          set near 1
        }
      }
      if {$others || $earliest - $gain < $mean - $limit || $slew > 55.0 || !$near} {
        puts [format "eco: %d late port registers below %s up to %+.1f ps: %s ahead of %s is no candidate, since %s" \
          [llength $late] $leaf_name [expr {$latest - $mean}] [$buffer getName] [$feed getName] \
          [expr {$others ? "a partition, memory or facing register is behind it" : [format \
          "the earliest of its %d registers would be at %+.1f ps, %.1f ps of slew, %s" [llength $behind] \
          [expr {$earliest - $gain - $mean}] $slew [expr {$near ? "a load near" : "no other load within 60 um"}]]}]]
      } else {
        lappend candidates [list $buffer $feed_net $above $feed [llength $behind] $gain]
      }
      set buffer $feed
    }
    if {![llength $candidates]} continue
    lassign [port_register_excess $registers $limit] excess slew
    set best {}
    foreach candidate $candidates {
      lassign $candidate buffer feed_net above feed count gain
      [$buffer findITerm A] connect $above
      spef_estimate_moves func_slow
      lassign [port_register_excess $registers $limit] tried tried_slew
      [$buffer findITerm A] connect $feed_net
      puts [format "eco: %d late port registers below %s up to %+.1f ps: %s ahead of %s gives an excess of %.1f ps over the limit (now %.1f) and %.1f ps of slew" \
        [llength $late] $leaf_name [expr {$latest - $mean}] [$buffer getName] [$feed getName] $tried $excess $tried_slew]
      if {$tried < $excess && $tried_slew <= 55.0} {
        set excess $tried
        set best $candidate
      }
    }
    if {[llength $best]} {
      lassign $best buffer feed_net above feed count gain
      [$buffer findITerm A] connect $above
      remove_unloaded_clock_buffers $feed_net
      incr pulled
      puts [format "eco: %s now fed ahead of %s, %d registers behind it about %.1f ps earlier" [$buffer getName] \
        [$feed getName] $count $gain]
    }
    spef_estimate_moves func_slow
  }
  puts "eco: $pulled clock buffers above groups of late port registers fed from higher in the tree"
  return $pulled
}

proc pull_late_port_registers {limit} {
  global block
  # the functional mode's constraints, since the test modes' case analysis cuts the data paths from the ports
  set scene [sta::cmd_scene]
  sta::set_cmd_scene [sta::find_scene func_slow]
  set mean [expr {[mean_clock_arrival clk func_slow] * 1.0}]
  set registers [top_port_registers]
  set swapped 0
  puts [format "eco: %d port registers, mean clock arrival %.1f ps at SS" [dict size $registers] $mean]
  pull_late_clock_gates $registers $mean $limit
  if {[pull_late_clock_buffers $registers $mean $limit] && $::balance_hierarchy} {
    estimate_moved_clocks "late clock buffers"
  }
  # a net takes at most two single registers in this step, each judged on the net as it stood before the step
  set joined [dict create]
  set moved 0
  dict for {name clock} $registers {
    # registers of cfg_clk have no arrival of clk
    if {[catch {slow_arrival [sta_pin $clock]} time]} continue
    if {$time - $mean <= $limit} continue
    set start $time
    set levels 0
    for {set level 0} {$level < 2 && $time - $mean > $limit} {incr level} {
      set leaf [[$clock getNet] getFirstOutput]
      if {$leaf eq "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} break
      set input [[$leaf getInst] findITerm A]
      set above [$input getNet]
      if {![tree_buffer_net $above]} {
        puts [format "eco: %s at %+.1f ps stays: the net ahead of %s is no tree buffer's output" $name \
          [expr {$time - $mean}] [[$leaf getInst] getName]]
        break
      }
      set now [slow_arrival [sta_pin $input]]
      set slew [get_property [sta_pin $input] slew_max]
      lassign [[$clock getInst] getLocation] x y
      set near 0
      foreach load [$above getITerms] {
        lassign [[$load getInst] getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) <= [ord::microns_to_dbu 15.0]} {
          set near 1
        }
      }
      set full [expr {[dict exists $joined [$above getName]] && [dict get $joined [$above getName]] >= 2}]
      if {$now < $mean - $limit || $slew > 55.0 || !$near || $full} {
        puts [format "eco: %s at %+.1f ps stays: ahead of %s it would be at %+.1f ps, %.1f ps of slew, %s%s" $name \
          [expr {$time - $mean}] [[$leaf getInst] getName] [expr {$now - $mean}] $slew [expr {$near ? "a load near" : "no load within 15 um"}] \
          [expr {$full ? ", and [$above getName] has taken two registers already" : ""}]]
        break
      }
      dict incr joined [$above getName]
      $clock connect $above
      set time $now
      incr levels
    }
    if {$levels} {
      incr moved
      puts [format "eco: %s at %+.1f ps now fed %d level(s) up, about %+.1f ps" $name [expr {$start - $mean}] $levels \
        [expr {$time - $mean}]]
    }
    # where no pull serves, the buffers on the register's clock path, leaf first, take the super-low threshold of the
    # same footprint, which keeps every wire, up to four of them and none that drives more than 40 loads
    set iterm $clock
    for {set level 0} {$level < 4 && $time - $mean > $limit} {incr level} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      set was [[$buffer getMaster] getName]
      set iterm [$buffer findITerm A]
      if {![regexp {^(BUF\S+)_ASAP7_75t_[LR]$} $was -> stem] || [llength [[$driver getNet] getITerms]] > 41} break
      set fast [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
      if {$fast eq "NULL" || ![$buffer swapMaster $fast]} continue
      incr swapped
      set time [slow_arrival [sta_pin $clock]]
      puts [format "eco: %s now at %+.1f ps with %s taking %s" $name [expr {$time - $mean}] [$buffer getName] [$fast getName]]
    }
  }
  puts "eco: $moved late port registers fed from higher in the tree, $swapped clock buffers on their paths swapped"
  sta::set_cmd_scene $scene
}

# the port registers' clock arrivals against their mean and the clock slew at them, at SS on the current wires
proc report_port_registers {label limit} {
  set scene [sta::cmd_scene]
  sta::set_cmd_scene [sta::find_scene func_slow]
  set mean [expr {[mean_clock_arrival clk func_slow] * 1.0}]
  set count 0
  set outside 0
  set widest {0.0 none}
  set slowest {0.0 none}
  dict for {name clock} [top_port_registers] {
    if {[catch {slow_arrival [sta_pin $clock]} time]} continue
    incr count
    set offset [expr {$time - $mean}]
    if {abs($offset) > $limit} {
      incr outside
    }
    if {abs($offset) > abs([lindex $widest 0])} {
      set widest [list $offset $name]
    }
    set slew [get_property [sta_pin $clock] slew_max]
    if {$slew > [lindex $slowest 0]} {
      set slowest [list $slew $name]
    }
  }
  puts [format "eco: %s: %d of %d port registers more than %.1f ps from the mean %.1f ps at SS, widest %+.1f ps (%s), clock slew up to %.1f ps (%s)" \
    $label $outside $count $limit $mean {*}$widest {*}$slowest]
  sta::set_cmd_scene $scene
}

# nets driven by a partition pin whose worst load slew, over every scene, is above the limit (ps)
proc slow_partition_outputs {limit} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit} {
      lappend found [list $net $worst]
    }
  }
  return $found
}

# a buffer just outside the partition's outline at the driving pin, taking over every load of the net
proc buffer_partition_output {net index} {
  global block
  set driver [$net getFirstOutput]
  set partition [$driver getInst]
  if {[llength [$net getBTerms]]} {
    error "[$net getName] from [$partition getName] also drives a port, which the buffer would leave behind"
  }
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    error "[$partition getName]/[[$driver getMTerm] getName] has no pin shape"
  }
  set box [$partition getBBox]
  set gap [ord::microns_to_dbu 1.0]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set sides [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - [$master getWidth]}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap - [$master getHeight]}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
  set nearest ""
  foreach {distance location} $sides {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set place $location
    }
  }
  set name partition_output_buffer_$index
  set buffer [odb::dbInst_create $block $master $name]
  set driven [odb::dbNet_create $block ${name}_net]
  $driven setSigType SIGNAL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $driven
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  return $name
}

proc buffer_slow_partition_outputs {limit} {
  set index 0
  foreach entry [lsort -real -decreasing -index 1 [slow_partition_outputs $limit]] {
    lassign $entry net slew
    set driver [$net getFirstOutput]
    set source [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set name [buffer_partition_output $net [incr index]]
    puts [format "eco: %s drives %s with %.1f ps at its worst load, now through %s" $source [$net getName] $slew $name]
  }
  puts "eco: $index partition outputs over $limit ps of slew take a buffer at the pin"
}

# early port registers: sign-off read u_ingress's port_data[53] register 51.7 ps before the mean at SS (run
# final-4), which the pulls above cannot correct. each port register clocked more than the given time before the
# mean takes its clock through a buffer of its own beside it, up to two, as long as the buffer leaves it within the
# same time after the mean; the hold repair then sees the later clock.
proc delay_early_port_registers {limit} {
  global block
  set scene [sta::cmd_scene]
  sta::set_cmd_scene [sta::find_scene func_slow]
  set mean [expr {[mean_clock_arrival clk func_slow] * 1.0}]
  set delayed 0
  set added 0
  dict for {name clock} [top_port_registers] {
    if {[catch {slow_arrival [sta_pin $clock]} time]} continue
    if {$time - $mean >= -$limit} continue
    set start $time
    for {set step 1} {$step <= 2 && $time - $mean < -$limit} {incr step} {
      set buffer [clock_delay_before $clock BUFx2_ASAP7_75t_L port_clock_delay ::port_clock_delays]
      set now [slow_arrival [sta_pin $clock]]
      if {$now - $mean > $limit} {
        # taken back: the register would be late instead
        undo_clock_delay $clock $buffer
        puts [format "eco: %s at %+.1f ps stays: behind another buffer it would be at %+.1f ps" $name \
          [expr {$time - $mean}] [expr {$now - $mean}]]
        break
      }
      set time $now
      incr added
    }
    if {$time != $start} {
      incr delayed
      puts [format "eco: %s at %+.1f ps now behind its own clock buffer(s), about %+.1f ps" $name \
        [expr {$start - $mean}] [expr {$time - $mean}]]
    }
  }
  puts "eco: $delayed early port registers take their clock through $added buffers of their own"
  sta::set_cmd_scene $scene
}

# the registers that the top's data and scan inputs reach
proc input_port_registers {} {
  global block
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|cfg_clk|scan_en|test_mode)$} [$bterm getName]]} continue
    foreach end [get_fanout -from [get_ports [$bterm getName]] -flat -endpoints_only -trace_arcs all] {
      if {[$end is_top_level_port]} continue
      set clock [[$end instance] find_pin CLK]
      if {$clock ne "NULL"} {
        dict set registers [get_full_name $clock] $clock
      }
    }
  }
  return [dict values $registers]
}

# worst hold slack over the data pins of the given registers' instances, every scene
proc register_hold_slack {clocks} {
  set worst 1e9
  foreach clock $clocks {
    foreach pin [get_pins -of_objects [$clock instance]] {
      if {[get_property $pin direction] ne "input" || [string match */CLK [get_full_name $pin]]} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# input paths: the top's input delays count from a reference register nearest the mean clock arrival, which the
# constraints choose over the scenes loaded with them. this stage loads every mode's SS and FF scenes, sign-off each
# mode alone with TT too, and the two chose registers 14 ps apart at FF: the stage read hold on scan_in[21] into
# u_prefetch_stage.pf_data[24]'s scan input at +13.1 ps where sign-off read -1.0 ps (run final-4). the registers
# that the inputs reach take the given extra hold uncertainty for the hold repair alone, on top of the constraints'
# 8 ps, and lose it again before the stage's final timing. a pin's uncertainty replaces its clock's for both checks,
# so the pins take the constraints' 30 ps of setup uncertainty too.
proc widen_input_hold {extra} {
  set clocks [input_port_registers]
  set before [register_hold_slack $clocks]
  set scene [sta::cmd_scene]
  foreach mode $::modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    set_clock_uncertainty -setup 30.0 $clocks
    set_clock_uncertainty -hold [expr {8.0 + $extra}] $clocks
  }
  sta::set_cmd_scene $scene
  set after [register_hold_slack $clocks]
  puts [format "eco: %d registers behind the inputs take %.1f ps more hold uncertainty: worst hold on them %.2f ps, now %.2f ps" \
    [llength $clocks] $extra $before $after]
  if {$before - $after < $extra - 0.5} {
    error "the extra hold uncertainty did not reach the input registers' checks ($before to $after ps)"
  }
  set ::widened_input_clocks $clocks
}

proc restore_input_hold {} {
  set scene [sta::cmd_scene]
  foreach mode $::modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    unset_clock_uncertainty -setup $::widened_input_clocks
    unset_clock_uncertainty -hold $::widened_input_clocks
  }
  sta::set_cmd_scene $scene
  puts [format "eco: input registers back at the constraints' hold uncertainty, worst hold on them %.2f ps" \
    [register_hold_slack $::widened_input_clocks]]
}

# the router can stall on violations that it re-creates in every iteration: run closing-2's final top stopped with 82
# from the fifth iteration to the last (58 shorts on M2 between kept signal wires and new hold buffers' nets, in some
# 30 crowded spots, with 1,776 cells added), and taking the wires of the 127 nets they name changed nothing. from the
# second attempt on, every local signal net (at most 20 pins, its wire's box at most 30 um wide and high together)
# whose wire's box lies within the given distance of a violation (3 um, then 8 um) loses its wire as well, so that
# the router can move the kept wires around the new cells, and joins the stage's changed nets, which it routes again.
# each attempt's reports stay beside the stage's under the same name with the attempt's number, so that the stage
# still counts the nets they name as named by the router's violations; its log then holds every attempt's
# iterations.
proc router_report {report} {
  global block
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {match kind name} [regexp -all -inline {(net|iterm):(\S+)} $text] {
    if {$kind eq "iterm"} {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
    } else {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
    }
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
  set markers {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend markers [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
  }
  return [list [regexp -all {violation type} $text] [dict values $nets] $markers]
}

# local signal nets whose wire's box lies within the given distance of a marker, as the stage measures
proc nets_near_markers {markers reach_um} {
  global block
  set reach [ord::microns_to_dbu $reach_um]
  set span [ord::microns_to_dbu 30.0]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] > 20} continue
    set xs {}
    set ys {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    if {$right - $left + $top - $bottom > $span} continue
    foreach marker $markers {
      lassign $marker x1 y1 x2 y2
      if {max($x1 - $right, $left - $x2) <= $reach && max($y1 - $top, $bottom - $y2) <= $reach} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

rename detailed_route flow_detailed_route
proc detailed_route {args} {
  set index [lsearch -exact $args -output_drc]
  if {$index < 0} {
    error "detailed_route without -output_drc"
  }
  set report [lindex $args [expr {$index + 1}]]
  set reaches {3.0 8.0}
  for {set attempt 1} {1} {incr attempt} {
    flow_detailed_route {*}$args
    if {![file exists $report]} {
      error "the router wrote no $report"
    }
    lassign [router_report $report] left nets markers
    if {$left && $attempt > [llength $reaches]} {
      # kept for a look at the cells beside the markers: run closing-2 wrote none, and the final top's stalled
      # markers could not be read against the cells that stood there
      write_db $::out/5_3_eco_stalled.odb
      puts "eco: the router left $left violations after its last attempt; the database is in $::out/5_3_eco_stalled.odb"
    }
    if {!$left || $attempt > [llength $reaches]} break
    foreach file [glob $report*] {
      file rename -force $file $report-attempt$attempt[string range $file [string length $report] end]
    }
    set reach [lindex $reaches [expr {$attempt - 1}]]
    set near [nets_near_markers $markers $reach]
    foreach net [lsort -unique [concat $nets $near]] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::changed [$net getName] 1
    }
    puts "eco: the router left $left violations; [llength $nets] nets that they name and [llength $near] signal nets within $reach um of one lose their wires and are routed again"
  }
}

# the clock balance across the hierarchy (flow/balance_top.tcl), then the pulls and delays of the top's port
# registers, come ahead of the stage's setup repair and the buffers after its hold repair, inside its
# window of incremental global routing
source flow/balance_top.tcl
# the balance across the hierarchy runs in both revisions. run closing-2 tried it first: on the base top it took
# the project's port-clock check from 408 failing checks at SS and 106 at FF to 48 and 6, but sign-off then read the
# core reset synchronizer's second stage 55.4 ps after the mean at SS (limit 50), since the balance had judged its
# feeds with the new connections unwired (some 40 ps early), kept one partition alone for each register that faces
# several, and gave the synchronizer the port registers' window instead of the reset registers'. all three causes are
# fixed in flow/balance_top.tcl, and run closing-3 closed the check on the base top. the moved clock nets are timed on
# estimated wires from then on, so the registers below them take 8 ps of extra hold uncertainty in the hold repair
# (15 ps in closing-2, where the repair read them unwired).
# on the final revision's top the same balance closed the windows, but in closing-2 and again in closing-3 its router
# stalled (82, then 104 violations through three attempts) where the hold repair had stacked its buffers after the
# balance's moves: up to 35 BUFx2 within 2 by 1.2 um at the feedback pins in the north-west corner (243 hold buffers
# behind fb_data) and among the register block's counters at the south edge. so the final top's hold repair takes
# the kit's hold cells (HB4xp67 gives about twice the delay of a BUFx2 for 1.4 times its area at FF, so the repair,
# which takes the buffer of the best delay for its area, needs about half as many), and each of them keeps one site
# free on either side when the new cells are legalized. the hold cells are freed for the hold repair alone: the
# setup repair and every later step keep the platform's list, which bars them as slow drivers.
set final_revision [expr {[info exists ::env(FLOW_DIR)] && [string match *_final $::env(FLOW_DIR)]}]
set balance_hierarchy 1
proc hold_cells {} {
  set cells [get_lib_cells -quiet HB*xp67_ASAP7_75t_L]
  if {![llength $cells]} {
    error "the hold cells HB*xp67_ASAP7_75t_L are not in the libraries"
  }
  return $cells
}
proc free_hold_cells {} {
  if {!$::final_revision} {
    return
  }
  unset_dont_use [hold_cells]
  set names [lsort -unique [lmap cell [hold_cells] {get_name $cell}]]
  set_placement_padding -masters $names -left 1 -right 1
  # the resizer's own report names the buffer that its hold repair takes
  report_buffers -filtered
  puts "eco: hold cells [join $names {, }] freed for the hold repair, each padded by one site on either side"
}
proc bar_hold_cells {} {
  if {!$::final_revision} {
    return
  }
  set_dont_use [hold_cells]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match HB*xp67_ASAP7_75t_L $master]} {
      dict incr counts $master
    }
  }
  puts "eco: hold cells barred again; placed by the hold repair: [expr {[dict size $counts] ? $counts : {none}}]"
}
rename repair_timing flow_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args && $::balance_hierarchy} {
    balance_hierarchy_clocks 40.0
  }
  if {"-setup" in $args} {
    pull_late_port_registers 40.0
    delay_early_port_registers 40.0
    if {$::balance_hierarchy} {
      estimate_moved_clocks "port registers"
    }
    report_port_registers "port registers moved" 40.0
  }
  if {"-hold" in $args} {
    widen_input_hold 15.0
    widen_balanced_hold 8.0 15.0
    free_hold_cells
  }
  flow_repair_timing {*}$args
  if {"-hold" in $args} {
    bar_hold_cells
    restore_balanced_hold
    restore_input_hold
    buffer_slow_partition_outputs 290.0
  }
}
source flow/eco_cells.tcl

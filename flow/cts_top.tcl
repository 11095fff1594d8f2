# clock arrival at a block's port registers after its clock pin at one corner, measured in the block's own routed
# run and carried with its views (flow/port_clock.tcl)
proc block_insertion {master corner} {
  global flow_dir
  set name $flow_dir/$master/views/${master}_port_clock_$corner.txt
  set summary [open $name]
  set text [read $summary]
  close $summary
  if {![regexp -line {^port_mean_ps ([0-9.]+)$} $text found time]} {
    error "$name gives no port_mean_ps"
  }
  return $time
}

# rising clock arrival at a pin, by name or as the timer's pin, in ps, midway between early and late, at one corner
proc clock_arrival {pin scene} {
  sta::worst_slack_cmd max
  if {![string match _*_p_Pin $pin]} {
    set pin [get_pins $pin]
  }
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising clk $scene]} {
    error "no rising clk arrival at $pin at the $scene corner"
  }
  return [expr {[dict get $rising clk $scene] * 1e12}]
}

# a new buffer of the given master at a place, between a net and the given input pins
proc buffer_before {master name net iterms location} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set driven [odb::dbNet_create $block ${name}_net]
  $driven setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a chain of buffers no more than 70 um apart, each in the middle of its stretch, from a net towards the given place,
# whose last buffer drives the given pins.
# it returns the first buffer and the last.
proc buffer_chain {name net from iterms location} {
  lassign $from from_x from_y
  lassign $location to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set hops [expr {max(1, int(ceil([ord::dbu_to_microns $length] / 70.0)))}]
  set loads $iterms
  set last ""
  for {set hop $hops} {$hop >= 1} {incr hop -1} {
    set fraction [expr {($hop - 0.5) / $hops}]
    set x [expr {round($from_x + ($to_x - $from_x) * $fraction)}]
    set y [expr {round($from_y + ($to_y - $from_y) * $fraction)}]
    set buffer [buffer_before BUFx12_ASAP7_75t_L ${name}_$hop $net $loads [list $x $y]]
    set loads [list [$buffer findITerm A]]
    if {$last eq ""} {
      set last [$buffer getName]
    }
  }
  return [list [$buffer getName] $last]
}

# the port's clock runs on a trunk to the root of the registers' tree, and from there a chain of buffers no more
# than 70 um apart feeds each block's clock pin. the last buffer of each chain, the same driver for every block,
# stands at the pin, so that the four banks see the edge that their one view was measured with. the trunk is common
# to every register and block, which keeps the part of the tree that on-chip variation derates short.
proc block_root_on_port {block_clocks} {
  global block
  set port_net [[$block findBTerm clk] getNet]
  set pin_box [[$block findBTerm clk] getBBox]
  set port [list [$pin_box xMin] [expr {[$pin_box yMax] + [ord::microns_to_dbu 2.0]}]]

  # the roots of the registers' tree. where the builder put a wire repeater between the port and the roots, the
  # repeater moves to the roots and becomes the trunk's last buffer.
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set repeater ""
  if {[llength $loads] == 1 && [string match wire* [[[lindex $loads 0] getInst] getName]]} {
    set repeater [[lindex $loads 0] getInst]
    set roots {}
    foreach iterm [[[$repeater findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend roots $iterm
      }
    }
  } else {
    set roots $loads
  }
  set x 0
  set y 0
  foreach iterm $roots {
    lassign [[$iterm getInst] getLocation] root_x root_y
    set x [expr {$x + $root_x / [llength $roots]}]
    set y [expr {$y + $root_y / [llength $roots]}]
  }
  if {$repeater ne ""} {
    $repeater setLocation $x $y
    buffer_chain clock_trunk $port_net $port [list [$repeater findITerm A]] [list $x $y]
    set trunk [[$repeater findITerm Y] getNet]
    set ::clock_trunk_last [$repeater getName]
  } else {
    lassign [buffer_chain clock_trunk $port_net $port $roots [list $x $y]] head ::clock_trunk_last
    set trunk [[[$block findInst $::clock_trunk_last] findITerm Y] getNet]
  }
  set ::clock_trunk_end [list $x $y]

  set width [[[ord::get_db] findMaster BUFx12_ASAP7_75t_L] getWidth]
  set ::block_chain_heads {}
  foreach block_clock $block_clocks {
    set iterm [lindex $block_clock 0]
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set driver_x [expr {$pin_x - $width - [ord::microns_to_dbu 1.0]}]
    set driver [buffer_before BUFx12_ASAP7_75t_L ${name}_clock_driver $trunk [list $iterm] [list $driver_x $pin_y]]
    set driver_input [$driver findITerm A]
    $driver_input disconnect
    lassign [buffer_chain ${name}_clock_chain $trunk [list $x $y] [list $driver_input] [list $driver_x $pin_y]] chain_head
    lappend ::block_chain_heads $chain_head
  }
}

# a delay buffer between a net and the given input pins, beside the first of them or at the given place
proc delay_before {net iterms {location {}}} {
  global block
  set index [llength [$block getInsts]]
  if {![llength $location]} {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set location [list [expr {$x - [ord::microns_to_dbu 2.0]}] $y]
  }
  set buffer [buffer_before BUFx4_ASAP7_75t_L clock_delay_$index $net $iterms $location]
  [[$buffer findITerm Y] getNet] rename clock_delayed_$index
  return $buffer
}

# the arrival at a block's port registers at one corner: its clock pin plus the insertion that its view carries
proc block_latency {iterm scene corner} {
  set inst [$iterm getInst]
  return [expr {[clock_arrival [$inst getName]/clk $scene] + [block_insertion [[$inst getMaster] getName] $corner]}]
}

proc block_latencies {block_clocks} {
  set latencies [dict create]
  foreach block_clock $block_clocks {
    set iterm [lindex $block_clock 0]
    dict set latencies [[$iterm getInst] getName] [block_latency $iterm slow ss]
  }
  return $latencies
}

# the registers behind a clock gate, in the order the tree reaches them through buffers
proc gated_registers {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend found [$inst getName]/CLK
      }
    }
  }
  return $found
}

# the builder does not balance a gated branch against the rest of the tree, and its leaf buffers on the long west
# strip came 40 to 80 ps after the mean. such a gate or leaf buffer takes its clock from a level further up the tree
# until its registers' mean is within 20 ps of the mean of every register.
proc pull_late_branches {} {
  global block
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set registers [gated_registers $inst]
      set clock [$inst findITerm CLK]
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set registers {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers [[$iterm getInst] getName]/CLK
        }
      }
      set clock [$inst findITerm A]
    } else {
      continue
    }
    if {![llength $registers]} continue
    for {set step 0} {$step < 3} {incr step} {
      if {[catch {lmap register $registers {clock_arrival $register slow}} times]} break
      set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
      if {$late <= 20.0} break
      set above [[$clock getNet] getFirstOutput]
      if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} break
      # a move that would clock the registers more than 20 ps before the mean is taken back
      set was [$clock getNet]
      $clock connect [[[$above getInst] findITerm A] getNet]
      estimate_parasitics -placement
      if {![catch {lmap register $registers {clock_arrival $register slow}} times]} {
        set now [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
        if {$now < -20.0} {
          $clock connect $was
          estimate_parasitics -placement
          puts [format "%s: %d registers %.1f ps after the mean, stays: ahead of %s they would be %.1f ps before it" \
            [$inst getName] [llength $registers] $late [[$above getInst] getName] [expr {-$now}]]
          break
        }
      }
      incr moved
      puts [format "%s: %d registers %.1f ps after the mean, now fed ahead of %s" [$inst getName] \
        [llength $registers] $late [[$above getInst] getName]]
    }
  }
  puts "$moved late branches moved up a level"
}

# the clock pins of the registers whose data a memory's inputs capture
proc memory_writers {memory clock_pin} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $memory]] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne $clock_pin} {
      lappend inputs $pin
    }
  }
  set clocks {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] {
    if {[$start is_top_level_port]} continue
    set clock [[$start instance] find_pin CLK]
    if {$clock ne "NULL"} {
      dict set clocks [get_full_name $clock] 1
    }
  }
  return [dict keys $clocks]
}

# the nets of the registers' tree above a set of clock pins up to the port, leaving out nets behind a clock gate
proc ungated_tree_nets {pins} {
  set nets {}
  foreach pin $pins {
    set path {}
    set gated_up_to -1
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      lappend path $net
      set inst [[$net getFirstOutput] getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gated_up_to [expr {[llength $path] - 1}]
        set net [[$inst findITerm CLK] getNet]
      } elseif {[string match BUF* $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    foreach net [lrange $path [expr {$gated_up_to + 1}] end] {
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# a memory clock buffer fed from a net, directly within 30 um of the net's driver, else through a chain of buffers.
# it returns the chain's buffers.
proc feed_memory_buffer {buffer net name} {
  global block
  set input [$buffer findITerm A]
  $input disconnect
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] from_x from_y
  lassign [$buffer getLocation] to_x to_y
  if {abs($to_x - $from_x) + abs($to_y - $from_y) < [ord::microns_to_dbu 30.0]} {
    $input connect $net
    return {}
  }
  buffer_chain $name $net [list $from_x $from_y] [list $input] [list $to_x $to_y]
  set chain {}
  for {set hop 1} {[$block findInst ${name}_$hop] ne "NULL"} {incr hop} {
    lappend chain [$block findInst ${name}_$hop]
  }
  return $chain
}

# the buffers of a feed chain leave the design with their nets, and the memory clock buffer takes a net again
proc unfeed_memory_buffer {buffer chain net} {
  set input [$buffer findITerm A]
  $input disconnect
  foreach inst $chain {
    set driven [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$driven ne "NULL"} {
      odb::dbNet_destroy $driven
    }
  }
  $input connect $net
}

# a memory clocked after the registers that write it misses its 50 ps of hold on every input, which the hold repair
# then pads input by input. fed two levels above the nearest leaf buffer, the top's log memories were clocked 200 ps
# after their writers, since that buffer stood 150 ps of wire away (run top-3), and the repair ran out of buffers.
# at the top, each memory clock buffer takes its clock from the net of its writers' tree that, through a chain of
# buffers from the net's driver, clocks the memory closest to the given lead before the writers' mean arrival at the
# fast corner, and at least half of that lead before it.
proc refeed_memory_clocks {lead} {
  global block
  foreach buffer [$block getInsts] {
    if {![string match memory_clock_buffer_* [$buffer getName]]} continue
    set memory_pin ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set memory [[$iterm getInst] getName]
        set memory_pin $memory/[[$iterm getMTerm] getName]
      }
    }
    if {$memory_pin eq ""} continue
    set writers [memory_writers $memory $memory_pin]
    if {![llength $writers]} {
      puts "$memory: no register writes it; its clock stays"
      continue
    }
    estimate_parasitics -placement
    set times [lmap pin $writers {clock_arrival $pin fast}]
    set writers_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set target [expr {$writers_mean - $lead}]
    set original [[$buffer findITerm A] getNet]
    set before [clock_arrival $memory_pin fast]
    puts [format "%s: %d writers at %.1f ps, memory at %.1f ps through %s, fast" $memory [llength $writers] \
      $writers_mean $before [$original getName]]

    # candidate nets reach the fast corner's target before it, latest first
    set candidates {}
    foreach net [ungated_tree_nets $writers] {
      if {[catch {clock_arrival [[[$net getFirstOutput] getInst] getName]/Y fast} time]} continue
      if {$time < $target} {
        lappend candidates [list $time $net]
      }
    }
    set best ""
    set index 0
    foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 11] {
      lassign $candidate time net
      set chain [feed_memory_buffer $buffer $net [$buffer getName]_try_$index]
      incr index
      estimate_parasitics -placement
      set arrival [clock_arrival $memory_pin fast]
      puts [format "%s: fed from %s at %.1f ps through %d buffers, clocked at %.1f ps, fast" $memory [$net getName] \
        $time [llength $chain] $arrival]
      unfeed_memory_buffer $buffer $chain $original
      set off [expr {abs($arrival - $target)}]
      if {$arrival <= $writers_mean - $lead / 2.0 && ($best eq "" || $off < [lindex $best 0])} {
        set best [list $off $net]
      }
    }
    if {$best eq ""} {
      puts [format "%s: no feed clocks it %.1f ps before its writers; its clock stays" $memory [expr {$lead / 2.0}]]
      continue
    }
    set net [lindex $best 1]
    set chain [feed_memory_buffer $buffer $net [$buffer getName]_feed]
    estimate_parasitics -placement
    puts [format "%s: fed from %s through %d buffers, clocked at %.1f ps, fast, and %.1f ps, slow; writers at %.1f ps, fast" \
      $memory [$net getName] [llength $chain] [clock_arrival $memory_pin fast] [clock_arrival $memory_pin slow] $writers_mean]
  }
}

# the latest block's port registers meet the mean latency of the top's registers, by delay buffers at the root of the
# earlier side, and each earlier block is then delayed by buffers ahead of its pin driver
proc balance_blocks {block_clocks} {
  global block
  pull_late_branches
  for {set step 0} {$step < 12} {incr step} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set latest [tcl::mathfunc::max {*}[dict values [block_latencies $block_clocks]]]
    puts [format "latest block's port registers at %6.1f ps, the top's registers at %6.1f ps at the slow corner" \
      $latest $mean]
    if {$latest - $mean <= 12.0} break
    set trunk [[[$block findInst $::clock_trunk_last] findITerm Y] getNet]
    set loads {}
    foreach iterm [$trunk getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $::block_chain_heads} {
        lappend loads $iterm
      }
    }
    delay_before $trunk $loads $::clock_trunk_end
  }

  foreach block_clock $block_clocks {
    set iterm [lindex $block_clock 0]
    set name [[$iterm getInst] getName]
    set driver [[$block findInst ${name}_clock_driver] findITerm A]
    for {set step 0} {$step < 6} {incr step} {
      if {$mean - [block_latency $iterm slow ss] < 15.0} break
      delay_before [$driver getNet] [list $driver]
      estimate_parasitics -placement
    }
  }

  refeed_memory_clocks 30.0

  foreach block_clock $block_clocks {
    set iterm [lindex $block_clock 0]
    set name [[$iterm getInst] getName]
    puts [format "%-9s port registers at %6.1f ps, slow, and %6.1f ps, fast, behind its pin at %6.1f ps, slow" $name \
      [block_latency $iterm slow ss] [block_latency $iterm fast ff] [clock_arrival $name/clk slow]]
  }
  puts [format "the top's registers at %6.1f ps, slow, and %6.1f ps, fast, behind the trunk at %6.1f ps, slow" \
    [mean_clock_arrival clk slow] [mean_clock_arrival clk fast] [clock_arrival $::clock_trunk_last/Y slow]]
  pull_late_port_registers 35.0
}

# a port register clocked more than the given time after the mean takes its clock from up to three levels above its
# leaf buffer, which the sign-off skew limit at ports (50 ps) otherwise leaves without margin
proc pull_late_port_registers {limit} {
  global block
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|cfg_clk|rst_n|cfg_rst_n|scan_en|test_mode)$} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      lappend pins [get_property $pin direction] $pin
    }
  }
  set registers {}
  foreach {direction pin} $pins {
    if {$direction eq "input"} {
      set found [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]
    } else {
      set found [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
    }
    foreach end $found {
      if {[$end is_top_level_port]} continue
      set clock [[$end instance] find_pin CLK]
      if {$clock ne "NULL"} {
        dict set registers [get_full_name [$end instance]] $clock
      }
    }
  }
  puts [format "%d port registers, mean of every register %.1f ps" [dict size $registers] $mean]
  set moved 0
  dict for {name clock} $registers {
    if {[catch {clock_arrival $clock slow} time]} continue
    if {$time - $mean <= $limit} continue
    set iterm [sta::sta_to_db_pin $clock]
    for {set level 0} {$level < 3 && $time - $mean > $limit} {incr level} {
      set leaf [[$iterm getNet] getFirstOutput]
      if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        puts [format "%s at %.1f ps, %.1f ps after the mean, behind no buffer" $name $time [expr {$time - $mean}]]
        break
      }
      # a move that would clock the register more than the limit before the mean, or give its clock pin more than
      # 50 ps of slew (sign-off allows 60 at a register), is taken back: run top-4 read port registers 125 ps early
      # and 282 ps of clock slew after such moves
      set was [$iterm getNet]
      $iterm connect [[[$leaf getInst] findITerm A] getNet]
      estimate_parasitics -placement
      set now [clock_arrival $clock slow]
      set slew [get_property $clock slew_max]
      if {$now < $mean - $limit || $slew > 50.0} {
        $iterm connect $was
        estimate_parasitics -placement
        puts [format "%s at %.1f ps, %.1f ps after the mean, stays: ahead of %s it would be at %.1f ps with %.1f ps of slew" \
          $name $time [expr {$time - $mean}] [[$leaf getInst] getName] $now $slew]
        break
      }
      incr moved
      puts [format "%s at %.1f ps, %.1f ps after the mean, now fed ahead of %s" $name $time [expr {$time - $mean}] \
        [[$leaf getInst] getName]]
      set time $now
    }
  }
  puts "$moved late port registers moved up a level"
  relieve_long_clock_nets 80.0
  clear_clock_rules
}

# the builder gives the tree's upper nets a non-default rule (double spacing). at the top, the global-route stage's
# incremental update after setup repair stopped on those nets with the router's usage counter below zero (GRT-0229,
# run top-5); a copy of that stage with the 49 rules taken off routed without overflow and repaired to +59.2 ps of
# setup. the clock nets keep their layers (M4 up) and route at the default width and spacing.
proc clear_clock_rules {} {
  global block
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "$cleared clock nets' non-default rules taken off"
}

# a clock net whose loads lie far from its driver gives them slow edges. the pulls above hung two leaf buffers at the
# die's west edge on a first-level net whose buffer stood 230 um away, and sign-off read 366 ps of slew at their
# inputs against 320 (run top-4). loads further than the given reach from their net's driver take their clock through
# a chain of buffers no more than 70 um apart, one chain for the loads within 30 um of each other.
#
# the nets from the clock port to each partition's clock pin are left out: their chains are long by design, with
# slews under 45 ps, and they are balanced before this step. run top-6 put two buffers into u_bank0's path here
# after the balancing (65.9 ps at SS), and its pin came 55 to 63 ps after the other banks'.
proc partition_clock_nets {} {
  global block partitions
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} {
      error "partition [$inst getName] has no clk pin"
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $nets
}

proc relieve_long_clock_nets {reach_um} {
  global block
  set reach [ord::microns_to_dbu $reach_um]
  set near [ord::microns_to_dbu 30.0]
  # a chain's last buffer drives at most 16 loads. with no bound, 42 port registers on one chain end saw a clock
  # transition of 92 ps at the typical corner (run closing-6).
  set most 16
  set chains 0
  if {![info exists ::clock_reach_chains]} {
    set ::clock_reach_chains 0
  }
  set balanced [partition_clock_nets]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $balanced [$net getName]]} {
      lappend nets $net
    }
  }
  puts "[dict size $balanced] nets of the partitions' clock paths are left as balanced"
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] from_x from_y
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found || abs($x - $from_x) + abs($y - $from_y) <= $reach} continue
      set found -1
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] group_x group_y members
        if {[llength $members] < $most && abs($x - $group_x) + abs($y - $group_y) <= $near} {
          set found $i
          break
        }
      }
      if {$found < 0} {
        lappend groups [list $x $y [list $iterm]]
      } else {
        lassign [lindex $groups $found] group_x group_y members
        lset groups $found [list $group_x $group_y [concat $members [list $iterm]]]
      }
    }
    foreach group $groups {
      lassign $group x y members
      incr chains
      set name clock_reach_[incr ::clock_reach_chains]
      buffer_chain $name $net [list $from_x $from_y] $members [list $x $y]
      puts [format "%s: %d loads at %.1f, %.1f um, %.0f um from %s, now behind %s" [$net getName] [llength $members] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {abs($x - $from_x) + abs($y - $from_y)}]] \
        [[$driver getInst] getName] $name]
    }
  }
  puts "$chains clock load groups beyond $reach_um um of their driver now behind a chain of buffers"
  # the chains run straight, across partitions and memories too, and the last call comes after the stage's legal
  # placement: unplaced there, chain buffers inside the replay's outline overflowed global routing (run top-5)
  if {$chains} {
    detailed_placement
  }
  estimate_parasitics -placement
}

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
# run measured and carries with its views (flow/port_clock.tcl): port_min_ps to port_max_ps. the registers behind its
# rst_n, which the top's reset synchronizer faces, take the range of every register that rst_n reaches
# (flow/reset_clock.tcl): reset_min_ps to reset_max_ps. run closing-2 read the port registers' range for them, and the
# flat hierarchy then paired the synchronizer with bank registers up to 70 ps away.

# a value of a partition's port-clock (kind port) or reset-clock (kind reset) summary at one corner
proc view_port_clock {master corner key {kind port}} {
  global flow_dir
  set name $flow_dir/$master/views/${master}_${kind}_clock_$corner.txt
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

# a partition's port registers (kind port) or registers behind rst_n (kind reset) at SS: first, mean and last
# arrival, ps
proc partition_port_range {inst {kind port}} {
  set master [[$inst getMaster] getName]
  set pin [slow_arrival [sta::find_pin [$inst getName]/clk]]
  return [lmap key {min mean max} {expr {$pin + [view_port_clock $master ss ${kind}_${key}_ps $kind]}}]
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

# the top's registers on either side of every functional partition pin: register clock pin -> the partitions it faces,
# each as {name kind}, kind reset for the registers that reach its rst_n, port for the others
proc partition_facing_registers {} {
  set facing [dict create]
  foreach inst [partition_insts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set port [[$iterm getMTerm] getName]
      if {[regexp {^(clk|scan_in|scan_out|scan_en|test_mode)} $port]} continue
      set pin [sta::find_pin $name/$port]
      set faced [list $name [expr {$port eq "rst_n" ? "reset" : "port"}]]
      if {[get_property $pin direction] eq "output"} {
        set found [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]
      } else {
        set found [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
      }
      foreach end $found {
        set clock [register_clock_pin $end]
        if {$clock eq "NULL"} continue
        set key [get_full_name $clock]
        # run closing-2 kept the last partition alone here (dict lappend appended to the entry, not to its list),
        # so a register facing several partitions took the window of one
        if {![dict exists $facing $key]} {
          dict set facing $key [dict create clock $clock partitions {}]
        }
        set faced_list [dict get $facing $key partitions]
        if {$faced ni $faced_list} {
          dict set facing $key partitions [linsert $faced_list end $faced]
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
    foreach kind {port reset} {
      dict set ranges [list [$inst getName] $kind] [partition_port_range $inst $kind]
    }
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
    puts [format "eco:   %+7.1f ps  %-50s at %6.1f ps, window %6.1f to %6.1f ps, faces %s" {*}[lrange $line 0 4] \
      [join [lmap faced [lindex $line 5] {join $faced /}] ", "]]
  }
  foreach line [lrange [lsort -real -decreasing -index 0 $lines] 0 9] {
    if {[lindex $line 0] > 0} {
      puts [format "eco:   %+7.1f ps  %-50s at %6.1f ps, window %6.1f to %6.1f ps, faces %s" {*}[lrange $line 0 4] \
        [join [lmap faced [lindex $line 5] {join $faced /}] ", "]]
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
    if {[info exists ::ungated_clock_nets]} {
      set ::ungated_clock_nets [lsearch -all -inline -not -exact $::ungated_clock_nets $net]
    }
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
    if {$net eq $own || $net in $found || [below_facing_net $net]} continue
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

# a net that clocks registers facing partitions, or hangs below one, moves whenever that net's own registers are
# moved. in the final top of run closing-8 a leaf net fed from another facing leaf net was taken 48 ps late by that
# net's move, and the feed that brought it back, 41 um long, read 23 ps later than the routed wire.
proc below_facing_net {net} {
  while {$net ne "NULL"} {
    if {[dict exists $::facing_nets [$net getName]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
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
# tree with a pin within 80 um, ranked by the arrival at that net's driver and judged on the estimated wire of the new
# connection; no net takes more than two new loads. a move that leaves the reference further from the desired time,
# or more than 45 ps of slew at the input (sign-off allows 60 at a register), is taken back and ends the tuning. a net
# left without loads loses its buffer. returns the arrival reached.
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
      set ranked {}
      foreach net [feed_candidates $iterm 80.0] {
        if {$net in $below} continue
        # a net takes at most two new loads, so that the estimate of its new wire stays small against its own
        if {[dict exists $::feed_loads [$net getName]] && [dict get $::feed_loads [$net getName]] >= 2} continue
        set estimate [expr {$now + [net_source_arrival $net] - $own}]
        if {$estimate < $now - 3.0} {
          lappend ranked [list [expr {abs($desired - $estimate)}] $net]
        }
      }
      # the three best by the arrival at their drivers, each judged with the new connection's wire estimated
      # (spef_estimate_moves): unwired, such a move read up to 48 ps early. the first that brings the reference nearer
      # the desired time, within the slew limit, stays.
      set best ""
      foreach candidate [lrange [lsort -real -index 0 $ranked] 0 2] {
        set net [lindex $candidate 1]
        $iterm connect $net
        spef_estimate_moves func_slow
        set time [slow_arrival $reference]
        set slew [get_property [sta_pin $iterm] slew_max]
        if {$slew <= 45.0 && abs($desired - $time) < abs($desired - $now)} {
          set best $net
          break
        }
        $iterm connect $was
      }
      if {$best eq ""} {
        spef_estimate_moves func_slow
        slow_arrival $reference
        break
      }
      dict incr ::feed_loads [$best getName]
      incr ::hierarchy_clock_removed [remove_unloaded_clock_buffers $was]
    }
    set now $time
  }
  return $now
}

# ---- the moved clock connections on estimated wires ----
#
# the stage times on the extracted wires of the routed database. a move connects a clock input to a net whose
# extracted network has no node for it, so the timer sees the new load without its wire: in run closing-2 seven leaf
# buffers fed from one net at the end of a 74 um reach read some 40 ps earlier than the flat hierarchy found them once
# routed. after each round of moves, every clock net whose pins differ from the extracted file's keeps its extracted
# network, with each new pin joined by a branch from the nearest pin that the net had as extracted, at the resistance
# and capacitance per micron of the top's extracted clock nets; a pin that left the net stays as an inner node with its
# wire, and a new net is a branch from its driver. the timer then reads the whole file again in every scene.

# unescaped SPEF or database name
proc spef_plain {name} {
  return [string map {\\ {}} $name]
}

# the extracted file, read once: its head up to the name map, the map both ways, and each net's block by plain name
proc spef_read {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set head {}
  set map [dict create]
  set names [dict create]
  set blocks [dict create]
  set order {}
  set section head
  set tail {}
  set block {}
  foreach line $lines {
    if {$section eq "head"} {
      if {$line eq "*NAME_MAP"} {
        set section map
        continue
      }
      lappend head $line
    } elseif {$section eq "map"} {
      if {[regexp {^\*([0-9]+) (.*)$} $line -> index name]} {
        dict set map $index $name
        dict set names [spef_plain $name] $index
      } elseif {[string match {\*D_NET *} $line]} {
        set section nets
        set block [list $line]
      } else {
        lappend tail $line
      }
    } else {
      if {[string match {\*D_NET *} $line]} {
        set block [list $line]
      } elseif {$line eq "*END"} {
        lappend block $line
        regexp {^\*D_NET (\S+)} [lindex $block 0] -> token
        set net [spef_plain [spef_name $map $token]]
        dict set blocks $net [join $block \n]
        lappend order $net
        set block {}
      } elseif {[llength $block]} {
        lappend block $line
      }
    }
  }
  if {![dict size $blocks]} {
    error "$file holds no net"
  }
  return [dict create head $head map $map names $names tail $tail blocks $blocks order $order]
}

# the name behind a token: *12 or *12:A, or a plain name
proc spef_name {map token} {
  if {[regexp {^\*([0-9]+)(:.*)?$} $token -> index pin]} {
    if {![dict exists $map $index]} {
      error "name map has no *$index"
    }
    return [dict get $map $index]$pin
  }
  return $token
}

# the pins that a block connects, plain instance:pin or port name -> token
proc spef_block_pins {spef block} {
  set pins [dict create]
  set map [dict get $spef map]
  set in 0
  foreach line $block {
    if {$line eq "*CONN"} {
      set in 1
    } elseif {[string match {\*CAP*} $line]} {
      break
    } elseif {$in && [regexp {^\*[IP] (\S+)} $line -> token]} {
      dict set pins [spef_plain [spef_name $map $token]] $token
    }
  }
  return $pins
}

# a database net's pins, plain instance:pin or port name -> iterm or bterm
proc db_net_pins {net} {
  set pins [dict create]
  foreach iterm [$net getITerms] {
    dict set pins [spef_plain [[$iterm getInst] getName]]:[[$iterm getMTerm] getName] $iterm
  }
  foreach bterm [$net getBTerms] {
    dict set pins [spef_plain [$bterm getName]] $bterm
  }
  return $pins
}

proc db_pin_xy {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] ok x y
  if {!$ok} {
    lassign [[$object getInst] getLocation] x y
  }
  return [list $x $y]
}

# a routed wire's length, dbu: the distance between consecutive points of each path
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $length
}

# resistance (ohm) and capacitance (pF) per micron of the extracted clock nets: their summed resistance and capacitance
# over their summed routed length
proc spef_clock_rc {spef} {
  global block
  set length 0
  set resistance 0.0
  set capacitance 0.0
  dict for {name text} [dict get $spef blocks] {
    set lines [split $text \n]
    set net [find_db_net $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    incr length [wire_length [$net getWire]]
    set section ""
    foreach line $lines {
      if {[string match {\*CAP*} $line]} {
        set section cap
      } elseif {[string match {\*RES*} $line]} {
        set section res
      } elseif {$section eq "cap" && [llength $line] >= 3} {
        set capacitance [expr {$capacitance + [lindex $line end]}]
      } elseif {$section eq "res" && [llength $line] == 4} {
        set resistance [expr {$resistance + [lindex $line 3]}]
      }
    }
  }
  set microns [ord::dbu_to_microns $length]
  if {$microns <= 0} {
    error "no routed clock net in the extracted file"
  }
  return [list [expr {$resistance / $microns}] [expr {$capacitance / $microns}]]
}

# the database's nets and instances by plain name, indexed again before each use, since the moves add and remove both
proc index_db_names {} {
  global block db_net_index db_inst_index
  array unset db_net_index
  array unset db_inst_index
  foreach net [$block getNets] {
    set db_net_index([spef_plain [$net getName]]) $net
  }
  foreach inst [$block getInsts] {
    set db_inst_index([spef_plain [$inst getName]]) $inst
  }
}

proc find_db_net {plain} {
  global db_net_index
  if {[info exists db_net_index($plain)]} {
    return $db_net_index($plain)
  }
  return NULL
}

proc find_db_inst {plain} {
  global db_inst_index
  if {[info exists db_inst_index($plain)]} {
    return $db_inst_index($plain)
  }
  return NULL
}

# a name map token for a plain instance or net name, new names taking new indices
proc spef_token {name} {
  global spef_state
  set names [dict get $spef_state names]
  if {[dict exists $names $name]} {
    return *[dict get $names $name]
  }
  set index [expr {[dict get $spef_state next] + 1}]
  dict set spef_state next $index
  dict set spef_state names $name $index
  dict set spef_state map $index [string map {. \\. [ \\[ ] \\]} $name]
  return *$index
}

proc spef_pin_token {pin} {
  if {[regexp {^(.*):([^:]+)$} $pin -> inst term]} {
    return [spef_token $inst]:$term
  }
  return $pin
}

# the block of a database net on its extracted network, or from its driver when it had none
proc spef_estimated_block {net old} {
  global spef_state
  lassign [dict get $spef_state rc] r c
  set pins [db_net_pins $net]
  set name [spef_plain [$net getName]]
  set net_token [spef_token $name]
  set conn {}
  set caps {}
  set ress {}
  set total 0.0
  set anchors {}
  if {[llength $old]} {
    set old_pins [spef_block_pins $spef_state $old]
    set renamed [dict create]
    set inner 0
    dict for {pin token} $old_pins {
      if {![dict exists $pins $pin]} {
        dict set renamed $token $net_token:[expr {90000 + [incr inner]}]
      }
    }
    set section ""
    foreach line [lrange $old 1 end-1] {
      if {$line eq "*CONN"} {
        set section conn
        continue
      } elseif {[string match {\*CAP*} $line]} {
        set section cap
        continue
      } elseif {[string match {\*RES*} $line]} {
        set section res
        continue
      }
      if {$section eq "conn"} {
        if {[regexp {^\*[IP] (\S+)} $line -> token] && ![dict exists $renamed $token]} {
          lappend conn $line
        }
      } elseif {$section eq "cap" && [llength $line] >= 3} {
        lappend caps [string map $renamed [lrange $line 1 end]]
        set total [expr {$total + [lindex $line end]}]
      } elseif {$section eq "res" && [llength $line] == 4} {
        lappend ress [string map $renamed [lrange $line 1 end]]
      }
    }
    # anchors: the extracted pins whose instance still stands, kept or left
    dict for {pin token} $old_pins {
      set object ""
      if {[dict exists $pins $pin]} {
        set object [dict get $pins $pin]
      } elseif {[regexp {^(.*):([^:]+)$} $pin -> inst_name term]} {
        set inst [find_db_inst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL"} {
          set object [$inst findITerm $term]
        }
      }
      if {$object ne ""} {
        set node [expr {[dict exists $renamed $token] ? [dict get $renamed $token] : $token}]
        lappend anchors [list $node {*}[db_pin_xy $object]]
      }
    }
  }
  set branch 0
  dict for {pin object} $pins {
    if {[llength $old] && [dict exists $old_pins $pin]} continue
    set token [spef_pin_token $pin]
    if {[string match *dbBTerm* $object]} {
      lappend conn "*P $token [expr {[$object getIoType] eq "INPUT" ? "I" : "O"}]"
    } else {
      set master [[[$object getInst] getMaster] getName]
      lappend conn "*I $token [expr {[$object isOutputSignal] ? "O" : "I"}] *D $master"
    }
    lassign [db_pin_xy $object] x y
    if {![llength $anchors]} {
      # the first pin of a net without wires (a new net: its driver) stands alone
      lappend anchors [list $token $x $y]
      lappend caps [list $token 0]
      continue
    }
    set best ""
    foreach anchor $anchors {
      lassign $anchor node ax ay
      set distance [expr {abs($ax - $x) + abs($ay - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $node $distance]
      }
    }
    lassign $best node distance
    set microns [expr {max([ord::dbu_to_microns $distance], 0.5)}]
    set middle $net_token:[expr {95000 + [incr branch]}]
    set half [expr {$r * $microns / 2.0}]
    set cap [expr {$c * $microns}]
    lappend ress [list $node $middle $half] [list $middle $token $half]
    lappend caps [list $middle $cap] [list $token 0]
    set total [expr {$total + $cap}]
    lappend anchors [list $token $x $y]
  }
  set lines [list "*D_NET $net_token $total" *CONN {*}$conn *CAP]
  set index 0
  foreach cap $caps {
    lappend lines "[incr index] [join $cap { }]"
  }
  lappend lines *RES
  set index 0
  foreach res $ress {
    lappend lines "[incr index] [join $res { }]"
  }
  lappend lines *END
  return $lines
}

# the extracted file with every clock net that the moves changed on estimated wires, read again in every scene.
# returns the number of nets estimated.
proc spef_estimate_moves {{read_scenes {}}} {
  global spef_state block out scenes
  if {![llength $read_scenes]} {
    set read_scenes [dict keys $scenes]
  }
  index_db_names
  if {![info exists spef_state]} {
    set spef_state [spef_read $out/5_3_eco_input.spef]
    dict set spef_state next [tcl::mathfunc::max {*}[dict keys [dict get $spef_state map]]]
    dict set spef_state rc [spef_clock_rc $spef_state]
    puts [format "eco: extracted clock nets: %.2f ohm and %.4f fF per um" [lindex [dict get $spef_state rc] 0] \
      [expr {[lindex [dict get $spef_state rc] 1] * 1000.0}]]
  }
  set blocks [dict get $spef_state blocks]
  set estimated [dict create]
  set present [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set name [spef_plain [$net getName]]
    dict set present $name 1
    set old [expr {[dict exists $blocks $name] ? [split [dict get $blocks $name] \n] : {}}]
    set pins [db_net_pins $net]
    if {[llength $old]} {
      set old_pins [spef_block_pins $spef_state $old]
      if {[lsort [dict keys $old_pins]] eq [lsort [dict keys $pins]]} continue
    } elseif {[dict size $pins] < 2} {
      continue
    }
    dict set estimated $name [spef_estimated_block $net $old]
  }
  set file $out/5_3_eco_balanced.spef
  set handle [open $file w]
  puts $handle [join [dict get $spef_state head] \n]
  puts $handle *NAME_MAP
  dict for {index name} [dict get $spef_state map] {
    puts $handle "*$index $name"
  }
  puts $handle [join [dict get $spef_state tail] \n]
  # the nets and buffers that the moves removed, whose nodes and pins other nets' coupling capacitances name
  set removed {}
  dict for {index name} [dict get $spef_state map] {
    set plain [spef_plain $name]
    if {[find_db_net $plain] eq "NULL" && [find_db_inst $plain] eq "NULL"} {
      lappend removed $index
    }
  }
  set pattern [expr {[llength $removed] ? "\\*([join $removed |]):" : ""}]
  foreach name [dict get $spef_state order] {
    if {[dict exists $estimated $name]} {
      set text [join [dict get $estimated $name] \n]
      dict unset estimated $name
    } elseif {[find_db_net $name] ne "NULL"} {
      set text [dict get $blocks $name]
    } else {
      continue
    }
    if {$pattern ne "" && [regexp $pattern $text]} {
      set text [join [lsearch -all -inline -not -regexp [split $text \n] "^\[0-9\]+ .*$pattern"] \n]
    }
    puts $handle $text
    puts $handle ""
  }
  set count [llength [dict keys $estimated]]
  dict for {name lines} $estimated {
    puts $handle [join $lines \n]
    puts $handle ""
  }
  close $handle
  foreach scene $read_scenes {
    read_spef -corner $scene $file
  }
  return $count
}

# ---- the steps ----

# the partitions' port registers at a common time: the one, from 10 ps before the top's own mean to 5 ps after it,
# that leaves the top's registers facing partitions the least total shift by clock net. the partitions hold most of
# the registers, so the range keeps the hierarchy's mean near the top's, against which the top's port registers are
# held (pull_late_port_registers, delay_early_port_registers)
proc hierarchy_target {facing limit} {
  set offsets [dict create]
  foreach inst [partition_insts] {
    set mean [lindex [partition_port_range $inst] 1]
    foreach kind {port reset} {
      lassign [partition_port_range $inst $kind] first - last
      dict set offsets [list [$inst getName] $kind] [list [expr {$first - $mean}] [expr {$last - $mean}]]
    }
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
    if {$shift < 0 && $reached - $start > $high && ![string match *(gate) $label]} {
      set reached [tune_ancestors $input $reference $windows]
    }
    incr moved
    puts [format "eco: %-48s %2d facing registers, window %+6.1f to %+6.1f ps, moved %+6.1f ps" $label [llength $members] \
      $low $high [expr {$reached - $start}]]
  }
  puts "eco: $moved clock nets or gates moved for the registers facing partitions"
}

# a clock net that no feed near its own buffer brings early enough moves by a buffer above it: the first of up to
# three levels up whose facing registers below all allow a common earlier shift takes it, by the same moves
# (tune_clock_input), aiming at the middle. in the base top of run closing-2 the south edge's leaf nets hung from
# 70 ps reach buffers, and no net within reach of a leaf buffer was early enough once its new wire was estimated.
proc tune_ancestors {input reference windows} {
  set driver [[$input getNet] getFirstOutput]
  for {set level 0} {$level < 3 && $driver ne "NULL"} {incr level} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set low -1e9
    set high 1e9
    set count 0
    foreach pin [clocked_registers [list $inst]] {
      set key [get_full_name $pin]
      if {![dict exists $windows $key]} continue
      lassign [dict get $windows $key] window_low window_high
      set time [slow_arrival $pin]
      set low [expr {max($low, $window_low - $time)}]
      set high [expr {min($high, $window_high - $time)}]
      incr count
    }
    if {!$count || $low > $high} break
    if {$high < 0} {
      set now [slow_arrival $reference]
      set reached [tune_clock_input [$inst findITerm A] $reference [expr {$now + ($low + $high) / 2.0}] 4]
      puts [format "eco:   %s, %d facing registers below, window %+6.1f to %+6.1f ps, moved %+6.1f ps" [$inst getName] \
        $count $low $high [expr {$reached - $now}]]
      if {$reached < $now - 0.5} {
        lappend ::balanced_units $inst
        return $reached
      }
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  return [slow_arrival $reference]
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

# the moved clocks' new connections are timed on estimated wires (spef_estimate_moves), not on routed ones. in the
# base top's first repair of run closing-2, with those connections unwired, the worst hold at FF was +15.0 ps before
# routing and -1.1 ps after it, at u_crossbar_request.bank_acc_key[1], whose clock net had taken four new delay
# buffers. the registers below a moved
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

# the changed clock nets on estimated wires, read again in every scene, and the functional slow scene made current
# the facing registers' arrivals before and after are compared: the widest change shows what the unwired connections
# had hidden
proc estimate_moved_clocks {label {facing {}}} {
  set before [dict create]
  dict for {key entry} $facing {
    dict set before $key [slow_arrival [dict get $entry clock]]
  }
  set started [clock milliseconds]
  set count [spef_estimate_moves]
  sta::set_cmd_scene [sta::find_scene func_slow]
  set widest {0.0 none}
  dict for {key entry} $facing {
    set change [expr {[slow_arrival [dict get $entry clock]] - [dict get $before $key]}]
    if {abs($change) > abs([lindex $widest 0])} {
      set widest [list $change $key]
    }
  }
  puts [format "eco: %s: %d changed clock nets on estimated wires, timing read again in %.0f s; widest change at a facing register %+.1f ps (%s)" \
    $label $count [expr {([clock milliseconds] - $started) / 1000.0}] {*}$widest]
}

# the whole step, ahead of the routed repair's setup repair. each round of moves is judged again on estimated wires
# (estimate_moved_clocks), and the next round corrects what the estimates moved: the partition pins twice, then the
# facing registers in three passes.
proc balance_hierarchy_clocks {limit} {
  set ::balanced_units {}
  set ::feed_loads [dict create]
  set scene [sta::cmd_scene]
  sta::set_cmd_scene [sta::find_scene func_slow]
  set ::hierarchy_clock_removed 0
  set ::ungated_clock_nets [ungated_clock_nets]
  set facing [partition_facing_registers]
  set ::facing_nets [dict create]
  dict for {key entry} $facing {
    dict set ::facing_nets [[[sta::sta_to_db_pin [dict get $entry clock]] getNet] getName] 1
  }
  report_facing $facing [facing_windows $facing $limit] "registers facing partitions, as routed"
  set target [hierarchy_target $facing $limit]
  foreach round {1 2} {
    balance_partition_pins $target
    estimate_moved_clocks "partition pins, round $round" $facing
    set ::ungated_clock_nets [ungated_clock_nets]
  }
  report_facing $facing [facing_windows $facing $limit] "partition pins balanced"
  foreach round {1 2 3} {
    balance_facing_registers $facing $limit
    estimate_moved_clocks "facing registers, round $round" $facing
    set ::ungated_clock_nets [ungated_clock_nets]
    set outside [report_facing $facing [facing_windows $facing $limit] "facing registers balanced, round $round"]
  }
  puts "eco: $::hierarchy_clock_delays clock delay buffers added and $::hierarchy_clock_removed unloaded clock buffers removed"
  sta::set_cmd_scene $scene
}
set ::hierarchy_clock_delays 0

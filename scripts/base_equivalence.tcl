yosys -import
package require json

set level $::env(LEVEL)
set frozen $::env(FROZEN_DIR)
set current $::env(CURRENT_DIR)
set depth 5
set cut_cells {ICGx2_ASAP7_75t_L fakeram_256x64 fakeregfile_32x46 fakeram7_2048x39 spf_bank spf_replay}

proc fail {message {details {}}} {
  global level
  puts "FAIL $level: $message"
  foreach line [lrange $details 0 9] {
    puts "  $line"
  }
  if {[llength $details] > 10} {
    puts "  and [expr {[llength $details] - 10}] more"
  }
  exit 1
}

proc read_lines {text pattern} {
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp $pattern $line]} {
      lappend lines [string trim $line]
    }
  }
  return $lines
}

proc port_list {module} {
  set text [tee -q -s result.string dump $module/x:*]
  set ports {}
  foreach line [read_lines $text {^\s*wire }] {
    regexp {^wire (width \d+ )?(input|output|inout) \d+ \\?(\S+)} $line -> width direction port
    lappend ports [string trim "$direction $port $width"]
  }
  return $ports
}

proc differences {gold_list gate_list} {
  set gold_set {}
  set gate_set {}
  foreach entry $gate_list {
    dict set gate_set $entry 1
  }
  foreach entry $gold_list {
    dict set gold_set $entry 1
  }
  set differences {}
  foreach entry $gold_list {
    if {![dict exists $gate_set $entry]} {
      lappend differences "frozen: $entry"
    }
  }
  foreach entry $gate_list {
    if {![dict exists $gold_set $entry]} {
      lappend differences "current: $entry"
    }
  }
  return $differences
}

# clock source of every flop bit, after the nets are split to single bits
proc clock_table {module} {
  design -push-copy
  splitnets -ports
  opt_clean
  set text [tee -q -s result.string dump $module/t:\$*dff*]
  design -pop
  set table {}
  set clock ""
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s+parameter \\CLK_POLARITY \S*(\d)$} $line -> polarity]} {
      set edge [expr {$polarity ? "rising" : "falling"}]
    }
    if {[regexp {^\s+connect \\CLK \\?(\S+)} $line -> clock]} {
      continue
    }
    if {[regexp {^\s+connect \\Q (.+)$} $line -> bits]} {
      set q_bits [regexp -all -inline {[^\s{}\\]+} $bits]
    }
    if {[regexp {^\s+end$} $line] && $clock ne ""} {
      foreach bit $q_bits {
        lappend table "$bit $clock $edge"
      }
      set clock ""
      set edge ""
    }
  }
  return [lsort $table]
}

proc elaborate {root name} {
  global level cut_cells clocks
  set design_file [open $root/designs/$level.json]
  set design [json::json2dict [read $design_file]]
  close $design_file
  set top [dict get $design top]
  set files {}
  foreach file [dict get $design files] {
    if {![file exists $root/$file]} {
      fail "$root/$file is missing"
    }
    lappend files $root/$file
  }

  design -reset
  read_verilog -sv -lib {*}[lsort [glob tb/cells/*.v tb/macros/*.sv]]
  set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
  if {$level eq "spf_top"} {
    lappend slang_args --blackboxed-module spf_bank --blackboxed-module spf_replay
  }
  yosys read_slang {*}$slang_args {*}$files
  hierarchy -check -top $top

  # flat logic with plain flops
  yosys proc
  flatten
  opt_clean
  memory
  opt -fast -keepdc

  # clock gates, memories and partitions cut into ports
  set cut_selection {}
  foreach cell $cut_cells {
    lappend cut_selection t:$cell
  }
  expose -evert {*}$cut_selection
  opt_clean
  dict set clocks $name [clock_table $top]

  async2sync
  dffunmap
  opt_clean
  select -assert-none t:* t:\$* %d
  select -assert-none t:\$*ff* t:\$*latch* %u t:\$sr %u t:\$mem* %u t:\$_* %u t:\$dff %d

  yosys rename $top $name
  design -stash $name
}

set clocks {}
elaborate $frozen gold
elaborate $current gate

design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# ports, including the cut cells' pins
set port_differences [differences [port_list gold] [port_list gate]]
if {[llength $port_differences] > 0} {
  fail "the ports or the cut cells differ from the frozen base RTL" $port_differences
}

# the proof takes every flop to be clocked on every cycle, so a flop moved to another clock gate would go
# unseen there. the clock and edge of every flop bit are compared by name instead.
set clock_differences [differences [dict get $clocks gold] [dict get $clocks gate]]
if {[llength $clock_differences] > 0} {
  fail "flop clocks differ from the frozen base RTL" $clock_differences
}

# proof
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq $depth
equiv_induct -seq $depth
set status [tee -q -s result.string equiv_status]
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
  fail "no equivalence points were found"
}
if {$unproven > 0} {
  fail "$unproven of [expr {$proven + $unproven}] points not proven equivalent to the frozen base RTL" \
    [read_lines $status {Unproven \$equiv}]
}
equiv_status -assert
puts "PASS $level: $proven points and [llength [dict get $clocks gold]] flop clocks equivalent to the frozen base RTL"

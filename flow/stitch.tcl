set checkpoint 3_1_global
source flow/open.tcl

# chains of each clock domain, numbered as at the top's ports
set chain_plan [dict create spf_bank {clk {0 1 2 3}} spf_replay {clk {0 1 2 3}} spf_top {clk {20 21 22} cfg_clk {23}}]
set chains [dict get $chain_plan $level]

# clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# scan flops by domain, with their placed centres
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $chains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# bands of equal length from south to north, each walked in rows of about 8 um, west to east and back
set row_pitch [ord::microns_to_dbu 8.0]
set order {}
dict for {port numbers} $chains {
  set members [lsort -integer -index 2 [dict get $flops $port]]
  set count [llength $members]
  set bands [llength $numbers]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set rows [dict create]
    foreach member [lrange $members $first $last] {
      dict lappend rows [expr {[lindex $member 2] / $row_pitch}] $member
    }
    set walk {}
    set eastward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set sorted [lsort -integer -index 1 [dict get $rows $row]]
      if {!$eastward} {
        set sorted [lreverse $sorted]
      }
      lappend walk {*}$sorted
      set eastward [expr {!$eastward}]
    }
    dict set order [lindex $numbers $band] $walk
  }
}

# a net left without loads loses its driver, and so on back to the tie cell
proc remove_unloaded {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {[llength [$net getBTerms]]} return
  set inputs {}
  if {$driver ne ""} {
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# stitching: scan_in to the first flop, each output to the next flop's SI, the last to scan_out
set chain_file [open $out/scan_chains.txt w]
dict for {number walk} $order {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set position 0
  foreach member $walk {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    puts $chain_file "$number $position [$inst getName]"
    set net [[$inst findITerm QN] getNet]
    incr position
  }
  set output [$block findBTerm "scan_out\[$number\]"]
  set tied [$output getNet]
  $output disconnect
  remove_unloaded $tied
  $output connect $net
  puts "scan chain $number: $position flops"
}
close $chain_file

# every endpoint constrained in functional mode, scan inputs included. the asynchronous resets have a
# maximum delay in place of an input delay.
read_constraints func
tee -variable findings {check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
if {[string trim $findings] ne ""} {
  error "check_setup: $findings"
}

write_db $out/3_2_stitch.odb

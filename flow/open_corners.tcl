source flow/platform.tcl
set level $::env(LEVEL)
set out $::env(FLOW_OUT)
# the flow's folder of one revision, where the partitions' views lie
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
source flow/levels/$level.tcl

# margins a level may widen
foreach {setting value} {repair_design_args {} hold_margin 10 cts_args {}} {
  if {![info exists $setting]} {
    set $setting $value
  }
}
set_thread_count $::env(THREADS)
suppress_message STA 1212

# one scene for each corner in the caller's list; the scenes must exist before any library is read
define_corners {*}[dict keys $corners]
dict for {scene corner} $corners {
  foreach vt {LVT SLVT} {
    foreach lib [cell_libraries $vt $corner] {
      read_liberty -corner $scene $lib
    }
  }
  read_liberty -corner $scene [lsearch -inline -glob [cell_libraries RVT $corner] *INVBUF*]

  # the memories have a typical view only, which the constraints derate
  foreach name $memory_names {
    read_liberty -corner $scene $lib_dir/$name.lib
  }
  if {$level eq "spf_top"} {
    foreach partition {spf_bank spf_replay} {
      read_liberty -corner $scene $flow_dir/$partition/views/${partition}_[string tolower $corner].lib
    }
  }
}

# scenes that the caller adds, such as those of other modes, before the wire RC is set for every scene
if {[info procs add_scenes] ne ""} {
  add_scenes
}

# design
read_db $out/$checkpoint.odb
set block [ord::get_db_block]
foreach pattern $dont_use_layout {
  set_dont_use [get_lib_cells -quiet $pattern]
}
source $platform_dir/setRC.tcl

# constraints of one mode; a warning while reading them stops the run
proc read_constraints {mode} {
  global level sdc_mode
  set sdc_mode $mode
  tee -variable messages [list read_sdc constraints/$level.sdc]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+[^\n]*} $messages found]} {
    error "constraints/$level.sdc in $mode mode: $found"
  }

  # the partitions' timing views carry no transition limit, so the flow holds their pins to the cells' own 320 ps
  set_max_transition 320 [current_design]
}

# the flow leaves scan_en and test_mode free, so that the scan and test-mode paths are timed with the functional ones
# and get hold repair, and the test controls' own nets get slew repair. sign-off times the controls' paths in the
# test modes at 10 ns, so the flow does not time them at the core period.
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {scan_en test_mode}]
}

# a buffer between every switching port and the logic behind it, where no buffer or inverter stands there yet. repair
# can remove such a buffer on a critical path, so this runs again after each repair. the port keeps its own net, and
# the logic moves to a new one.
proc insert_port_buffers {} {
  global block
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend clock_ports [get_full_name $port]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ni {SIGNAL CLOCK} || [$bterm getName] in $clock_ports} continue
    set logic {}
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [regexp {^(BUF|INV|TIE)} [[[$driver getInst] getMaster] getName]]} continue
      set logic [$net getITerms]
    } elseif {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set logic [$net getITerms]
        }
      }
    }
    if {![llength $logic]} continue

    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    set inner [odb::dbNet_create $block port_net_$index]
    foreach iterm $logic {
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# stage summary: area, utilization and slack at each corner
proc write_summary {name} {
  global block out corners
  set cell_area 0.0
  set fixed_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set fixed_area [expr {$fixed_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set summary [open $out/$name.rpt w]
  puts $summary [format "%-22s %9d" cells $cells]
  puts $summary [format "%-22s %9.1f um2" cell_area $cell_area]
  puts $summary [format "%-22s %9.1f%%" utilization [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
  foreach scene [dict keys $corners] {
    puts $summary [format "%-22s %9.1f ps" "setup_wns_$scene" [worst_slack -max -scene $scene]]
    puts $summary [format "%-22s %9.1f ps" "setup_tns_$scene" [total_negative_slack -max -scene $scene]]
    puts $summary [format "%-22s %9.1f ps" "hold_wns_$scene" [worst_slack -min -scene $scene]]
    puts $summary [format "%-22s %9.1f ps" "hold_tns_$scene" [total_negative_slack -min -scene $scene]]
  }
  close $summary
}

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

# timing views at the slow corner
foreach vt {LVT SLVT} {
  foreach lib [cell_libraries $vt SS] {
    read_liberty $lib
  }
}
read_liberty [lsearch -inline -glob [cell_libraries RVT SS] *INVBUF*]
foreach name $memory_names {
  read_liberty $lib_dir/$name.lib
}
if {$level eq "spf_top"} {
  foreach partition {spf_bank spf_replay} {
    read_liberty $flow_dir/$partition/views/${partition}_ss.lib
  }
}

# design: the previous stage's database, or the synthesized netlist
if {[info exists checkpoint]} {
  read_db $out/$checkpoint.odb
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach name $memory_names {
    read_lef $lef_dir/$name.lef
  }
  if {$level eq "spf_top"} {
    foreach partition {spf_bank spf_replay} {
      read_lef $flow_dir/$partition/views/$partition.lef
    }
  }
  read_verilog $out/1_synth.v
  link_design $top
}
set block [ord::get_db_block]
foreach pattern $dont_use_layout {
  set_dont_use [get_lib_cells -quiet $pattern]
}
source $platform_dir/setRC.tcl

# constraints of one mode; a warning while reading them, such as a name that matches nothing, stops the run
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

source flow/open.tcl

# scan twins
set synchronizers {}
set sync_file [open $out/1_synth_sync.txt]
foreach line [split [read $sync_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend synchronizers [string trim $line].
  }
}
close $sync_file

set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  set name [$inst getName]
  set synchronizer 0
  foreach prefix $synchronizers {
    if {[string first $prefix $name] == 0} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    lappend kept $name
    continue
  }
  if {$master ne "DFFHQNx1_ASAP7_75t_L"} {
    lappend plain "$name ($master)"
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $plain]} {
  error "flops without a scan twin: [join $plain {, }]"
}

set report [open $out/2_1_scan.rpt w]
puts $report "scan flops $swapped"
puts $report "synchronizer flops [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept"

write_db $out/2_1_scan.odb

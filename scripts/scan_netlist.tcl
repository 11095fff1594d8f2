read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# taps and fillers carry no logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    odb::dbInst_destroy $inst
  }
}

# for a broken copy, the flop after the middle of one chain takes that flop's scan input, so the chain
# loses one flop
if {$::env(SCAN_BREAK) ne ""} {
  set chain $::env(SCAN_BREAK)
  set members {}
  set chain_file [open $::env(SCAN_CHAINS)]
  foreach line [split [read $chain_file] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 3 && [lindex $fields 0] eq $chain} {
      lappend members [lindex $fields 2]
    }
  }
  close $chain_file
  if {[llength $members] < 3} {
    error "chain $chain has [llength $members] flops in $::env(SCAN_CHAINS), too few to break"
  }

  set middle [expr {[llength $members] / 2}]
  set skipped [$block findInst [lindex $members $middle]]
  set next [$block findInst [lindex $members [expr {$middle + 1}]]]
  if {$skipped eq "NULL" || $next eq "NULL"} {
    error "chain $chain: flops at $middle and [expr {$middle + 1}] are not in the database"
  }
  set scan_input [[$skipped findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $scan_input
  puts "chain $chain: [$next getName] now takes the scan input of [$skipped getName]"
}

write_verilog $::env(SCAN_NETLIST)

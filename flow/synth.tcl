yosys -import
package require json

source flow/platform.tcl
set level $::env(LEVEL)
set out $::env(FLOW_OUT)
file mkdir $out

set design_file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $design_file]]
close $design_file
set top [dict get $design top]

# libraries
set lvt_libs [cell_libraries LVT SS]
set memory_libs {}
foreach name $memory_names {
  lappend memory_libs $lib_dir/$name.lib
}
foreach lib [concat $lvt_libs $memory_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# sources
set blackboxes $memory_names
if {$level eq "spf_top"} {
  lappend blackboxes spf_bank spf_replay
}
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions --keep-hierarchy]
foreach name $blackboxes {
  lappend slang_args --blackboxed-module $name
}
yosys read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# synchronizer instances stay off the scan chains
set synchronizers {}
set pattern [format {^(spf_sync|spf_reset_sync)\$%s\.(.+)$} $top]
foreach module [split [tee -q -s result.string select -list-mod *] "\n"] {
  if {[regexp $pattern [string trim $module] -> type path]} {
    lappend synchronizers $path
  }
}
set sync_file [open $out/1_synth_sync.txt w]
puts $sync_file [join [lsort $synchronizers] "\n"]
close $sync_file

# generic synthesis
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
yosys rename -wire
opt -purge

# flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline -glob $lvt_libs *SEQ*] {*}$dont_use_args
opt
setundef -zero

# logic, mapped for delay at the core period
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $lvt_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr -D 1000
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# partitions are linked by name, without the parameters that the front end attached to their instances
if {$level eq "spf_top"} {
  foreach partition {spf_bank spf_replay} {
    set dump [tee -q -s result.string dump t:$partition]
    set names {}
    foreach {match name} [regexp -all -inline {parameter \\(\w+)} $dump] {
      lappend names $name
    }
    foreach name [lsort -unique $names] {
      setparam -unset $name t:$partition
    }
  }
}

# netlist and reports
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
foreach lib $memory_libs {
  lappend liberty_args -liberty $lib
}
set text [tee -q -s result.string stat -json -top $top {*}$liberty_args]
set stat [json::json2dict [string range $text [string first "\{" $text] end]]
set counts [dict get $stat design num_cells_by_type]

# cell count by kind
set kinds {flops {DFF* SDF*} clock_gates ICG* buffers {BUF* HB*} memories fake* ties TIE* logic *}
set totals {}
dict for {cell count} $counts {
  set found ""
  foreach {kind patterns} $kinds {
    foreach pattern $patterns {
      if {$found eq "" && [string match $pattern $cell]} {
        set found $kind
      }
    }
  }
  dict incr totals $found $count
}
set report [open $out/1_synth_cells.rpt w]
foreach {kind patterns} $kinds {
  puts $report [format "%-12s %8d" $kind [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]]
}
puts $report [format "%-12s %8d" cells [dict get $stat design num_cells]]
puts $report [format "%-12s %10.1f" area_um2 [dict get $stat design area]]
puts $report ""
dict for {cell count} [lsort -stride 2 -index 0 $counts] {
  puts $report [format "%-28s %6d" $cell $count]
}
close $report

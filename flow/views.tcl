set corners [dict create [string tolower $::env(CORNER)] $::env(CORNER)]
set checkpoint 6_final
source flow/open_corners.tcl
set scene [lindex [dict keys $corners] 0]
file mkdir $out/views

# parasitics of the routed wires by the platform's extraction rules. the timer reads them back, since
# write_timing_model otherwise counts the pins' capacitance alone.
define_process_corner -ext_model_index 0 $scene
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/views/${level}_$scene.spef
read_spef $out/views/${level}_$scene.spef

# timing view of one corner, from the clock alone, so that no port driver, load or derate is counted into the arcs
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$scene -cell_name $level $out/views/${level}_$scene.lib

# the earliest output arcs, output arcs with the partition's wire to the pin, and input margins with its derates
source flow/view_arcs.tcl
rewrite_view $out/views/${level}_$scene.lib $level 1000

# views that do not depend on the corner, written once with the slow one
if {$scene eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
  write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $out/views/$level.v
  file copy -force $out/views/${level}_$scene.spef $out/views/$level.spef
  set source [open constraints/$level.sdc]
  set copy [open $out/views/$level.sdc w]
  puts -nonewline $copy [read $source]
  close $source
  close $copy
}

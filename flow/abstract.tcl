set checkpoint 3_3_place
source flow/open.tcl

# physical view: pins, and every layer up to M6 blocked
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# timing view at the slow corner, from the clock alone, so that no port driver or derate is counted into the arcs
create_clock -name clk -period 1000 [get_ports clk]
estimate_parasitics -placement
write_timing_model -library_name ${level}_ss -cell_name $level $out/$level.lib

# the clock tree is not built yet, so the view takes no insertion delay. the unbuffered clock net would
# otherwise give several hundred picoseconds, which the top, with ideal clocks, subtracts from every output arc.
set view [open $out/$level.lib]
set text [read $view]
close $view
regsub -all {(timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+} \
  $text {\10.00000\30.00000} text
set view [open $out/$level.lib w]
puts -nonewline $view $text
close $view

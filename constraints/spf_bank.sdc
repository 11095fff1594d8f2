# core clock
set clock_period [expr {$sdc_mode eq "func" ? 1000 : 10000}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
if {$sdc_mode eq "func"} {
  # functional mode runs with scan and test mode off
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$sdc_mode eq "shift"} {
  # shift mode loads the chains
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} else {
  # capture mode clocks the functional paths once with test mode on
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n cfg_* acc_* logpos_* pat_req_* conf_*}]
set data_outputs [get_ports {trig_* idx_* pat_rsp_* evt_*}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]

if {$sdc_mode eq "func"} {
  # registered inputs: the top's spine register and up to 400 um of buffered wire take 600 ps, the bank 370 ps to its input register
  set_input_delay {*}$outside -max 600 [concat $data_inputs $test_inputs]
  set_input_delay {*}$outside -min 0 [concat $data_inputs $test_inputs]

  # registered outputs: the bank's output register reaches its pin in 370 ps, the top keeps 600 ps for wire and its spine register
  set_output_delay {*}$outside -max 600 [concat $data_outputs $test_outputs]
  set_output_delay {*}$outside -min 0 [concat $data_outputs $test_outputs]
} else {
  # test modes: half of the 10 ns test period on each side
  set_input_delay {*}$outside -max 5000 [concat $data_inputs $test_inputs]
  set_input_delay {*}$outside -min 0 [concat $data_inputs $test_inputs]
  set_output_delay {*}$outside -max 5000 [concat $data_outputs $test_outputs]
  set_output_delay {*}$outside -min 0 [concat $data_outputs $test_outputs]
}

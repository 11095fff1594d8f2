# clocks
set core_period [expr {$sdc_mode eq "func" ? 1000 : 10000}]
set port_period [expr {$sdc_mode eq "func" ? 4000 : 10000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $port_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival cfg_clk]
set access_inputs [get_ports {acc_valid acc_data*}]
set access_outputs [get_ports acc_ready]
set prefetch_inputs [get_ports pf_ready]
set prefetch_outputs [get_ports {pf_valid pf_data*}]
set feedback_inputs [get_ports {fb_valid fb_used fb_data*}]
set feedback_outputs [get_ports fb_ready]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set core_test_inputs [get_ports {test_mode scan_en}]
set core_test_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_test_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_test_outputs {*}[get_ports "scan_out\[$chain\]"]
}

# chain 23 holds the register port's flops
set port_test_inputs [get_ports {scan_in[23]}]
set port_test_outputs [get_ports {scan_out[23]}]

if {$sdc_mode eq "func"} {
  # access records
  set_input_delay {*}$core -max 400 $access_inputs
  set_input_delay {*}$core -min 0 $access_inputs
  set_output_delay {*}$core -max 400 $access_outputs
  set_output_delay {*}$core -min 0 $access_outputs

  # prefetch requests
  set_input_delay {*}$core -max 450 $prefetch_inputs
  set_input_delay {*}$core -min 0 $prefetch_inputs
  set_output_delay {*}$core -max 450 $prefetch_outputs
  set_output_delay {*}$core -min 0 $prefetch_outputs

  # feedback
  set_input_delay {*}$core -max 400 $feedback_inputs
  set_input_delay {*}$core -min 0 $feedback_inputs
  set_output_delay {*}$core -max 400 $feedback_outputs
  set_output_delay {*}$core -min 0 $feedback_outputs

  # register port
  set_input_delay {*}$port -max 2000 $register_inputs
  set_input_delay {*}$port -min 0 $register_inputs
  set_output_delay {*}$port -max 2000 $register_outputs
  set_output_delay {*}$port -min 0 $register_outputs

  # test ports, static or unused in functional mode
  set_input_delay {*}$core -max 400 $core_test_inputs
  set_input_delay {*}$core -min 0 $core_test_inputs
  set_output_delay {*}$core -max 400 $core_test_outputs
  set_output_delay {*}$core -min 0 $core_test_outputs
  set_input_delay {*}$port -max 400 $port_test_inputs
  set_input_delay {*}$port -min 0 $port_test_inputs
  set_output_delay {*}$port -max 400 $port_test_outputs
  set_output_delay {*}$port -min 0 $port_test_outputs

  # the resets reach only their synchronizers and the port enables. they are timed like data inputs against the mean
  # clock arrival, as in the partitions and the test modes, so that the synchronizers' recovery and removal checks
  # are met in every mode. a maximum delay that ignores clock latency would still count the reference register's
  # latency in the input delay, and left the far bank's reset 16 ps for 445 ps of wire.
  set_input_delay {*}$core -max 400 [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$port -max 2000 [get_ports cfg_rst_n]
  set_input_delay {*}$port -min 0 [get_ports cfg_rst_n]
} else {
  # test modes: half of the 10 ns test period on each side, and the resets drive the logic directly
  set core_inputs [concat $access_inputs $prefetch_inputs $feedback_inputs $core_test_inputs [get_ports rst_n]]
  set core_outputs [concat $access_outputs $prefetch_outputs $feedback_outputs $core_test_outputs]
  set port_inputs [concat $register_inputs $port_test_inputs [get_ports cfg_rst_n]]
  set port_outputs [concat $register_outputs $port_test_outputs]
  set_input_delay {*}$core -max 5000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set_output_delay {*}$core -max 5000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set_input_delay {*}$port -max 5000 $port_inputs
  set_input_delay {*}$port -min 0 $port_inputs
  set_output_delay {*}$port -max 5000 $port_outputs
  set_output_delay {*}$port -min 0 $port_outputs
}

# clock crossings: the request and acknowledge levels pass through synchronizers, and address, write data and
# read data are held by the handshake, so every crossing is bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

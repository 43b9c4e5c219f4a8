set period 888.9

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional operation: scan shift and test mode are off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have only a typical view, so they take twice the derate.
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# LOADS
set_load 5 [all_outputs]

# PORT BUDGETS
# Shares of the period outside the partition, by budget version, counted from
# the mean clock arrival at the partition's registers. Version 1 leaves the
# partition 20% of the period on every port path. Version 2 comes from the
# first flat timing of both levels, which left at least 160 ps of setup slack
# on every path into a partition and 116 ps out of one: it moves 100 ps of
# each to the partition. Version 2 is in use; version 1 is chosen by setting
# budget_version to 1 before this file is read.
if {![info exists budget_version]} {
  set budget_version 2
}
set outside_share [dict get {
  1 {samples 0.80 control 0.80 configuration 0.80 frames 0.80 readout 0.80 scan 0.80}
  2 {samples 0.6875 control 0.6875 configuration 0.6875 frames 0.6875 readout 0.6875 scan 0.6875}
} $budget_version]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc constrain_inputs {group ports} {
  global outside outside_share period
  set_input_delay {*}$outside -max [expr {[dict get $outside_share $group] * $period}] $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc constrain_outputs {group ports} {
  global outside outside_share period
  set_output_delay {*}$outside -max [expr {[dict get $outside_share $group] * $period}] $ports
  set_output_delay {*}$outside -min 0 $ports
}

# Samples
constrain_inputs samples [get_ports {rx_i[*] rx_q[*] rx_valid rx_sof}]

# Reset, commands and stop frame
constrain_inputs control [get_ports {rst_n cmd_restart cmd_release stop_valid stop_seq[*]}]

# Configuration port
constrain_inputs configuration [get_ports {cfg_valid cfg_select cfg_addr[*] cfg_data[*]}]
constrain_outputs configuration [get_ports cfg_done]

# Frame reports, trigger, freeze and command state
constrain_outputs frames [get_ports {frame_start frame_seq[*] frame_error trig trig_seq[*] stop_armed stopped cmd_pending}]

# Readout
constrain_inputs readout [get_ports {rd_start rd_kind rd_credit}]
constrain_outputs readout [get_ports {rd_valid rd_data[*] rd_header rd_last}]

# Scan chains
constrain_inputs scan [get_ports {scan_in[*]}]
constrain_outputs scan [get_ports {scan_out[*]}]

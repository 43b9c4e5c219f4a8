set period 10000

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift: the chains shift and the clock gates are held open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# PORTS
# Every port gets half the shift period outside the partition. Only the scan
# chains carry data in this mode, but the other ports are constrained too, so
# that no path is left unconstrained.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
set functional_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en test_mode scan_in[*]}]]
set functional_outputs [delete_from_list [all_outputs] [get_ports {scan_out[*]}]]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

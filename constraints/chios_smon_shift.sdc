set period 10000

# CLOCKS
# Both clocks come from the tester at the shift rate. Chain 16 runs through
# the clk registers and chain 17 through the pclk registers, so no chain
# crosses between them.
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Scan shift: the chains shift and the clock gates are held open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# LOADS
set_load 10 [all_outputs]

# PORTS
# Every port gets half the shift period outside the design. Only the scan
# chains carry data in this mode, but the other ports are constrained too, so
# that no path is left unconstrained.
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan chains
set main_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[17]}]]
set main_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[17]}]]
set_input_delay {*}$main -max [expr {0.5 * $period}] $main_scan_in
set_input_delay {*}$main -min 0 $main_scan_in
set_output_delay {*}$main -max [expr {0.5 * $period}] $main_scan_out
set_output_delay {*}$main -min 0 $main_scan_out
set_input_delay {*}$apb -max [expr {0.5 * $period}] [get_ports {scan_in[17]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb -max [expr {0.5 * $period}] [get_ports {scan_out[17]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[17]}]

# Functional ports of the main clock
set main_inputs [get_ports {rx*_i[*] rx*_q[*] rx*_valid rx*_sof axis_tready trig_in}]
set main_outputs [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tuser trig_out}]
set_input_delay {*}$main -max [expr {0.5 * $period}] $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max [expr {0.5 * $period}] $main_outputs
set_output_delay {*}$main -min 0 $main_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max [expr {0.5 * $period}] $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max [expr {0.5 * $period}] $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# rst_n and presetn are asynchronous and reach only their synchronizers, whose
# outputs are timed in each domain. The path from the port is bounded to one
# shift period.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n presetn}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB BRIDGE CROSSINGS
# pclk and clk are asynchronous, and every path between them runs through the
# bridge. Each is bounded to one shift period and has no hold check, as in
# functional operation.

# Request into the main side's synchronizer
set_max_delay -ignore_clock_latency $period -from [get_clocks pclk] -to [get_cells {u_bridge_main.u_request_sync.stage[0]*}]
# Request into the main side's synchronizer, hold
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_bridge_main.u_request_sync.stage[0]*}]

# Address, data, strobes and direction, held while the request is up and loaded after it has passed the synchronizer
set_max_delay -ignore_clock_latency $period -from [get_clocks pclk] -to [get_cells {u_bridge_main.access_*}]
# Held request fields, hold
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_bridge_main.access_*}]

# Acknowledge into the APB side's synchronizer
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_cells {u_bridge_apb.u_acknowledge_sync.stage[0]*}]
# Acknowledge into the APB side's synchronizer, hold
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_bridge_apb.u_acknowledge_sync.stage[0]*}]

# Read data and error, held while the acknowledge is up and loaded after it has passed the synchronizer
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_cells {u_bridge_apb.apb_prdata* u_bridge_apb.apb_pslverr*}]
# Held response, hold
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_bridge_apb.apb_prdata* u_bridge_apb.apb_pslverr*}]

# Interrupt level into its synchronizer
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_cells {u_bridge_apb.u_irq_sync.stage[0]*}]
# Interrupt level into its synchronizer, hold
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_bridge_apb.u_irq_sync.stage[0]*}]

# gbs_top, scan shift mode (times in ps, capacitance in fF)
set_units -time ps -capacitance fF

# the functional core period and row and line budgets of the speed grade,
# which this mode keeps
source constraints/grade.tcl

# clocks, 100 MHz from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros come with a typical view only, so their delays carry a
# wider derate at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# scan chains, 0 to 37 on the core clock and 38 and 39 on the fabric clock
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set fab_scan_inputs [get_ports {scan_in[38] scan_in[39]}]
set fab_scan_outputs [get_ports {scan_out[38] scan_out[39]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max 2000 $fab_scan_inputs
set_input_delay {*}$fab_outside -min 0 $fab_scan_inputs
set_output_delay {*}$fab_outside -max 2000 $fab_scan_outputs
set_output_delay {*}$fab_outside -min 0 $fab_scan_outputs

# Functional ports keep their budgets, so that every endpoint stays
# constrained while the chains shift.
set row_inputs [get_ports {row_valid row_data[*] row_keep[*] row_last}]
set_input_delay {*}$core_outside -max $core_input_delay $row_inputs
set_input_delay {*}$core_outside -min 0 $row_inputs
set_output_delay {*}$core_outside -max $core_output_delay [get_ports row_ready]
set_output_delay {*}$core_outside -min 0 [get_ports row_ready]

set line_outputs [get_ports {line_valid line_data[*] line_keep[*] line_addr[*]}]
set_output_delay {*}$core_outside -max $core_output_delay $line_outputs
set_output_delay {*}$core_outside -min 0 $line_outputs
set_input_delay {*}$core_outside -max $core_input_delay [get_ports line_ready]
set_input_delay {*}$core_outside -min 0 [get_ports line_ready]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                           ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_outside -max 670 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 670 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# The fabric reset is released synchronously to fab_clk by the system, and
# its release is timed as recovery and removal.
set_input_delay {*}$fab_outside -max 670 [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]

# core_rst_n is asserted asynchronously at the reset synchronizer and gates
# row_ready and line_valid directly. Its paths are bounded by one core period
# and have no hold or removal check, because assertion needs no clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The functional crossings between the two clocks keep the groups and bound
# of the functional mode. No chain changes clock, so shifting never crosses,
# and hold between the two asynchronous clocks has no meaning.
set fab_to_core_sync [get_cells {u_ahb.u_bridge.u_*_sync.stage1*}]
set core_to_fab_sync [get_cells {u_ahb.u_slave.u_*_sync.stage1*}]
set request_fields [get_cells {u_ahb.u_slave.req_addr* u_ahb.u_slave.req_write* u_ahb.u_slave.req_wdata*}]
set read_fields [get_cells {u_ahb.u_regs.read_data*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to $fab_to_core_sync
set_false_path -hold -from [get_clocks fab_clk] -to $fab_to_core_sync
set_max_delay $core_period -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fab_sync
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fab_sync
set_max_delay $core_period -ignore_clock_latency -from $read_fields -to [get_clocks fab_clk]
set_false_path -hold -from $read_fields -to [get_clocks fab_clk]

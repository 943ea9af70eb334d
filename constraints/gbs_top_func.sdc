# gbs_top, functional mode (times in ps, capacitance in fF)
set_units -time ps -capacitance fF

# the core period and row and line budgets of the speed grade
source constraints/grade.tcl

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period 1333 [get_ports fab_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan held off
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# rows in, core clock
set row_inputs [get_ports {row_valid row_data[*] row_keep[*] row_last}]
set_input_delay {*}$core_outside -max $core_input_delay $row_inputs
set_input_delay {*}$core_outside -min 0 $row_inputs
set_output_delay {*}$core_outside -max $core_output_delay [get_ports row_ready]
set_output_delay {*}$core_outside -min 0 [get_ports row_ready]

# lines out, core clock
set line_outputs [get_ports {line_valid line_data[*] line_keep[*] line_addr[*]}]
set_output_delay {*}$core_outside -max $core_output_delay $line_outputs
set_output_delay {*}$core_outside -min 0 $line_outputs
set_input_delay {*}$core_outside -max $core_input_delay [get_ports line_ready]
set_input_delay {*}$core_outside -min 0 [get_ports line_ready]

# AHB-Lite slave, fabric clock
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                           ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_outside -max 670 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 670 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# The fabric reset is asserted at any time and released synchronously to
# fab_clk by the system. It drives only asynchronous sets and clears, so its
# release is timed as recovery and removal against fab_clk.
set_input_delay {*}$fab_outside -max 670 [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]

# Scan ports carry no data in this mode. They keep the share of the period
# that the shift mode gives them, a fifth each way, so that no endpoint is
# left unconstrained. A partition's chain ends deep inside it, and its scan
# output crosses the lower partition row to the south edge.
set core_scan_delay [expr {round(0.2 * $core_period)}]
set fab_scan_delay [expr {round(0.2 * 1333)}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set fab_scan_inputs [get_ports {scan_in[38] scan_in[39]}]
set fab_scan_outputs [get_ports {scan_out[38] scan_out[39]}]
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max $fab_scan_delay $fab_scan_inputs
set_input_delay {*}$fab_outside -min 0 $fab_scan_inputs
set_output_delay {*}$fab_outside -max $fab_scan_delay $fab_scan_outputs
set_output_delay {*}$fab_outside -min 0 $fab_scan_outputs

# core_rst_n is asserted asynchronously at the reset synchronizer and gates
# row_ready and line_valid directly. Its paths are bounded by one core period
# and have no hold or removal check, because assertion needs no clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between the fabric and core clocks go only into the first stage of
# the two-flop synchronizers of the AHB-Lite bridge and out of the request
# fields and read data that their handshake holds steady. These four groups
# are bounded by one core period, which keeps the held data ahead of the
# synchronized request and acknowledge. The two clocks are asynchronous, so
# hold between them has no meaning and is removed for these groups alone. Any
# other path between the clocks stays timed as a synchronous one.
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

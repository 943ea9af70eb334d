# gbs_partition, functional mode (times in ps, loads in fF)

# the core period of the speed grade
source constraints/grade.tcl
set period $core_period
set port_share $top_port_share

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Scan shift is off in functional operation; the shift mode times those paths.
set_case_analysis 0 [get_ports scan_en]

# boundary drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_load 4.0 [all_outputs]

# The top drives and takes every port from a register and keeps its share of the
# period on its side, so the partition has the rest from and to the mean clock
# arrival at its registers.
source /opt/signoff/sdc.tcl
set port_delay [expr {round($port_share * $period)}]
set outside [at_mean_arrival core_clk]

# rows in
set row_inputs [get_ports {in_valid in_row[*] in_last in_empty}]
set_input_delay {*}$outside -max $port_delay $row_inputs
set_input_delay {*}$outside -min 0 $row_inputs
set_output_delay {*}$outside -max $port_delay [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# lines out
set line_outputs [get_ports {out_valid out_line[*] out_keep[*] out_bucket[*]}]
set_output_delay {*}$outside -max $port_delay $line_outputs
set_output_delay {*}$outside -min 0 $line_outputs
set_input_delay {*}$outside -max $port_delay [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# control and status
set control_inputs [get_ports {core_rst_n cfg_*}]
set_input_delay {*}$outside -max $port_delay $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $port_delay [get_ports status_*]
set_output_delay {*}$outside -min 0 [get_ports status_*]

# scan
set_input_delay {*}$outside -max $port_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

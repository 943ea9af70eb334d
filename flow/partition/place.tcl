# Partition placement: scan chains, timing-driven placement, repair at the slow corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl

read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# first placement, for the chains
# Cells spread to 65% locally, a little above the 62% of the outline, so the
# free channels at the macro pins keep room for repair and hold buffers.
set density 0.65
# PLACE_MAX_DENSITY, where the speed grade gives one, bounds the density to
# which the routability mode may raise that target.
set density_options {}
if {[info exists ::env(PLACE_MAX_DENSITY)] && $::env(PLACE_MAX_DENSITY) ne ""} {
  set density_options [list -routability_max_density $::env(PLACE_MAX_DENSITY)]
}
global_placement -routability_driven -density $density {*}$density_options
source $flow_dir/scan_stitch.tcl

# timing-driven placement
# PLACE_TD_WEIGHT, where the speed grade gives one, sets how strongly slack
# weights the nets.
set weight_options {}
if {[info exists ::env(PLACE_TD_WEIGHT)] && $::env(PLACE_TD_WEIGHT) ne ""} {
  set weight_options [list -timing_driven_net_weight_max $::env(PLACE_TD_WEIGHT)]
}
global_placement -timing_driven -routability_driven -incremental -density $density {*}$density_options \
  -routability_target_rc_metric 0.85 {*}$weight_options

# repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "placement: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
puts [format "timing: worst setup slack %.1f ps, total %.1f ps at SS" [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

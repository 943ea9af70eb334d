# gbs_top routing: global route, repair on its wires, detailed route, antennas

source [file dirname [info script]]/corner_libs.tcl
read_db $::env(TOP_CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set report_dir [file dirname $::env(TOP_ROUTED_DB)]

# Signals route on M2 to M7 and cross the partitions on M6 and M7. M1 only
# reaches the cells' pins, and M8 and M9 carry the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 $::env(TOP_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M6-M7 $::env(TOP_UPPER_LAYER_ADJUSTMENT)

# Global route
global_route -congestion_report_file $report_dir/5_congestion.rpt
estimate_parasitics -global_routing
puts [format "timing: global route before repair, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Repair on the global routes
# Only the nets that the repair touches are routed again, so the others keep
# the routes that the timing was repaired on.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repaired.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts [format "timing: global route, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Detailed route
# A call that leaves violations is followed by more, each going on from the
# wires of the last, while the count falls.
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
set drc_report $report_dir/5_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations [route_violations $drc_report]
for {set call 2} {$call <= 4 && $violations > 0} {incr call} {
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  set left [route_violations $drc_report]
  puts "timing: detailed route call $call, $violations violations before, $left after"
  if {$left >= $violations} {
    set violations $left
    break
  }
  set violations $left
}

# Antennas
# The check is repeated after repair, and the router mends what the repair
# changed.
set antennas [check_antennas -report_file $report_dir/5_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  set violations [route_violations $drc_report]
  set antennas [check_antennas -report_file $report_dir/5_antenna.rpt]
}
puts "timing: detailed route, $violations violations, $antennas antenna violations"

write_db $::env(TOP_ROUTED_DB)
write_def [file rootname $::env(TOP_ROUTED_DB)].def

# gbs_top ECO: timing and limits repaired on the extracted routed wires

source [file dirname [info script]]/corner_libs.tcl
read_db $::env(TOP_ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set report_dir [file dirname $::env(TOP_ECO_DB)]
set spef $report_dir/5_eco.spef

# As in the final stage, extraction goes on past the markers that the router
# may have left, so that timing can still be read on their nets.
proc extracted_timing {spef} {
  extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

source [file dirname [info script]]/../common/eco.tcl

# Figures before
set start [clock seconds]
extracted_timing $spef
set drc_before $report_dir/5_eco_drc_before.rpt
file delete -force $drc_before
detailed_route -check_only -output_drc $drc_before
set violations_before [router_violations $drc_before]
set limits_before [report_figures before $violations_before]
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/5_eco_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/5_eco_hold_before.rpt

# Anything under the margins of the route stage counts as a fault.
set setup_margin 5
set hold_margin 10
set faults [expr {$limits_before > 0}]
foreach corner [sta::scenes] {
  set name [$corner name]
  if {[sta::worst_slack -max -scene $name] < $setup_margin || [sta::worst_slack -min -scene $name] < $hold_margin} {
    set faults 1
  }
}

if {!$faults} {
  file copy -force $::env(TOP_ROUTED_DB) $::env(TOP_ECO_DB)
  write_def $::env(TOP_ECO_DEF)
  puts "eco: nothing to repair, [file tail $::env(TOP_ROUTED_DB)] copied through to [file tail $::env(TOP_ECO_DB)]"
  puts "eco: [expr {[clock seconds] - $start}] s after reading the database"
  exit
}

# State before repair
lassign [eco_snapshot $block] cells_before pins_before

# Repair
# Routing layers and their reserves are those of the route stage.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 $::env(TOP_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M6-M7 $::env(TOP_UPPER_LAYER_ADJUSTMENT)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold repair slows paths with weaker drivers, and one such driver (an INVx1
# over 37 um to a hold buffer) broke the slew limit once extracted, so the
# limits are repaired again after it, with 15% in hand for the difference
# between the global route's estimate and extraction.
repair_design -slew_margin 15

eco_legalize $block $cells_before

eco_destroy_changed_wires $block $cells_before $pins_before

# Route
# A call that leaves more violations than the routed database had is followed
# by more, each going on from the wires of the last, while the count falls.
global_route -end_incremental
set drc_report $report_dir/5_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations [router_violations $drc_report]
for {set call 2} {$call <= 4 && $violations > $violations_before} {incr call} {
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  set left [router_violations $drc_report]
  puts "eco: detailed route call $call, $violations violations before, $left after"
  if {$left >= $violations} {
    set violations $left
    break
  }
  set violations $left
}

write_db $::env(TOP_ECO_DB)
write_def $::env(TOP_ECO_DEF)

# Figures after
extracted_timing $spef
set antennas [check_antennas -report_file $report_dir/5_eco_antenna.rpt]
report_figures after $violations
puts "eco: after, $antennas antenna violations"
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/5_eco_hold.rpt
puts "eco: [expr {[clock seconds] - $start}] s after reading the database"

if {$violations > $violations_before} {
  error "eco: $violations router violations after the ECO against $violations_before before, see 5_eco_drc.rpt"
}

# Partition ECO: timing and limits repaired on the extracted routed wires

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl

read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_eco.spef

proc extracted_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

source $flow_dir/../common/eco.tcl
source $flow_dir/port_clocks.tcl

# Port registers whose clock arrives late are brought toward the tree's mean
# by SLVT clock buffers, where the speed grade sets a bound (port_clocks.tcl).
set port_clock_bound [expr {[info exists ::env(PORT_CLOCK_BOUND)] ? $::env(PORT_CLOCK_BOUND) : ""}]

# figures before
# The routed wires are extracted as in the final stage. Extraction leaves the
# router's wires and patches in the database as they are.
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extracted_timing $spef
set drc_before $::env(RESULTS_DIR)/5_eco_drc_before.rpt
file delete -force $drc_before
detailed_route -check_only -output_drc $drc_before
set violations_before [router_violations $drc_before]
set limits_before [report_figures before $violations_before]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# Anything under the margins of the route stage counts as a fault. Hold keeps
# its 8 ps because flat timing across the hierarchy reads hold 4 to 6 ps worse
# than the partition alone.
set setup_margin 0
set hold_margin 8
set faults [expr {$limits_before > 0}]
foreach corner [sta::scenes] {
  set name [$corner name]
  if {[sta::worst_slack -max -scene $name] < $setup_margin || [sta::worst_slack -min -scene $name] < $hold_margin} {
    set faults 1
  }
}

if {!$faults} {
  if {$port_clock_bound ne "" && [llength [balance_port_clocks $port_clock_bound]]} {
    write_db $::env(RESULTS_DIR)/5_eco.odb
    puts "eco: nothing to repair, clock buffers swapped on the routed wires"
  } else {
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco.odb
    puts "eco: nothing to repair, 5_route.odb copied through to 5_eco.odb"
  }
  write_def $::env(RESULTS_DIR)/5_eco.def
  puts "eco: [expr {[clock seconds] - $start}] s after reading the database"
  exit
}

# state before repair
lassign [eco_snapshot $block] cells_before pins_before

# repair
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold repair slows paths with weaker drivers, and one such driver (an INVx1
# over 37 um to a hold buffer) broke the slew limit once extracted, so the
# limits are repaired again after it, with 15% in hand for the difference
# between the global route's estimate and extraction.
repair_design -slew_margin 15

# The port registers' clocks are balanced after repair, which leaves the
# clock nets and their extracted wires alone, so that repair runs as it would
# without the bound. A swapped buffer's SLVT twin has the same outline and
# pins, so it counts as unchanged and its nets keep their wires.
if {$port_clock_bound ne ""} {
  foreach name [balance_port_clocks $port_clock_bound] {
    dict set cells_before $name [cell_state [$block findInst $name]]
  }
}

eco_legalize $block $cells_before

eco_destroy_changed_wires $block $cells_before $pins_before

# route
global_route -end_incremental
set drc_report $::env(RESULTS_DIR)/5_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
set violations [router_violations $drc_report]

# Where new cells crowd the pin edges of the register-file banks, the router
# can leave violations that further calls on the same wires do not clear.
if {$violations > $violations_before} {
  puts "eco: $violations router violations left, every data net routed again"
  set violations [reroute_data_nets $block $drc_report -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1]
}

write_db $::env(RESULTS_DIR)/5_eco.odb
write_def $::env(RESULTS_DIR)/5_eco.def

# figures after
extracted_timing $spef
set antennas [check_antennas]
report_figures after $violations
puts "eco: after, $antennas antenna violations"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
puts "eco: [expr {[clock seconds] - $start}] s after reading the database"

if {$violations > $violations_before} {
  error "eco: $violations router violations after the ECO against $violations_before before, see 5_eco_drc.rpt"
}

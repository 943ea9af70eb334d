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

proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Prints the figures of one side of the ECO and returns the count of broken
# slew, capacitance and fanout limits.
proc report_figures {side router} {
  foreach corner [sta::scenes] {
    set name [$corner name]
    puts [format "eco: %s, %s worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $side $name \
      [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts "eco: $side, $slew slew, $capacitance capacitance and $fanout fanout violations, $router router violations"
  return [expr {$slew + $capacitance + $fanout}]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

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
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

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

# Legalization of new and changed cells
# Every cell that repair left as it was is locked, so that only new, resized
# and moved cells take free sites and the wires of the others stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of changed nets
# A net keeps its wire only if its pins are the same pins of cells that
# neither moved nor changed size.
set added 0
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: repair added $added cells, removed $removed and resized or moved $changed,\
  [dict size $touched] nets changed, $destroyed of them still wired"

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

# Partition clock tree: register tree, macro clock pins, repair at SS and FF

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock gates
# Each macro port is clocked through a clock gate of its own in the memory
# wrappers. The tree builder would give the gates a tree of their own, whose
# arrival differs from the registers' by a large margin, so their clock pins
# leave the clock nets for the build and join the register tree next to the
# macro after it.
set macro_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set macro ""
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [$iterm getInst]
      set macro_pin $iterm
    }
  }
  if {$macro eq ""} continue
  set clock_pin [$inst findITerm CLK]
  dict lappend macro_gates [$macro getName] [list $inst $macro_pin [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "timing: [llength [concat {*}[dict values $macro_gates]]] macro clock gates set aside from the clock tree"

# tree
# The tree is built of LVT buffers, with clusters of at most 24 registers
# within 20 um. TREE_OPTIONS carries the router's own options, such as a
# bound on skew.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : {}}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 20 {*}$tree_options

# macro clock gates on the register tree
# A macro clock pin loads 25 fF, far more than a clock gate can drive with a
# sharp edge, so each gate drives its pin through a buffer of its own. Gate
# and buffer stand just outside the pin edge, level with the pins, and the
# gate hangs on the tree above the nearest leaf buffer below its own clock
# net.
proc leaf_drivers {root} {
  set drivers {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} continue
      set registers 0
      foreach load [$next getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { set registers 1 }
      }
      if {$registers} { lappend drivers $inst } else { lappend pending $next }
    }
  }
  return $drivers
}

set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_index 0
dict for {name gates} $macro_gates {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  foreach entry $gates {
    lassign $entry gate macro_pin root_name
    lassign [$macro_pin getAvgXY] found pin_x pin_y

    set best ""
    foreach driver [leaf_drivers [$block findNet $root_name]] {
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }

    # The gate and its buffer come after the leaf level, so a register bank
    # hangs two levels above the leaf's own feed and an engine buffer three.
    # The engine buffers are then clocked ahead of the registers around them:
    # their inputs need 50 ps of hold, and the lead saves hold buffers at
    # their pin edges, while their 218 ps clock-to-output gains as much.
    set levels [expr {[[$macro getMaster] getName] eq "fakeram_256x64" ? 3 : 2}]
    set feed [[$best findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
      set parent ""
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set parent [$iterm getInst]
        }
      }
      if {$parent eq ""} break
      set feed [[$parent findITerm A] getNet]
    }
    [$gate findITerm CLK] connect $feed

    set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$macro_index"]
    set net [odb::dbNet_create $block "macro_clock_$macro_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm Y] connect $net
    $macro_pin disconnect
    $macro_pin connect $net

    set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set x [expr {round($pin_x + $outward * 2.0 * $dbu - ($outward < 0 ? [$macro_buffer_master getWidth] : 0))}]
    $buffer setLocation $x [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    set gate_x [expr {round($x + $outward * 2.0 * $dbu - ($outward < 0 ? [[$gate getMaster] getWidth] : 0))}]
    $gate setLocation $gate_x [expr {round($pin_y)}]
    $gate setPlacementStatus PLACED
    incr macro_index
  }
}
detailed_placement

# constraints behind the tree
# Port delays count from the mean clock arrival at the registers, which the
# constraints read once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# repair
# Setup is repaired at SS. Hold is repaired at both corners with 8 ps in
# hand, because flat timing across the hierarchy reads hold 4 to 6 ps worse
# than the partition alone.
set hold_margin 8
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1
report_design_area

foreach corner [sta::scenes] {
  set name [$corner name]
  puts [format "timing: %s mean clock insertion delay %.1f ps at the registers" $name [mean_clock_arrival core_clk $name]]
}
foreach corner [sta::scenes] {
  set name [$corner name]
  puts [format "timing: %s worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

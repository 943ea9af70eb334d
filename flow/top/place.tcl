# gbs_top placement, scan stitching and repair before the clock tree

source [file dirname [info script]]/corner_libs.tcl
read_db $::env(TOP_FLOORPLAN_DB)
set block [ord::get_db_block]
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The top routes signals on M2 to M7, over the partitions on M6 and M7, and
# leaves M8 and M9 to the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 $::env(TOP_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M6-M7 $::env(TOP_UPPER_LAYER_ADJUSTMENT)

# First placement, for the chain order
global_placement -density $::env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1
source [file dirname [info script]]/scan_stitch.tcl

# The scan ports had no loads when the pins were first placed, so every pin
# is placed again against the placed chains.
source [file dirname [info script]]/pins.tcl

# Repeaters at the partition crossings
# The lines of the west partitions and the rows of the east ones cross the
# neighbouring partition on M6 and M7, where no cell can stand. Each such
# net gets one strong buffer in the vertical channel beside its partition
# pin, and the long net across the partition is left to the router alone, so
# that repair does not drop repeaters into the channels around the
# partitions. They go in before timing-driven placement, which buffers long
# nets too.
set dbu [$block getDbUnitsPerMicron]

# Free sites for the repeaters
# The partitions' line and row pins crowd about 60 um of each channel edge.
# Legalized among the cells of the first placement, their repeaters spilled
# into the horizontal channel, so each one takes a free site of its own in
# the rows nearest its place, between the fixed cells and the repeaters
# placed before it, and is held there.
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc hold_on_free_site {inst x y low high} {
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  set low [expr {round($low * $::dbu)}]
  set high [expr {round($high * $::dbu)}]
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $low || [$box xMin] >= $high} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} continue
    set pitch [[$row getSite] getWidth]
    set used [lsort -integer -index 0 [expr {[dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {}}]]
    set start [expr {max([$box xMin], $low)}]
    set stop [expr {min([$box xMax], $high)}]
    set free {}
    foreach span [concat $used [list [list $stop $stop]]] {
      lassign $span span_low span_high
      set site_x [expr {[$box xMin] + (($start - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
      if {$site_x + $width <= min($span_low, $stop)} {
        set near [expr {min(max($x, $site_x), min($span_low, $stop) - $width)}]
        set near [expr {[$box xMin] + (($near - [$box xMin]) / $pitch) * $pitch}]
        lappend free $near
      }
      set start [expr {max($start, $span_high)}]
    }
    foreach site_x $free {
      set cost [expr {$distance + abs($site_x - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $site_x [$box yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best cost site_x site_y orient
  # A cell that timing-driven placement held is moved all the same.
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $site_y [list $site_x [expr {$site_x + $width}]]
}

set west_column [[$block findInst u_partition_0] getBBox]
set east_column [[$block findInst u_partition_1] getBBox]
set channel_x [expr {([$west_column xMax] + [$east_column xMin]) / 2.0 / $dbu}]
set crossing_reach [expr {([$east_column xMax] - [$east_column xMin]) / 2.0 / $dbu}]
set channel_low [expr {[$west_column xMax] / double($dbu)}]
set channel_high [expr {[$east_column xMin] / double($dbu)}]
set east_strip_edge [expr {[$east_column xMax] / double($dbu)}]
set west_strip_edge [expr {[$west_column xMin] / double($dbu)}]
set edge_reach 8.0
proc hold_at_strip {inst x y} {
  if {$x > $::channel_high} {
    hold_on_free_site $inst $x $y $x [expr {$x + $::edge_reach}]
  } else {
    hold_on_free_site $inst $x $y [expr {$x - $::edge_reach}] $x
  }
}
set crossing_nets {}
set far_buffers 0
# The crossings' repeaters keep their cells through repair (they are
# dont_touch), so their threshold voltage is a setting of the speed grade:
# LVT in release 1.0, SLVT at 1.25 GHz, where the partitions' line outputs
# into the skid entries' clock gates missed by 11 ps after the ECO with LVT
# repeaters.
set crossing_vt $::env(TOP_CROSSING_VT)
if {$crossing_vt ni {L SL}} {
  error "place: TOP_CROSSING_VT is '$crossing_vt', not L or SL"
}
# The far repeaters of the partition ports named in TOP_CROSSING_STRONG (a
# comma-separated list of port names, for each speed grade) are BUFx16f, so
# that a crossing with many loads in the far strip drives them with no
# buffer after it.
set strong_ports [split $::env(TOP_CROSSING_STRONG) ,]
set strong_crossings 0
foreach name {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
  set partition [$block findInst $name]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($x - $channel_x) > $::env(TOP_CHANNEL)} continue
    set far 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $partition} continue
      lassign [[$other getInst] getLocation] other_x
      if {abs($other_x / double($dbu) - $x) > $crossing_reach} {
        set far 1
      }
    }
    if {!$far} continue
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$crossing_vt -net [get_nets [$net getName]] \
        -location [list $channel_x $y] -buffer_name crossing -net_name crossing_net]
      set long_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
      hold_on_free_site [$block findInst [get_full_name $buffer]] $channel_x $y $channel_low $channel_high

      # Every output crossing gets a second buffer where it reaches the far
      # strip, so the wire across the partition ends on one input pin. Left
      # to end on the four skid entries of a line bit, wherever in the strip
      # they stood, the wires of the west partitions' lines ran up to 440 um
      # and reached 0.85 ns of slew.
      set loads [get_pins -of_objects [get_nets [$long_net getName]] -filter "direction == input"]
      set load_x 0.0
      foreach load $loads {
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] inst_x
        set load_x [expr {$load_x + $inst_x / double($dbu) / [llength $loads]}]
      }
      set far_x [expr {$load_x > $channel_x ? $east_strip_edge : $west_strip_edge}]
      set far_cell BUFx6f_ASAP7_75t_$crossing_vt
      if {[regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}] in $strong_ports} {
        set far_cell BUFx16f_ASAP7_75t_$crossing_vt
        incr strong_crossings
      }
      set far [insert_buffer -buffer_cell $far_cell -load_pins $loads \
        -location [list $far_x $y] -buffer_name crossing_far -net_name crossing_far_net]
      set_dont_touch [get_cells [get_full_name $far]]
      hold_at_strip [$block findInst [get_full_name $far]] $far_x $y
      incr far_buffers
    } else {
      set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$crossing_vt -load_pins $pin \
        -location [list $channel_x $y] -buffer_name crossing -net_name crossing_net]
      set long_net [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
      hold_on_free_site [$block findInst [get_full_name $buffer]] $channel_x $y $channel_low $channel_high
    }
    set_dont_touch [get_cells [get_full_name $buffer]]
    set_dont_touch [get_nets [$long_net getName]]
    lappend crossing_nets [$long_net getName]
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match crossing* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
puts "placement: [llength $crossing_nets] partition crossings, each with a repeater in the vertical channel"
puts "placement: $far_buffers crossings with a second repeater at the far strip"
if {[llength $strong_ports]} {
  puts "placement: $strong_crossings crossings of [join $strong_ports {, }] with a BUFx16f far repeater"
}

# The clock gates' early clock
# A clock gate's check takes its own clock, which reaches the gate ahead of
# its registers by the depth of the tree below it: 75 to 245 ps on the
# 1.25 GHz grade's routed top, about 80 ps and 0.26 ps more for each register
# that the gate drives. With ideal clocks, placement would give a gate's
# enable the whole period, and the enables of the skid entries and the line
# gate, with no slack once the tree was built, were placed as if they had
# 200 ps in hand. Where the speed grade sets TOP_GATE_EARLY (base and per
# register, in ps), each gate's clock pin takes that much latency ahead of
# the ideal clock, so that timing-driven placement and its repair see the
# enable's budget. The tree stage and those after it time the built tree.
set gates_early 0
if {$::env(TOP_GATE_EARLY) ne ""} {
  lassign [split $::env(TOP_GATE_EARLY) ,] early_base early_per_register
  # The registers behind a gate keep the ideal clock.
  set_clock_latency 0 [all_registers -clock_pins]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    set registers [expr {[llength [get_pins -of_objects $gated]] - 1}]
    set early [expr {$early_base + $early_per_register * $registers}]
    set_clock_latency [expr {-$early}] [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    incr gates_early
  }
  puts "placement: $gates_early clock gates clocked early by $early_base ps and $early_per_register ps a register"
}

# Placement
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# The port registers spread along their edges as the strips fill, so the
# pins are placed once more against where the registers stand, and the cells
# settle around them again.
source [file dirname [info script]]/pins.tcl
global_placement -timing_driven -routability_driven -incremental -density $::env(TOP_PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# Reset gates at their pins
# row_ready and line_valid leave through gates with the raw core_rst_n and
# with the port's own reset synchronizer, whose path has one period less the
# output delay. The gates between the port and the reset stand beside the
# pin, with the synchronizer's two flops, so the reset's wire ends there and
# the register behind the gates has the rest of its cycle to reach them.
set die [$block getDieArea]
set reset_net [$block findNet core_rst_n]

# The driver of a net
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# The buffers and inverters from core_rst_n to a net, nearest the net first,
# and the pin of the last one on core_rst_n; empty where the net does not
# come from core_rst_n through buffers and inverters alone.
proc reset_path {net} {
  set insts {}
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return {}
    }
    set input [$driver findITerm A]
    lappend insts $driver
    if {"core_rst_n" in [lmap port [[$input getNet] getBTerms] { $port getName }]} {
      lappend insts $input
      return $insts
    }
    set net [$input getNet]
  }
  return {}
}

# The cells from a net back to the gate that takes core_rst_n, nearest the
# port first, through at most three gates; the last element is that gate's
# input from the reset.
proc reset_chain {net depth} {
  set passed {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver isBlock]} { return {} }
    if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      lappend passed $driver
      set net [[$driver findITerm A] getNet]
      continue
    }
    break
  }
  set chain [reset_gates_from $driver $depth]
  if {[llength $chain] == 0} { return {} }
  return [concat $passed $chain]
}

proc reset_gates_from {driver depth} {
  if {[[$driver getMaster] isSequential]} { return {} }
  foreach term [$driver getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    if {"core_rst_n" in [lmap port [[$term getNet] getBTerms] { $port getName }]} {
      return [list $driver $term]
    }
    set path [reset_path [$term getNet]]
    if {[llength $path] > 0} {
      return [list $driver $term]
    }
  }
  if {$depth >= 3} { return {} }
  foreach term [$driver getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set chain [reset_chain [$term getNet] [expr {$depth + 1}]]
    if {[llength $chain] > 0} {
      return [concat [list $driver] $chain]
    }
  }
  return {}
}

set reset_gates {}
set reset_nears {}
foreach port {row_ready line_valid} unit {u_ingress u_merge} {
  set bterm [$block findBTerm $port]
  set chain [reset_chain [$bterm getNet] 0]
  if {[llength $chain] == 0} {
    error "no gate with core_rst_n behind $port"
  }
  set gates [lrange $chain 0 end-1]

  # The gate's reset input is taken off the buffers and inverters that
  # placement put between it and the pin, which also serve other loads and
  # stood far from the port, and joins core_rst_n itself, through one inverter
  # of its own beside the gate where the path inverted.
  set reset_term [lindex $chain end]
  set inverted 0
  foreach inst [lrange [reset_path [$reset_term getNet]] 0 end-1] {
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
  }
  set old_net [$reset_term getNet]
  $reset_term disconnect
  if {$inverted} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] reset_invert_$port]
    set inverted_net [odb::dbNet_create $block reset_invert_${port}_net]
    [$inverter findITerm Y] connect $inverted_net
    $reset_term connect $inverted_net
    [$inverter findITerm A] connect $reset_net
    lappend gates $inverter
    set reset_term [$inverter findITerm A]
  } else {
    $reset_term connect $reset_net
  }
  # Buffers and inverters left without a load go.
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  set load_terms [list $reset_term]
  set flops {}
  foreach stage {stage1 stage2} {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match "$unit.u_port_reset_sync.$stage*" [$inst getName]]} {
        lappend flops $inst
        lappend load_terms [$inst findITerm RESETN]
        incr found
      }
    }
    if {$found != 1} {
      error "placement: $found flops for $unit.u_port_reset_sync.$stage"
    }
  }
  # The synchronizer's clear pins join core_rst_n itself before the repeaters.
  foreach term [lrange $load_terms 1 end] {
    if {[$term getNet] ne $reset_net} {
      $term disconnect
      $term connect $reset_net
    }
  }
  set load_names [lmap term $load_terms { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]

  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[[lindex $gates 0] getMaster] getWidth]
  if {[$box xMin] <= [$die xMin]} {
    set gate_x [expr {([$die xMin] + round(1.0 * $dbu)) / double($dbu)}]
  } else {
    set gate_x [expr {([$die xMax] - $width - round(1.0 * $dbu)) / double($dbu)}]
  }
  set gate_y [expr {$pin_y / double($dbu)}]
  set reach_low [expr {$gate_x - $edge_reach}]
  set reach_high [expr {$gate_x + $edge_reach}]
  lappend reset_gates {*}$gates

  # The reset reaches the gates like a crossing: a strong buffer under the
  # north pins, the wire over the partition, and a second buffer where the
  # strip begins.
  set strip_x [expr {$gate_x < [$die xMax] / 2.0 / $dbu ? $west_strip_edge : $east_strip_edge}]
  set far [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $load_names] \
    -location [list $strip_x $gate_y] -buffer_name reset_far -net_name reset_far_net]
  set near [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [get_full_name $far]/A] \
    -location [list $channel_x $gate_y] -buffer_name reset_near -net_name reset_near_net]
  set long_net [[[$block findInst [get_full_name $near]] findITerm Y] getNet]
  set_dont_touch [get_nets [$long_net getName]]
  hold_at_strip [$block findInst [get_full_name $far]] $strip_x $gate_y
  hold_on_free_site [$block findInst [get_full_name $near]] $channel_x $gate_y $channel_low $channel_high
  # The synchronizer's last flop also clears the unit's port logic, hundreds
  # of loads that repair buffers, and the port gate's input came at the end
  # of those repeaters (44 ps short at the tree stage). That input gets the
  # flop's output through a cell of its own beside the gate, and the other
  # loads go behind a buffer.
  set sync_flop [lindex $flops end]
  set sync_net ""
  foreach term [$sync_flop getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set sync_net [$term getNet]
    }
  }
  set sync_load ""
  foreach gate $gates {
    foreach term [$gate getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set net [$term getNet]
      set inverted 0
      for {set depth 0} {$depth < 16 && $net ne $sync_net} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        if {[string match INV* [[$driver getMaster] getName]]} {
          set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$net eq $sync_net && $sync_load eq ""} {
        set sync_load $term
        set sync_inverted $inverted
      }
    }
  }
  if {$sync_net eq "" || $sync_load eq ""} {
    error "placement: no path from $unit.u_port_reset_sync to the gates of $port"
  }
  set old_net [$sync_load getNet]
  $sync_load disconnect
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  set private {}
  set loads {}
  foreach term [$sync_net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads]} {
    set fanout [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] reset_sync_fanout_$port]
    set fanout_net [odb::dbNet_create $block reset_sync_fanout_${port}_net]
    [$fanout findITerm Y] connect $fanout_net
    foreach term $loads {
      $term disconnect
      $term connect $fanout_net
    }
    [$fanout findITerm A] connect $sync_net
    lappend private $fanout
  }
  if {$sync_inverted} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] reset_sync_invert_$port]
    set private_net [odb::dbNet_create $block reset_sync_invert_${port}_net]
    [$inverter findITerm A] connect $sync_net
    [$inverter findITerm Y] connect $private_net
    $sync_load connect $private_net
    lappend private $inverter
  } else {
    $sync_load connect $sync_net
  }
  lappend gates {*}$private
  lappend reset_gates {*}$private

  foreach inst [lsort -unique [concat $gates $flops]] {
    hold_on_free_site $inst $gate_x $gate_y $reach_low $reach_high
  }
  lappend reset_nears [get_full_name $near]
}

# The reset pin feeds two buffers beside it and nothing else: one for the two
# port repeaters, one for the synchronizer and the logic that reads the
# ports. Repair may buffer the second net, but neither the pin's net nor the
# first, so that the ports' reset never waits behind the logic's repeaters.
set pin_box [[$block findBTerm core_rst_n] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$pin_box yMin] / double($dbu)}]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
proc reset_buffer {name} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm Y] connect $net
  return $inst
}
set root [reset_buffer reset_root]
set inner [reset_buffer reset_inner]
foreach near $reset_nears {
  set term [[$block findInst $near] findITerm A]
  $term disconnect
  $term connect [[$root findITerm Y] getNet]
}
set inner_loads 0
foreach term [$reset_net getITerms] {
  $term disconnect
  $term connect [[$inner findITerm Y] getNet]
  incr inner_loads
}
foreach buffer [list $root $inner] {
  [$buffer findITerm A] connect $reset_net
  hold_on_free_site $buffer $root_x $root_y $channel_low $channel_high
}
set_dont_touch [get_nets [list core_rst_n reset_root_net]]
detailed_placement
foreach gate $reset_gates {
  $gate setPlacementStatus FIRM
}
puts "placement: reset gates [lmap gate $reset_gates { $gate getName }] beside their pins with the ports' synchronizers, two repeaters each, and $inner_loads other loads behind a buffer of their own"

# The unit regions have served global placement. Repair buffers join no
# region, so the regions go before repair and legalization.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Setup repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set report_dir [file dirname $::env(TOP_PLACED_DB)]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt
report_design_area
puts [format "timing: placed at %s, worst setup slack %.1f ps, total %.1f ps" $::env(CORNER) \
  [worst_slack -max] [total_negative_slack -max]]

write_db $::env(TOP_PLACED_DB)
write_def $::env(TOP_PLACED_DEF)

# gbs_top clock trees: core clock trunk, register trees, balance to the
# partitions' arrival, then repair with the trees built

source [file dirname [info script]]/corner_libs.tcl
read_db $::env(TOP_PLACED_DB)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [file dirname $::env(TOP_CTS_DB)]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A clock buffer at a place in microns, driven from a net, driving a new net.
# The net is not named after the instance, since a parasitics file would then
# read its inner nodes as the instance's pins.
proc add_clock_buffer {name cell x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_output]
  $output setSigType CLOCK
  connect_pin [$inst findITerm A] $input
  connect_pin [$inst findITerm Y] $output
  return $output
}

# Floorplan landmarks
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
foreach name $partitions {
  set box($name) [[$block findInst $name] getBBox]
}
set die [$block getDieArea]
set die_right [um [$die xMax]]
set channel_x [um [expr {([$box(u_partition_0) xMax] + [$box(u_partition_1) xMin]) / 2}]]
set channel_y [um [expr {([$box(u_partition_2) yMax] + [$box(u_partition_0) yMin]) / 2}]]
set west_strip_x [expr {[um [$box(u_partition_0) xMin]] / 2}]
set east_strip_x [expr {([um [$box(u_partition_1) xMax]] + $die_right) / 2}]
lassign [centre [[[$block findInst u_partition_0] findITerm core_clk] getBBox]] west_pin_x
lassign [centre [[[$block findInst u_partition_1] findITerm core_clk] getBBox]] east_pin_x

# Core clock sinks
# The partitions' clock pins get taps of their own. Clock gates and registers
# are shared among the taps of the trunk, the SRAMs' clock gates on taps of
# their own: each SRAM port is clocked through a clock gate of its own in the
# memory wrappers, whose sinks arrive a gate and a buffer after the gate.
proc drives_macro {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

set core_clock_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
set sram_gates {}
set sram_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$core_clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "gbs_partition"} {
    dict set partition_pins [[$iterm getInst] getName] $iterm
  } elseif {[string match ICG* [$master getName]] && [drives_macro [$iterm getInst]] ne ""} {
    lappend sram_gates [$iterm getInst]
    lappend sram_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
# An SRAM clock pin loads 25 fF, far more than a clock gate drives with a
# sharp edge, so each gate drives its pin through a buffer of its own, and
# gate and buffer stand beside the pin.
foreach gate $sram_gates {
  set macro_pin [drives_macro $gate]
  lassign [centre [$macro_pin getBBox]] pin_x pin_y
  $gate setLocation [expr {round(($pin_x - 3.0) * $dbu)}] [expr {round($pin_y * $dbu)}]
  $gate setPlacementStatus PLACED
  set buffer clock_sram_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  set output [add_clock_buffer $buffer BUFx12f_ASAP7_75t_L $pin_x $pin_y [[$gate findITerm GCLK] getNet]]
  $macro_pin disconnect
  $macro_pin connect $output
}

# Core clock trunk
# From the north pin the trunk runs down the vertical channel to the crossing
# of the channels, then west and east along the horizontal channel. It passes
# the partitions' clock pins, which face that channel, and ends at the middle
# of each strip. No stretch is longer than about 100 um.
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_nodes {}
proc trunk_node {name x y input {cell ""}} {
  if {$cell eq ""} {
    set cell $::trunk_cell
  }
  set net [add_clock_buffer clock_trunk_$name $cell $x $y $input]
  dict set ::trunk_nodes $name [list $x $y $net]
  return $net
}

set channel_top [um [$box(u_partition_0) yMax]]
set root [trunk_node root $channel_x [expr {$channel_top - 2.0}] $core_clock_net]
set north [trunk_node north $channel_x [expr {($channel_top + $channel_y) / 2}] $root]
set crossing [trunk_node crossing $channel_x $channel_y $north BUFx16f_ASAP7_75t_L]

set west_pins [trunk_node west_pins $west_pin_x $channel_y $crossing]
set west_half [trunk_node west_half [expr {($west_pin_x + $west_strip_x) / 2}] $channel_y $west_pins]
trunk_node west_strip $west_strip_x $channel_y $west_half

set east_pins [trunk_node east_pins $east_pin_x $channel_y $crossing]
set east_half [trunk_node east_half [expr {($east_pin_x + $east_strip_x) / 2}] $channel_y $east_pins]
trunk_node east_strip $east_strip_x $channel_y $east_half

# Partition taps
# One buffer beside each clock pin, so that every partition's arrival can be
# trimmed on its own.
set tap_cell BUFx6f_ASAP7_75t_L
set partition_taps {}
set partition_nodes {}
foreach name $partitions {
  set iterm [dict get $partition_pins $name]
  lassign [centre [$iterm getBBox]] x y
  set node [expr {$x < $channel_x ? "west_pins" : "east_pins"}]
  set offset [expr {$y > $channel_y ? -2.0 : 2.0}]
  set net [add_clock_buffer clock_tap_$name $tap_cell $x [expr {$y + $offset}] [lindex [dict get $trunk_nodes $node] 2]]
  connect_pin $iterm $net
  dict set partition_taps $name [$block findInst clock_tap_$name]
  dict set partition_nodes $name $node
}

# Register and gate taps
# Every register and clock gate joins the nearest node of the trunk. A node
# drives its registers through one tap buffer and its clock gates through
# another, so that the free-running and the gated registers can be brought to
# the same arrival separately.
proc nearest_node {iterm} {
  lassign [centre [[$iterm getInst] getBBox]] x y
  set best ""
  set best_distance 1e9
  dict for {name node} $::trunk_nodes {
    lassign $node node_x node_y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

set register_taps {}
set gate_taps {}
set sram_taps {}
set gate_nodes {}
set sram_nodes {}
foreach {kind pins cell} [list register $register_pins BUFx12f_ASAP7_75t_L gate $gate_pins BUFx6f_ASAP7_75t_L \
    sram $sram_pins BUFx6f_ASAP7_75t_L] {
  set members {}
  foreach iterm $pins {
    dict lappend members [nearest_node $iterm] $iterm
  }
  dict for {node iterms} $members {
    lassign [dict get $trunk_nodes $node] x y input
    set offset [dict get {register -1.5 gate 1.5 sram 3.0} $kind]
    set net [add_clock_buffer clock_${kind}_$node $cell [expr {$x + 1.0}] [expr {$y + $offset}] $input]
    foreach iterm $iterms {
      connect_pin $iterm $net
      if {$kind ne "register"} {
        dict set ${kind}_nodes [[$iterm getInst] getName] $node
      }
    }
    dict set ${kind}_taps $node $net
    puts [format "timing: clock tap %s of node %s drives %d pins" $kind $node [llength $iterms]]
  }
}

# Fabric clock taps
# The fabric clock's free-running registers and its clock gates hang on taps
# of their own beside its pin. The gated registers sit a clock gate and a
# tree deeper, about 107 ps later, and port registers of both kinds face the
# AHB-Lite budget, so the free-running ones are delayed to the gated ones'
# arrival once the trees are built.
set fab_clock_net [[$block findBTerm fab_clk] getNet]
lassign [centre [[$block findBTerm fab_clk] getBBox]] fab_x fab_y
set fab_sinks {}
foreach iterm [$fab_clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend fab_sinks $iterm
  }
}
set fab_root_net [add_clock_buffer clock_fab_root BUFx12f_ASAP7_75t_L $fab_x [expr {$fab_y - 2.0}] $fab_clock_net]
set fab_register_net [add_clock_buffer clock_fab_registers BUFx12f_ASAP7_75t_L $fab_x [expr {$fab_y - 4.0}] \
  $fab_root_net]
set fab_gate_net [add_clock_buffer clock_fab_gates BUFx6f_ASAP7_75t_L [expr {$fab_x + 2.0}] [expr {$fab_y - 4.0}] \
  $fab_root_net]
set fab_gates {}
foreach iterm $fab_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend fab_gates $inst
    connect_pin $iterm $fab_gate_net
  } else {
    connect_pin $iterm $fab_register_net
  }
}
puts "timing: fabric clock taps drive [llength $fab_gates] clock gates and [llength [$fab_register_net getITerms]] pins"

# Trunk buffers and taps stay as drawn.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Register trees
# The tree builder grows a tree below every register tap, below every clock
# gate and from the fabric clock pin. The trunk above is left as it is.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set tree_nets [concat [dict values $register_taps] [dict values $gate_taps] [dict values $sram_taps] $gated_nets \
  $fab_register_net $fab_gate_net]
set tree_net_names [lmap net $tree_nets { $net getName }]
# TREE_OPTIONS carries the router's own options of the tree builder, such as
# its skew bound, from the tool layer.
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : {}}]
clock_tree_synthesis -clk_nets $tree_net_names -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$tree_options
set_propagated_clock [all_clocks]

# Sinks behind a net: the clock pins that the net reaches through buffers
# and inverters only, short of clock gates.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}
proc tree_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Balance
# Every group of sinks is brought to the stated mean arrival at SS, without
# derates: the partitions' registers by the arrival at their pin plus the
# middle of the view's clock tree path, the free-running registers of each
# tap, the registers of each clock gate and the SRAM pin behind each SRAM
# clock gate. Delay goes as far up the trunk as every group below can take
# it, so that registers far apart still share most of their clock path and
# lose little to derates. What is left is made up ahead of each tap buffer or
# clock gate.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

source [file dirname [info script]]/partition_tree.tcl
set partition_tree [partition_clock_tree_path $::env(PARTITION_VIEWS)/gbs_partition_SS.lib]

proc arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# {name {mean least greatest count node input}} of every group
proc measure_groups {} {
  estimate_parasitics -placement
  set groups {}
  lassign $::partition_tree slews least greatest
  dict for {name node} $::partition_nodes {
    set pin [get_pins $name/core_clk]
    set at [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set low [expr {$at + [interpolate $slews $least $slew]}]
    set high [expr {$at + [interpolate $slews $greatest $slew]}]
    set tap [dict get $::partition_taps $name]
    dict set groups $name [list [expr {($low + $high) / 2}] $low $high 1 $node [$tap findITerm A]]
  }
  set roots {}
  dict for {node net} $::register_taps {
    set tap [$::block findInst clock_register_$node]
    lappend roots tap_$node $node $net [$tap findITerm A]
  }
  dict for {name node} $::gate_nodes {
    set gate [$::block findInst $name]
    lappend roots $name $node [[$gate findITerm GCLK] getNet] [$gate findITerm CLK]
  }
  dict for {name node} $::sram_nodes {
    set gate [$::block findInst $name]
    lappend roots $name $node [[$gate findITerm GCLK] getNet] [$gate findITerm CLK]
  }
  foreach {name node net input} $roots {
    set sinks [tree_below $net]
    if {![llength $sinks]} continue
    set arrivals [lmap iterm $sinks { arrival [$iterm getInst] [[$iterm getMTerm] getName] }]
    foreach iterm $sinks {
      if {[dict exists $::output_registers [[$iterm getInst] getName]]} {
        dict set ::output_groups $name 1
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set groups $name [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [llength $arrivals] $node $input]
  }
  return $groups
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Delay buffers ahead of a pin; each round learns their delay at every place.
set pad_delay {}
set pad_names {}
proc add_pads {point iterm stages cell} {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  lassign [centre [$inst getBBox]] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set pad [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name clock_pad -net_name clock_pad_net \
      -location [list [expr {$x - 1.0}] $y]]
    dict lappend ::pad_names $point [get_full_name $pad]
  }
}
proc stages_for {point need {bias 0.3}} {
  if {![dict exists $::pad_delay $point]} {
    return [expr {max(0, int(floor(0.6 * $need / 20.0 + $bias)))}]
  }
  set ratio [expr {$need / [dict get $::pad_delay $point]}]
  return [expr {$ratio >= 0 ? int(floor($ratio + $bias)) : int(ceil($ratio - $bias))}]
}

# A stage's delay counts from the driver ahead of it, so that the wire to a
# buffer that legalizing moved away is counted too.
proc learn_pad_delays {} {
  dict for {point names} $::pad_names {
    set delays {}
    foreach name $names {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} continue
      set driver [driver_of [[$inst findITerm A] getNet]]
      set output [lindex [lmap iterm [$driver getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm getMTerm
      }] 0]
      lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] -
        [get_property [get_pins [$driver getName]/[$output getName]] arrival_max_rise]}]
    }
    if {[llength $delays]} {
      dict set ::pad_delay $point [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
  }
}

# A group that came out late loses its last delay buffers again.
proc remove_pads {point stages} {
  set names [dict get $::pad_names $point]
  set gone [lrange $names end-[expr {$stages - 1}] end]
  remove_buffers [get_cells $gone]
  dict set ::pad_names $point [lrange $names 0 end-$stages]
}

# Delay buffers ahead of a pin for what a group lacks, or removed again for
# what it has too much. A buffer goes in once the need reaches 1 - bias of a
# buffer's delay. Returns the buffers added or removed.
proc pad_toward {point iterm need {bias 0.3}} {
  set stages [stages_for $point $need $bias]
  if {$stages > 0} {
    add_pads $point $iterm $stages BUFx2_ASAP7_75t_L
    return $stages
  }
  if {$stages < 0 && [dict exists $::pad_names $point]} {
    set stages [expr {min(-$stages, [llength [dict get $::pad_names $point]])}]
    remove_pads $point $stages
    return $stages
  }
  return 0
}

set node_parent {north root crossing north west_pins crossing west_half west_pins west_strip west_half
  east_pins crossing east_half east_pins east_strip east_half}
proc above {node} {
  set chain {}
  while {$node ne "root"} {
    lappend chain $node
    set node [dict get $::node_parent $node]
  }
  return $chain
}

# The target is a stated mean arrival at SS (TOP_CLOCK_TARGET, in ps), so
# that a small change of placement does not move the whole tree. Delay can
# only be added, so every group must come out of the tree builder earlier.
set output_registers {}
set output_groups {}
set groups [measure_groups]
set latest [lindex [lsort -real -decreasing -stride 2 -index {1 0} $groups] 0]
set target $::env(TOP_CLOCK_TARGET)
puts [format "timing: clock balance target %.1f ps, the latest group %s at %.1f ps" $target $latest \
  [lindex [dict get $groups $latest] 0]]
if {[lindex [dict get $groups $latest] 0] > $target} {
  puts "Error: the group $latest arrives after the stated clock target"
  exit 1
}

# Registers that drive an output port
# Their data crosses the strip to the east edge, and the port budget counts
# from the mean arrival with derates on both clock paths, so they come a
# little early on purpose. Scan outputs end chains and are left out.
set output_lead 15.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* [$bterm getName]]} continue
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [$driver findITerm CLK] ne "NULL"} {
    dict set output_registers [$driver getName] 1
  }
}
puts "timing: [dict size $output_registers] registers drive output ports"
proc group_target {name} {
  if {[dict exists $::output_groups $name]} {
    return [expr {$::target - $::output_lead}]
  }
  return $::target
}

# Two rounds put delay on the trunk, up to eight more make up the rest at
# the groups, each with the delay that the buffers at that place were seen
# to add.
set pads 0
for {set round 1} {$round <= 10} {incr round} {
  set groups [measure_groups]
  learn_pad_delays
  set added 0

  # trunk, top down
  set inserted {}
  dict for {node parent} $node_parent {
    set stages 0
    if {$round <= 2} {
      set need 1e9
      dict for {name group} $groups {
        if {$node in [above [lindex $group 4]]} {
          set need [expr {min($need, [group_target $name] - [lindex $group 0])}]
        }
      }
      foreach upper [lrange [above $node] 1 end] {
        set need [expr {$need - [dict get $inserted $upper]}]
      }
      set stages [expr {max(0, [stages_for $node $need])}]
      add_pads $node [[$block findInst clock_trunk_$node] findITerm A] $stages BUFx4f_ASAP7_75t_L
    }
    dict set inserted $node [expr {$stages * ([dict exists $pad_delay $node] ? [dict get $pad_delay $node] : 20.0)}]
    incr added $stages
  }

  # groups
  if {$round > 2} {
    dict for {name group} $groups {
      lassign $group mean least greatest count node input
      incr added [pad_toward $name $input [expr {[group_target $name] - $mean}]]
    }
  }
  set means [lmap {name group} $groups { lindex $group 0 }]
  puts [format "timing: clock balance round %d, group means %.1f to %.1f ps, %d delay buffers added or removed" $round \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $added]
  incr pads $added
  if {$added > 0} {
    detailed_placement
  } elseif {$round > 2} {
    break
  }
}

# Partition trim
# Each partition spreads its own sinks over about 90 ps, so the four must
# reach their clock pins within a few picoseconds of each other for the
# whole tree to stay inside its skew. The group balance above can leave a
# partition most of a delay buffer early (18 ps in one layout), so an early
# partition gets one more buffer while it is over half a buffer's delay
# ahead of the latest.
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  learn_pad_delays
  set pin_arrivals [dict create]
  dict for {name node} $partition_nodes {
    dict set pin_arrivals $name [get_property [get_pins $name/core_clk] arrival_max_rise]
  }
  set latest_pin [tcl::mathfunc::max {*}[dict values $pin_arrivals]]
  set added 0
  dict for {name at} $pin_arrivals {
    incr added [pad_toward $name [[dict get $partition_taps $name] findITerm A] [expr {$latest_pin - $at}] 0.5]
  }
  puts [format "timing: partition trim round %d, clock pins %.1f to %.1f ps, %d delay buffers added" $round \
    [tcl::mathfunc::min {*}[dict values $pin_arrivals]] $latest_pin $added]
  incr pads $added
  if {$added == 0} break
  detailed_placement
}

# Fabric clock balance
proc mean_arrival {sinks} {
  set arrivals [lmap iterm $sinks { arrival [$iterm getInst] [[$iterm getMTerm] getName] }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set fab_gated_sinks {}
foreach gate $fab_gates {
  lappend fab_gated_sinks {*}[tree_below [[$gate findITerm GCLK] getNet]]
}
for {set round 1} {$round <= 6 && [llength $fab_gated_sinks]} {incr round} {
  estimate_parasitics -placement
  learn_pad_delays
  set free_mean [mean_arrival [tree_below $fab_register_net]]
  set gated_mean [mean_arrival $fab_gated_sinks]
  set tap_input [[$block findInst clock_fab_registers] findITerm A]
  set stages [pad_toward fab_registers $tap_input [expr {$gated_mean - $free_mean}]]
  puts [format "timing: fabric clock round %d, free-running %.1f ps, gated %.1f ps, %d delay buffers added or removed" \
    $round $free_mean $gated_mean $stages]
  incr pads $stages
  if {$stages == 0} break
  detailed_placement
}

# Report of the groups
set report [open $report_dir/4_cts_clock_groups.rpt w]
puts $report [format "%-52s %8s %8s %8s %6s" group mean least greatest sinks]
set groups [measure_groups]
dict for {name group} $groups {
  lassign $group mean least greatest count
  puts $report [format "%-52s %8.1f %8.1f %8.1f %6d" $name $mean $least $greatest $count]
}
close $report
set lows [lmap {name group} $groups { lindex $group 1 }]
set highs [lmap {name group} $groups { lindex $group 2 }]
set trunk_arrivals [lmap name $partitions { get_property [get_pins $name/core_clk] arrival_max_rise }]
puts [format "timing: clock at the partition pins %.1f to %.1f ps, sinks %.1f to %.1f ps, skew %.1f ps, %d delay buffers" \
  [tcl::mathfunc::min {*}$trunk_arrivals] [tcl::mathfunc::max {*}$trunk_arrivals] \
  [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
  [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}] $pads]

# Trunk wires
# The trunk runs up to 100 um between buffers through the busiest channels,
# so its nets are routed at twice the width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_drivers {}
foreach node [dict keys $node_parent] {
  if {[dict exists $pad_names $node]} {
    lappend trunk_drivers {*}[dict get $pad_names $node]
  }
}
assign_ndr -ndr clock_trunk -net core_clk
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_trunk_* $name] || ($name in $trunk_drivers)} {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  }
}

# The trees are final: repair leaves every clock buffer, the SRAM clock
# gates and every clock net alone.
foreach inst [$block getInsts] {
  if {![is_repeater $inst]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL" && [get_property [get_pins [$inst getName]/Y] is_clock]} {
    $inst setDoNotTouch 1
  }
}
foreach gate $sram_gates {
  $gate setDoNotTouch 1
}

# Repair with the trees built
# The constraints are read again so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/4_cts_hold_before_repair.rpt
puts [format "timing: before repair, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [worst_slack -max] [worst_slack -min]]
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/4_cts_hold.rpt
report_clock_latency -digits 1 > $report_dir/4_cts_latency.rpt
report_design_area
puts [format "timing: after the tree, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $::env(TOP_CTS_DB)
write_def [file rootname $::env(TOP_CTS_DB)].def

# Core clock insertion delay and skew over every sink of the routed top

# The partitions are timed flat from their own netlist and parasitics, one
# copy at each instance, when both are given. Otherwise each partition counts
# by its timing view: the arrival at its clock pin plus the view's least and
# greatest clock tree path.
set flat [expr {[info exists ::env(PARTITION_NETLIST)] && [info exists ::env(PARTITION_SPEF)]}]
set views $::env(PARTITION_VIEWS)
if {$flat} {
  unset ::env(PARTITION_VIEWS)
}
# The specification states its insertion and skew limits at SS, so other
# corners are reported for the chip's balance and not judged.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set judged [expr {$corner eq "SS"}]
set ::env(CORNER) $corner
unset -nocomplain ::env(CORNERS)
source [file dirname [info script]]/../flow/top/corner_libs.tcl
source [file dirname [info script]]/../flow/top/partition_tree.tcl

if {$flat} {
  read_verilog $::env(PARTITION_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design gbs_top
read_spef $::env(TOP_SPEF)
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
if {$flat} {
  foreach name $partitions {
    read_spef -path $name $::env(PARTITION_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]

# Sinks: edge-triggered registers and SRAM clock pins on core_clk, as
# {name level least greatest}.
set sinks {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set level top
  foreach partition $partitions {
    if {[string first $partition/ $name] == 0} {
      set level $partition
    }
  }
  if {!$flat && $level ne "top"} continue
  set arrival [get_property $pin arrival_max_rise]
  lappend sinks [list $name $level $arrival $arrival]
}
if {!$flat} {
  lassign [partition_clock_tree_path $views/gbs_partition_$corner.lib] slews least greatest
  foreach partition $partitions {
    set pin [get_pins $partition/core_clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    lappend sinks [list $partition/core_clk $partition [expr {$arrival + [interpolate $slews $least $slew]}] \
      [expr {$arrival + [interpolate $slews $greatest $slew]}]]
  }
}

# Figures by level and over all sinks
set failures {}
set report [open $::env(REPORT) w]
puts $report "core clock insertion delay at $corner, no derates, partitions [expr {$flat ? "flat from their netlist and parasitics" : "by their timing view"}]"
puts $report [format "%-16s %8s %10s %10s %8s" level sinks "least ps" "latest ps" "skew ps"]
foreach level [concat top $partitions] {
  set members [lsearch -all -inline -index 1 $sinks $level]
  if {![llength $members]} {
    lappend failures "no sink of $level"
    continue
  }
  set low [tcl::mathfunc::min {*}[lmap sink $members { lindex $sink 2 }]]
  set high [tcl::mathfunc::max {*}[lmap sink $members { lindex $sink 3 }]]
  set pins [expr {$flat || $level eq "top" ? [llength $members] : "view"}]
  puts $report [format "%-16s %8s %10.1f %10.1f %8.1f" $level $pins $low $high [expr {$high - $low}]]
}
set low [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 2 }]]
set high [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 3 }]]
set skew [expr {$high - $low}]
puts $report [format "%-16s %8d %10.1f %10.1f %8.1f" all [llength $sinks] $low $high $skew]

puts $report "\nlatest sinks"
foreach sink [lrange [lsort -real -decreasing -index 3 $sinks] 0 9] {
  puts $report [format "  %8.1f  %s" [lindex $sink 3] [lindex $sink 0]]
}
puts $report "earliest sinks"
foreach sink [lrange [lsort -real -increasing -index 2 $sinks] 0 9] {
  puts $report [format "  %8.1f  %s" [lindex $sink 2] [lindex $sink 0]]
}

if {$judged && $high > $::env(INSERTION_LIMIT)} {
  lappend failures [format "insertion delay %.1f ps over %s ps" $high $::env(INSERTION_LIMIT)]
}
if {$judged && $skew > $::env(SKEW_LIMIT)} {
  lappend failures [format "skew %.1f ps over %s ps" $skew $::env(SKEW_LIMIT)]
}
if {[llength $failures]} {
  set verdict "FAIL: [join $failures {, }]"
} elseif {$judged} {
  set verdict PASS
} else {
  set verdict "not judged, limits apply at SS"
}
puts $report "\n$verdict"
close $report
puts [format "timing: core clock insertion at %s %.1f to %.1f ps, skew %.1f ps over %d sinks, %s" \
  $corner $low $high $skew [llength $sinks] $verdict]
if {[llength $failures]} {
  exit 1
}

# Setup and hold of the routed top at one corner, timed flat across the partitions

# Each partition copy is timed from the partition's own final netlist and
# parasitics, so no path stops at its timing view. One corner is loaded per
# session, because several corners in one session mix their clock latencies.
set corner $::env(CORNER)
unset -nocomplain ::env(PARTITION_VIEWS)
unset -nocomplain ::env(CORNERS)
source [file dirname [info script]]/../flow/top/corner_libs.tcl

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gbs_top
read_spef $::env(TOP_SPEF)
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
foreach name $partitions {
  read_spef -path $name $::env(PARTITION_SPEF)
}

# The SDC carries the sign-off derates: 5% on every cell and net, 10% on the
# SRAM macros, whose Liberty is typical only.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Endpoints and launching clock pins, split by level
proc level_of {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return partitions
    }
  }
  return top
}

set starts {top {} partitions {}}
foreach pin [all_registers -clock_pins] {
  dict lappend starts [level_of [get_full_name $pin]] $pin
}
set ends {top {} partitions {}}
foreach pin [all_registers -data_pins] {
  dict lappend ends [level_of [get_full_name $pin]] $pin
}
set boundary [get_pins -of_objects [get_cells $partitions]]

# {slack startpoint endpoint} of the worst path, or {} when no path is found
proc worst_path {delay args} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [$path_end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
    }
  }
  return $worst
}

# Register-to-register paths decide the verdict. The port budgets of the
# SDC count from the mean clock arrival of all registers loaded, which here
# takes in the partitions' own registers, about 20 ps later than the top's,
# so port paths are reported but judged by the top's sign-off.
set classes [list \
  all {} \
  registers [list -from [concat {*}[dict values $starts]] -to [concat {*}[dict values $ends]]] \
  inputs [list -from [all_inputs -no_clocks]] \
  outputs [list -to [all_outputs]] \
  top [list -from [concat [dict get $starts top] [all_inputs -no_clocks]] -to [concat [dict get $ends top] [all_outputs]]] \
  partitions [list -from [dict get $starts partitions] -to [dict get $ends partitions]] \
  boundary [list -through $boundary]]

# Worst path of each class, setup and hold
set failures {}
set summary {}
foreach {check delay} {setup max hold min} {
  foreach {class options} $classes {
    set worst [worst_path $delay {*}$options]
    if {![llength $worst]} {
      lappend summary [format "timing: flat %s %s, %s: no path" $corner $check $class]
      if {$class eq "registers"} {
        lappend failures "no $check path"
      }
      continue
    }
    lassign $worst slack from to
    lappend summary [format "timing: flat %s %s, %s: worst slack %.1f ps, %s to %s" \
      $corner $check $class [expr {$slack * 1e12}] $from $to]
    if {$class eq "registers" && $slack < 0} {
      lappend failures [format "%s %.1f ps" $check [expr {$slack * 1e12}]]
    }
  }
}

# Report: figures, worst endpoints and the worst paths in full
set report $::env(REPORT)
set file [open $report w]
puts $file "gbs_top timed flat at $corner in the functional mode, partitions from their netlist and parasitics"
puts $file "Paths through the SRAM macros rest on their typical-only Liberty (10% derate), so their figures are estimates.\n"
puts $file [join $summary "\n"]
close $file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

set verdict [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "PASS"}]
set file [open $report a]
puts $file "\n$verdict"
close $file
foreach line $summary {
  puts $line
}
puts "timing: flat $corner, macro paths estimated, $verdict"
if {[llength $failures]} {
  exit 1
}

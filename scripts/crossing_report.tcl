# Paths between the two clocks of the routed top, and the paths of fab_rst_n

set corner $::env(CORNER)

if {[info commands set_dont_use] eq ""} {
  proc set_dont_use {args} {}
}
source [file dirname [info script]]/../flow/top/corner_libs.tcl

read_verilog $::env(TOP_NETLIST)
link_design gbs_top
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

set report [open $::env(REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

# the groups of the constraints, by the flops at their ends
proc flop_names {cells} {
  set names {}
  foreach cell $cells {
    lappend names [get_full_name $cell]
  }
  return $names
}
set groups [dict create \
  fab_to_core_sync [flop_names $fab_to_core_sync] \
  core_to_fab_sync [flop_names $core_to_fab_sync] \
  request_fields [flop_names $request_fields] \
  read_fields [flop_names $read_fields]]
dict for {group names} $groups {
  say "group $group: [llength $names] flops"
  if {[llength $names] == 0} {
    error "crossings: group $group matches no flop"
  }
}

proc group_of {start end} {
  foreach {group side} {fab_to_core_sync end core_to_fab_sync end request_fields start read_fields start} {
    set name [expr {$side eq "end" ? $end : $start}]
    if {$name in [dict get $::groups $group]} {
      return $group
    }
  }
  return other
}

proc instance_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# Every endpoint between the clocks, with the group whose bound it takes. A
# path outside the groups is timed as a synchronous one and listed as other.
foreach {from to} {fab_clk core_clk core_clk fab_clk} {
  foreach delay {max min} {
    set counts [dict create fab_to_core_sync 0 core_to_fab_sync 0 request_fields 0 read_fields 0 other 0]
    set worst {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [instance_of [get_property $path startpoint]]
      set end_pin [get_property $path endpoint]
      set group [group_of $start [instance_of $end_pin]]
      dict incr counts $group
      set slack [get_property $path slack]
      if {$group eq "other"} {
        say "  other $delay path: $start -> [get_full_name $end_pin], slack [format %.1f $slack] ps"
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $start [get_full_name $end_pin] $group]
      }
    }
    set line "$from -> $to $delay:"
    dict for {group count} $counts {
      append line " $group $count"
    }
    say $line
    if {$worst ne ""} {
      say "  worst [format %.1f [lindex $worst 0]] ps ([lindex $worst 3]): [lindex $worst 1] -> [lindex $worst 2]"
    }
  }
}

# fab_rst_n reaches only asynchronous sets and clears, where its release is
# timed as recovery (max) and removal (min).
foreach delay {max min} {
  set paths [find_timing_paths -from [get_ports fab_rst_n] -path_delay $delay \
               -group_path_count 1000 -endpoint_path_count 1]
  say "fab_rst_n $delay: [llength $paths] endpoints"
  foreach path $paths {
    set end_pin [get_property $path endpoint]
    say "  fab_rst_n -> [get_full_name $end_pin], slack [format %.1f [get_property $path slack]] ps"
  }
}
report_checks -from [get_ports fab_rst_n] -path_delay max -format full_clock_expanded -digits 1
report_checks -from [get_ports fab_rst_n] -path_delay min -format full_clock_expanded -digits 1
close $report

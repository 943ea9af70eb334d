# Worst paths of the routed top by class, timed flat across the partitions at one corner

set corner $::env(CORNER)
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "setup hold"}]
set margins [dict create \
  setup [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}] \
  hold [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0}]]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 200}]
unset -nocomplain ::env(PARTITION_VIEWS)
unset -nocomplain ::env(CORNERS)

# sta has no set_dont_use, the last command of corner_libs.tcl. The barred
# cells only steer repair, so timing loses nothing by skipping it.
if {[info commands set_dont_use] eq ""} {
  proc set_dont_use {args} {}
}
source [file dirname [info script]]/../flow/top/corner_libs.tcl

# design and parasitics
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gbs_top
read_spef $::env(TOP_SPEF)
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
foreach name $partitions {
  read_spef -path $name $::env(PARTITION_SPEF)
}

# GBS_GRADE selects the core period and the row and line port budgets.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set period [get_property [get_clocks core_clk] period]

# Names
proc level_of {name} {
  if {[regexp {^(u_partition_[0-3])/} $name -> partition]} {
    return $partition
  }
  return top
}

proc local_of {name} {
  regsub {^u_partition_[0-3]/} $name {} name
  return $name
}

set modules {
  u_input gbs_row_input u_tail gbs_tail_pipeline u_buffer gbs_bucket_buffer
  u_queue gbs_line_queue u_loader gbs_bucket_loader u_packer gbs_line_packer
  u_engine gbs_sort_engine u_count gbs_sort_histogram u_offset gbs_sort_histogram
  u_prefix_low gbs_sort_prefix u_prefix_high gbs_sort_prefix
  u_ingress gbs_row_ingress u_distributor gbs_distributor u_row_fifo gbs_row_fifo
  u_line_skid gbs_line_skid u_merge gbs_line_merge u_desc_table gbs_desc_table
  u_ahb gbs_ahb_block u_slave gbs_ahb_slave u_bridge gbs_ahb_bridge u_regs gbs_regs
}

proc module_of {name} {
  set module [expr {[level_of $name] eq "top" ? "gbs_top" : "gbs_partition"}]
  foreach token [split [local_of $name] .] {
    regsub {\[.*} $token {} token
    if {[dict exists $::modules $token]} {
      set module [dict get $::modules $token]
    }
  }
  return $module
}

proc is_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [string match fake* [get_property [$pin instance] ref_name]]
}

# Class members
# The netlists keep register, clock gate and macro names, so each class is
# a set of named cells or pins. The same rules classify a path by name.
proc partition_cells {pattern} {
  return [get_cells -quiet u_partition_*/$pattern]
}

proc without_macros {cells} {
  set kept {}
  foreach cell $cells {
    if {![string match fake* [get_property $cell ref_name]]} {
      lappend kept $cell
    }
  }
  return $kept
}

set macros [concat \
  [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] \
  [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]]
set tail_banks [partition_cells u_tail.g_tail*.u_macro]
set bucket_banks [partition_cells u_buffer.g_slot*.u_macro]
set tail_cells [without_macros [partition_cells u_tail.*]]
set tail_updates [concat [partition_cells u_tail.stage3_*] [partition_cells u_tail.collide*]]

# drain read side, line queue, pass-2 loader and packer
set gather_ends [concat \
  [partition_cells u_queue.entry_*] \
  [partition_cells u_packer.*] \
  [partition_cells u_loader.*] \
  [get_pins -quiet u_partition_*/u_buffer.g_slot*.u_macro/ren_in] \
  [get_pins -quiet u_partition_*/u_buffer.g_slot*.u_macro/raddr_in*]]
foreach cell [without_macros [partition_cells u_buffer.*]] {
  if {![string match *u_write_gate* [get_full_name $cell]]} {
    lappend gather_ends $cell
  }
}
set merge_cells [concat [get_cells -quiet u_merge.*] [get_cells -quiet g_lane*.u_line_skid.*]]
set boundary [get_pins -of_objects [get_cells $partitions]]

# Each class is one search or the union of two.
set classes [list \
  "tail loop" [list [list -from [concat $tail_cells $tail_banks] -to $tail_updates]] \
  "bank mux" [list [list -from [concat $tail_banks $bucket_banks]]] \
  "drain gather" [list [list -to $gather_ends]] \
  "merge crossing" [list [list -from $merge_cells] [list -to $merge_cells]] \
  "macro paths" [list [list -from $macros] [list -to $macros]] \
  "port paths" [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] \
  "partition boundary" [list [list -through $boundary]]]

proc classes_of {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_local [local_of $start_name]
  set end_local [local_of $end_name]
  set start_top [expr {[level_of $start_name] eq "top"}]
  set end_top [expr {[level_of $end_name] eq "top"}]
  set merge_pattern {^(u_merge\.|g_lane\[[0-9]+\]\.u_line_skid\.)}
  set found {}
  if {!$start_top && !$end_top && [string match u_tail.* $start_local]
      && [regexp {^u_tail\.(stage3_|collide)} $end_local]} {
    lappend found "tail loop"
  }
  if {[is_macro $start] && [regexp {^(u_tail\.g_tail|u_buffer\.g_slot)} $start_local]} {
    lappend found "bank mux"
  }
  if {!$end_top && ([regexp {^(u_queue\.entry_|u_packer\.|u_loader\.)} $end_local]
      || ([string match u_buffer.* $end_local] && ![string match *u_write_gate* $end_local]
          && (![is_macro $end] || [regexp {/(ren_in|raddr_in)} $end_local])))} {
    lappend found "drain gather"
  }
  if {($start_top && [regexp $merge_pattern $start_local])
      || ($end_top && [regexp $merge_pattern $end_local])} {
    lappend found "merge crossing"
  }
  if {[is_macro $start] || [is_macro $end]} {
    lappend found "macro paths"
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    lappend found "port paths"
  }
  if {[level_of $start_name] ne [level_of $end_name]} {
    lappend found "partition boundary"
  }
  return $found
}

# Path figures
# The launch is the clock arrival at the launching pin, or the input delay
# of a port. Cell delay runs from there through every cell arc, wire delay
# is the sum of the net arcs, and the three add up to the data arrival.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc path_figures {path_end delay} {
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set pins [[$path_end path] pins]
  set launch [$first arrival]
  set launch_cell 0.0
  if {[llength $pins] > [llength $points]} {
    set clock_pin [lindex $pins [llength $points]]
    set edge rise
    if {[regexp {[v^](?:max|min) \S+ v } [$first tag]]} {
      set edge fall
    }
    set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] $edge $delay]
    if {$clock_path ne "NULL"} {
      set launch [$clock_path arrival]
      set launch_cell [expr {[$first arrival] - $launch}]
    }
  }
  set cell $launch_cell
  set wire 0.0
  set levels 0
  set buffers 0
  set slvt 0
  set cells 0
  set start [$first pin]
  if {![$start is_top_level_port] && ![is_macro $start]} {
    incr cells
    if {[string match *_SL [get_property [$start instance] ref_name]]} {
      incr slvt
    }
  }
  set previous $first
  set counted [$start instance]
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set step [expr {[$point arrival] - [$previous arrival]}]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      set cell [expr {$cell + $step}]
      set previous $point
      # An adder's carry and sum out of one cell are one level.
      if {[$pin instance] eq $counted} {
        continue
      }
      set counted [$pin instance]
      set ref [get_property $counted ref_name]
      incr levels
      incr cells
      if {[regexp {^(BUF|INV|HB|CKINV)} $ref]} {
        incr buffers
      }
      if {[string match *_SL $ref]} {
        incr slvt
      }
    } else {
      set wire [expr {$wire + $step}]
    }
    set previous $point
  }
  return [dict create \
    slack [ps [$path_end slack]] \
    start [get_full_name [get_property $path_end startpoint]] \
    end [get_full_name [get_property $path_end endpoint]] \
    arrival [ps [$path_end data_arrival_time]] \
    launch [ps $launch] cell [ps $cell] wire [ps $wire] \
    levels $levels buffers $buffers slvt $slvt cells $cells \
    text [path_text $path_end]]
}

proc path_text {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  return [sta::redirect_string_end]
}

# Path ends live only until the next search, so each search is read out at
# once: the worst slack of every endpoint, and the figures of the worst path.
proc search_class {delay searches count args} {
  set ends {}
  set worst {}
  foreach search $searches {
    set best {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count \
                        -endpoint_path_count 1 {*}$search {*}$args] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set slack [ps [$path_end slack]]
      if {![dict exists $ends $endpoint] || $slack < [dict get $ends $endpoint]} {
        dict set ends $endpoint $slack
      }
      if {$best eq "" || $slack < [ps [$best slack]]} {
        set best $path_end
      }
    }
    if {$best ne "" && ($worst eq "" || [ps [$best slack]] < [dict get $worst slack])} {
      set worst [path_figures $best $delay]
    }
  }
  return [list $ends $worst]
}

proc count_under {ends limit} {
  set count 0
  dict for {endpoint slack} $ends {
    if {$slack < $limit} {
      incr count
    }
  }
  return $count
}

# Registers of the endpoints under a limit, bit indices and copies folded
proc endpoint_groups {ends limit} {
  set groups {}
  dict for {endpoint slack} $ends {
    if {$slack < $limit} {
      regsub {^u_partition_[0-3]/} $endpoint {} name
      regsub {/[^/]*$} $name {} name
      regsub -all {\[[0-9]+\]} $name {} name
      regsub {\$.*} $name {} name
      dict incr groups $name
    }
  }
  return [lsort -stride 2 -index 1 -integer -decreasing $groups]
}

# Report
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
if {$report ne ""} {
  set file [open $report w]
  puts $file "gbs_top timed flat at $corner, core_clk period $period ps, partitions from their netlist and parasitics"
  puts $file "Paths through the SRAM macros rest on their typical-only Liberty (10% derate), so their figures are estimates."
  close $file
}

proc report_path {title figures} {
  if {$::report eq ""} {
    return
  }
  set file [open $::report a]
  puts $file "\n$title"
  puts -nonewline $file [dict get $figures text]
  close $file
}

set table_format "%-30s %8s %8s %7s %7s %7s %8s %6s %6s %6s"
set check_names {setup max hold min}

foreach check $checks {
  set delay [dict get $check_names $check]
  set margin [dict get $margins $check]
  set limit [expr {max($margin, 0)}]
  set rows {}

  # the seven classes
  foreach {class searches} $classes {
    lassign [search_class $delay $searches 1] ends figures
    if {![llength $figures]} {
      lappend rows $class {}
      continue
    }
    set ends {}
    if {[dict get $figures slack] < $limit} {
      lassign [search_class $delay $searches 1000000 -slack_max $limit] ends
    }
    dict set figures negative [count_under $ends 0]
    dict set figures under [count_under $ends $margin]
    dict set figures groups [endpoint_groups $ends $margin]
    lappend rows $class $figures
    report_path "$check, $class" $figures
  }

  # Other classes among the worst paths, named after the endpoint's module
  set shares {}
  set others {}
  set worst_paths [lrange [find_timing_paths -path_delay $delay -sort_by_slack \
    -group_path_count $path_count -endpoint_path_count 1] 0 [expr {$path_count - 1}]]
  set worst_count [llength $worst_paths]
  foreach path_end $worst_paths {
    set found [classes_of [get_property $path_end startpoint] [get_property $path_end endpoint]]
    if {![llength $found]} {
      set module [module_of [get_full_name [get_property $path_end endpoint]]]
      set found [list "other: $module"]
      if {![dict exists $others $module]} {
        dict set others $module [path_figures $path_end $delay]
      }
    }
    foreach class $found {
      dict incr shares $class
    }
  }
  set all_ends {}
  set other_ends {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set endpoint [get_full_name $end]
    dict set all_ends $endpoint [ps [$path_end slack]]
    if {![llength [classes_of $start $end]]} {
      dict set other_ends [module_of $endpoint] $endpoint [ps [$path_end slack]]
    }
  }
  dict for {module figures} $others {
    set ends [expr {[dict exists $other_ends $module] ? [dict get $other_ends $module] : {}}]
    dict set figures negative [count_under $ends 0]
    dict set figures under [count_under $ends $margin]
    dict set figures groups [endpoint_groups $ends $margin]
    lappend rows "other: $module" $figures
    report_path "$check, other: $module" $figures
  }

  # table
  puts "\npath classes: gbs_top flat, $corner, core_clk $period ps, $check (ps)"
  puts [format $table_format class slack arrival launch cell wire levels SLVT "<0" "<$margin"]
  foreach {class figures} $rows {
    if {![llength $figures]} {
      puts [format "%-30s %8s" $class "no path"]
      continue
    }
    dict with figures {
      puts [format $table_format $class [format %.1f $slack] [format %.1f $arrival] \
        [format %.1f $launch] [format %.1f $cell] [format %.1f $wire] "$levels/$buffers" \
        "$slvt/$cells" $negative $under]
    }
  }
  puts [format $table_format "all endpoints" "" "" "" "" "" "" "" \
    [count_under $all_ends 0] [count_under $all_ends $margin]]
  puts "levels counts the cells after the launch, then the buffers and inverters among them."
  puts "SLVT counts the SLVT cells among the launching cell and the logic cells."

  puts "\nworst path of each class, $check"
  foreach {class figures} $rows {
    if {[llength $figures]} {
      puts [format "%-30s %s -> %s" $class [dict get $figures start] [dict get $figures end]]
    }
  }

  puts "\nendpoints under $margin ps by register, $check"
  foreach {class figures} $rows {
    if {[llength $figures] && [llength [dict get $figures groups]]} {
      puts [format "%-30s %s" $class [join [dict get $figures groups] " "]]
    }
  }

  puts "\nclasses among the worst $worst_count $check paths (a path can be in several)"
  foreach {class share} [lsort -stride 2 -index 1 -integer -decreasing $shares] {
    puts [format "%-30s %5d" $class $share]
  }
}

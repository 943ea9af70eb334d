# Clock arrival at the port registers
#
# The registers that a data input reaches, and those that reach an output,
# take the port budgets, which count on a clock near the tree's mean arrival.
# balance_port_clocks moves every such register whose clock arrives more than
# BOUND ps after the mean of all clock sinks nearer to it, by swapping the LVT
# clock buffers on its path to their SLVT twins. A twin has the same outline
# and pins, so no cell moves and no wire changes. Buffers are taken from the
# leaf toward the root, one level a round, until no port register is late or
# the path holds no LVT buffer. Early port registers are reported and left
# as they are.

# The clock pins of the port registers, as the timer finds them: the capture
# registers of paths from each data input, and the launch registers of paths
# to the outputs.
proc port_register_clock_pins {} {
  set registers [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [$path endpoint]
      if {![$pin is_top_level_port]} {
        dict set registers [get_full_name [$pin instance]] 1
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

proc clock_arrival_ps {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "port clocks: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Mean arrival over every clock sink, registers and macros alike
proc mean_clock_arrival_ps {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "port clocks: no clock sink has an arrival"
  }
  return [expr {$sum / $count}]
}

# The clock buffer that lies LEVEL stages above a register's clock pin
# (0: the buffer that drives the pin), or "" above the root.
proc clock_driver {pin level} {
  for {set step 0} {$step <= $level} {incr step} {
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set driver $other
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver instance]
    if {$step == $level} {
      return $inst
    }
    # the input that the clock reaches (a clock gate's CLK, not its enable)
    set pin ""
    foreach input [get_pins -of_objects $inst -filter "direction==input"] {
      if {[llength [get_property $input clocks]]} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      return ""
    }
  }
}

# Returns the names of the buffers swapped. Fails if a port register is
# still late with every buffer on its path swapped.
proc balance_port_clocks {bound} {
  set clock_pins [port_register_clock_pins]
  puts "port clocks: [llength $clock_pins] port registers, bound +$bound ps from the mean"
  set swapped {}
  for {set level 0} {1} {incr level} {
    set mean [mean_clock_arrival_ps]
    set late {}
    set earliest Inf
    set latest -Inf
    foreach pin $clock_pins {
      set offset [expr {[clock_arrival_ps $pin] - $mean}]
      set earliest [expr {min($earliest, $offset)}]
      set latest [expr {max($latest, $offset)}]
      if {$offset > $bound} {
        lappend late [list $offset $pin]
      }
    }
    set late [lsort -real -decreasing -index 0 $late]
    puts [format "port clocks: round %d, mean %.1f ps, %d late, latest %+.1f ps, earliest %+.1f ps" \
      $level $mean [llength $late] $latest $earliest]
    if {![llength $late]} {
      puts "port clocks: [llength $swapped] clock buffers swapped to SLVT"
      return $swapped
    }
    set swaps {}
    foreach entry $late {
      set inst [clock_driver [lindex $entry 1] $level]
      if {$inst eq ""} {
        continue
      }
      set cell [get_property $inst ref_name]
      if {[regexp {^(BUF\w+_ASAP7_75t)_L$} $cell -> stem]} {
        dict set swaps [get_full_name $inst] ${stem}_SL
      }
    }
    if {![dict size $swaps] && $level > 12} {
      error "port clocks: [lindex $late 0 1] is [format %+.1f $latest] ps from the mean with no LVT clock buffer left above it"
    }
    dict for {name cell} $swaps {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
      puts "port clocks: $name to $cell"
      lappend swapped $name
    }
  }
}

# ECO steps shared by both levels: figures, the state before repair, the
# legalization of changed cells and the wires of changed nets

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

# Every cell's master, place and orientation, and every signal net's pins
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return [list $cells $pins]
}

# Legalization of new and changed cells
# Every cell that repair left as it was is locked, so that only new, resized
# and moved cells take free sites and the wires of the others stay valid.
proc eco_legalize {block cells_before} {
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
}

# Wires of changed nets
# A net keeps its wire only if its pins are the same pins of cells that
# neither moved nor changed size.
proc eco_destroy_changed_wires {block cells_before pins_before} {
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
}

# Where the router leaves violations in crowded places (at the partition,
# the corners and pin edges of the register-file banks), every data net is
# taken out and routed again on its global route, from a clean start. The
# clock nets keep their wires, since routed afresh they lost their balance
# (-85 ps of setup at SS in one partition ECO). Returns the violations left.
proc reroute_data_nets {block drc_report args} {
  set nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  puts "reroute: wires of $nets data nets taken out, the clock nets kept"
  file delete -force $drc_report
  detailed_route -output_drc $drc_report {*}$args
  return [router_violations $drc_report]
}

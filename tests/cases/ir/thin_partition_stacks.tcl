# Bad input for the partition load IR check: the top's database with every
# via of the stacks onto the partitions' strap pins cut down to one cut

# Taking the stacks away altogether would leave the strap pins with no path to
# the grid, and the solver then stops at its connectivity check (PSM-0069)
# instead of giving a figure.
read_db $::env(IR_CASE_INPUT)
set block [ord::get_db_block]

source [file dirname [file normalize [info script]]]/../../../scripts/partition_box.tcl

# Strap pins of the partitions, in top coordinates
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gbs_partition"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set boxes {}
    set level 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set box_level [[$box getTechLayer] getRoutingLevel]
        if {$box_level > $level} {
          set level $box_level
          set boxes {}
        }
        if {$box_level == $level} {
          lappend boxes [place_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
    dict lappend pins [$net getName] [list $level $boxes]
  }
}

# One-cut copy of a via: its metal boxes and the cut nearest its centre
proc one_cut {via} {
  set block [ord::get_db_block]
  set name "[$via getName]_one_cut"
  set thin [$block findVia $name]
  if {$thin ne "NULL"} {
    return $thin
  }
  set thin [odb::dbVia_create $block $name]
  set nearest {}
  foreach box [$via getBoxes] {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$box getTechLayer] getType] ne "CUT"} {
      odb::dbBox_create $thin [$box getTechLayer] {*}$corners
      continue
    }
    set distance [expr {abs([$box xMin] + [$box xMax]) + abs([$box yMin] + [$box yMax])}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [$box getTechLayer] $corners]
    }
  }
  odb::dbBox_create $thin [lindex $nearest 1] {*}[lindex $nearest 2]
  return $thin
}

# Thin every stack via that stands on a strap pin
set thinned 0
dict for {net_name net_pins} $pins {
  set net [$block findNet $net_name]
  set top_level 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        set top_level [[$box getTechLayer] getRoutingLevel]
      }
    }
  }

  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {[[$via getTopLayer] getRoutingLevel] >= $top_level} {
        continue
      }
      lassign [$box getViaXY] x y
      set on_pin 0
      foreach entry $net_pins {
        lassign $entry level boxes
        if {[[$via getBottomLayer] getRoutingLevel] < $level} {
          continue
        }
        foreach pin $boxes {
          lassign $pin x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set on_pin 1
          }
        }
      }
      if {!$on_pin} {
        continue
      }
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire [one_cut $via] $x $y $type
      incr thinned
    }
  }
}
puts "thin_partition_stacks: $thinned stack vias cut down to one cut"
write_db $::env(IR_CASE_OUTPUT)

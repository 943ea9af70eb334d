# Pins
#
# Rows enter on the west edge between the tail banks, lines leave on the
# east edge above the engine tiles, and the control and scan pins sit on the
# south edge between the buffers of an engine tile, which faces the channel
# between the partition rows at the top. Pins on the east and west edges are
# on M4, the others on M5.

set row_pins [get_ports {in_valid in_ready in_row[*] in_last in_empty}]
set line_pins [get_ports {out_valid out_ready out_line[*] out_keep[*] out_bucket[*]}]

set row_low [expr {$die_height - $bucket_block_height + $bank_height + $macro_halo}]
set row_high [expr {$die_height - $bank_height - $macro_halo}]
set_io_pin_constraint -pin_names $row_pins -region left:$row_low-$row_high

set line_low [expr {$buffer_height + $macro_halo}]
set_io_pin_constraint -pin_names $line_pins -region right:$line_low-$die_height

# The control and scan pins share the gap of the tile nearest the middle.
# At the router's least pitch of four M5 tracks the top's M6 landings on
# them broke end-of-line and via spacing in the channel between the
# partition rows, so they stand about 30 tracks apart, scan inputs west and
# scan outputs east of the control pins.
set gaps {}
set gap_widths {}
foreach x $tile_x width $tile_widths {
  lappend gaps [expr {$x + $buffer_width + $macro_halo}]
  lappend gap_widths [expr {$width - 2 * $buffer_width - 2 * $macro_halo}]
}
set control_index 0
foreach gap $gaps width $gap_widths index [lsearch -all $gaps *] {
  set middle [expr {$gap + $width / 2}]
  set best [expr {[lindex $gaps $control_index] + [lindex $gap_widths $control_index] / 2}]
  if {abs($middle - $die_width / 2) < abs($best - $die_width / 2)} {
    set control_index $index
  }
}
set south_names {}
foreach bit {0 1 2 3 4 5 6 7} { lappend south_names "scan_in\[$bit\]" }
lappend south_names scan_en cfg_pass2 core_rst_n core_clk status_busy status_overflow
foreach bit {0 1 2 3 4 5 6 7} { lappend south_names "scan_out\[$bit\]" }
set south_pitch 1.44
set gap_middle [expr {[lindex $gaps $control_index] + [lindex $gap_widths $control_index] / 2}]
set south_x [expr {$gap_middle - ([llength $south_names] - 1) * $south_pitch / 2}]
if {$south_x < [lindex $gaps $control_index]} {
  error "pins: [llength $south_names] south pins do not fit the gap at $south_pitch um"
}
# M5 straps of the grid that a pin must clear
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {[$box xMin] / double($dbu) - 0.06}] [expr {[$box xMax] / double($dbu) + 0.06}]]
      }
    }
  }
}
proc clear_of_straps {x} {
  foreach strap $::straps {
    lassign $strap low high
    if {$x > $low && $x < $high} { return 0 }
  }
  return 1
}

foreach name $south_names {
  set x [expr {round(($south_x - 0.012) / 0.048) * 0.048 + 0.012}]
  for {set step 1} {![clear_of_straps $x]} {incr step} {
    set x [expr {$x + ($step % 2 ? $step : -$step) * 0.048}]
  }
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.084} -force_to_die_boundary
  set south_x [expr {$south_x + $south_pitch}]
}

place_pins -hor_layers M4 -ver_layers M5

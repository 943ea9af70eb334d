# Pins
#
# Rows come in on the west edge and lines leave on the east edge. AHB-Lite,
# clocks and resets are centred on the north edge above the vertical channel,
# where the slave and the synchronizers sit, and scan ports use the south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left_column [[$block findInst u_partition_0] getBBox]
set right_column [[$block findInst u_partition_1] getBBox]
set north_centre [expr {([$left_column xMax] + [$right_column xMin]) / 2.0 / $dbu}]
set north_span $::env(TOP_NORTH_PIN_SPAN)

set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# The clock pins stand right above the vertical channel. The core clock's
# trunk runs down that channel to the partitions and the strips, and the
# fabric clock serves the AHB-Lite slave at its north end.
place_pin -pin_name core_clk -layer M5 -location [list $north_centre $die_top] -force_to_die_boundary
place_pin -pin_name fab_clk -layer M5 -location [list [expr {$north_centre + 2.4}] $die_top] \
  -force_to_die_boundary

# row_ready and line_valid are gated by the raw core_rst_n, whose paths to
# them have one period less the output delay. They stand with their
# partners at the north ends of their edges, nearest the reset pin.
set reset_gated_span 12.0
set north_west_pins {row_ready row_valid}
set north_east_pins {line_valid line_ready}

set north_pins {}
set west_pins {}
set east_pins {}
set south_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  switch -glob -- $name {
    row_ready - row_valid - line_valid - line_ready { }
    row_* { lappend west_pins $name }
    line_* { lappend east_pins $name }
    scan_* { lappend south_pins $name }
    core_clk - fab_clk { }
    default { lappend north_pins $name }
  }
}
set north_end [format "%.3f-%.3f" [expr {$die_top - $reset_gated_span}] [expr {$die_top - 2}]]
set_io_pin_constraint -pin_names $north_west_pins -region left:$north_end
set_io_pin_constraint -pin_names $north_east_pins -region right:$north_end
set_io_pin_constraint -pin_names $west_pins -region left:*
# The line pins take the middle of the east edge, between the bands where
# the north and south partitions' lines enter the strip, so the merge that
# joins the four lanes stays in one piece there. Spread over the whole edge,
# it pulled the queue's select tree over the strip's full height.
set line_middle [expr {([[[$block findInst u_partition_2] getBBox] yMax] + [[[$block findInst u_partition_0] getBBox] yMin]) / 2.0 / $dbu}]
set line_span $::env(TOP_LINE_PIN_SPAN)
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.3f-%.3f" \
  [expr {$line_middle - $line_span / 2}] [expr {$line_middle + $line_span / 2}]]
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.3f-%.3f" \
  [expr {$north_centre - $north_span / 2}] [expr {$north_centre + $north_span / 2}]]
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

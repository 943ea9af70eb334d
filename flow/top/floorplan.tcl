# gbs_top floorplan: partitions, SRAMs, pins, taps and power grid

source [file dirname [info script]]/read_design.tcl
read_verilog $::env(TOP_NETLIST)
link_design gbs_top
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Snap down to a grid, in microns.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Scan flops come first, so that the units are sized with them.
source [file dirname [info script]]/scan_swap.tcl
source [file dirname [info script]]/units.tcl

# Outline
# The die is derived from the partition's own outline. Four partitions stand
# in a 2 x 2 grid with one channel between them in each direction, and a
# narrow margin at the north and south edges takes the pins. Each strip is as
# wide as its macros and the cells of its unit need at the strip utilization,
# and no narrower than its least width, which leaves the FIFO banks their
# logic columns.
set partitions [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gbs_partition"} continue
  set inst
}]]
if {[llength $partitions] != 4} {
  error "expected four instances of gbs_partition, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

set site_width 0.054
set row_height 0.27
set channel $::env(TOP_CHANNEL)
set edge_margin $::env(TOP_EDGE_MARGIN)
set halo $::env(TOP_MACRO_HALO)
set strip_utilization $::env(TOP_STRIP_UTILIZATION)

set die_height [expr {2 * $partition_height + $channel + 2 * $edge_margin}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]

proc macro_area {name count} {
  set master [[ord::get_db] findMaster $name]
  set width [expr {[um [$master getWidth]] + 2 * $::halo}]
  set height [expr {[um [$master getHeight]] + 2 * $::halo}]
  return [expr {$count * $width * $height}]
}
proc strip_width {unit macros least} {
  set area [expr {[dict get $::unit_area $unit] / $::strip_utilization + $macros}]
  set width [expr {max($area / $::die_height + $::halo, $least)}]
  return [expr {ceil($width / $::site_width - 1e-6) * $::site_width}]
}
set west_strip [strip_width west_strip [macro_area fakeregfile_64x64 16] $::env(TOP_WEST_STRIP)]
set east_strip [strip_width east_strip [macro_area fakeram_256x64 2] $::env(TOP_EAST_STRIP)]

set die_width [expr {$west_strip + 2 * $partition_width + $channel + $east_strip}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um" \
  $die_width $die_height $partition_width $partition_height $channel]
puts [format "floorplan: west strip %.3f um, east strip %.3f um, at most %.0f%% of each strip's free area" \
  $west_strip $east_strip [expr {100 * $strip_utilization}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partitions
# The upper pair stands upright and the lower pair is mirrored about the x
# axis, so every partition has its rows in on the west, its lines out on the
# east, and its clock and control pins on the horizontal channel. Origins sit
# on the M4 and M5 pitch of 48 nm so that the pins of both orientations stay
# on the top's tracks.
set pin_pitch 0.048
set column_x [list [snap $west_strip $pin_pitch] \
  [snap [expr {$west_strip + $partition_width + $channel}] $pin_pitch]]
set lower_y [snap $edge_margin $pin_pitch]
set lower_y [expr {$lower_y + fmod($pin_pitch / 2 - fmod($partition_height, $pin_pitch) + 2 * $pin_pitch, $pin_pitch)}]
set upper_y [snap [expr {$lower_y + $partition_height + $channel}] $pin_pitch]

# The clock, control and scan pins face the horizontal channel on M5, 84 nm
# deep, and the router lands on them from M6. A via's M5 enclosure reaches
# 27 nm either side of its M6 track, so a track must run 30 to 54 nm inside
# the partition's edge. The first layout missed that by 3 nm on every such
# pin of the lower pair, which the router marked as shorts against the
# partition, so each pair moves by whole M4 pitches until its edge is right.
set m6_grid [$block findTrackGrid [[$block getTech] findLayer M6]]
set m6_rows [$m6_grid getGridY]
set m6_offset [um [lindex $m6_rows 0]]
set m6_pitch [um [expr {[lindex $m6_rows 1] - [lindex $m6_rows 0]}]]
proc track_inside {edge inward} {
  set phase [expr {fmod($edge - $::m6_offset + 100 * $::m6_pitch, $::m6_pitch)}]
  set depth [expr {$inward > 0 ? fmod($::m6_pitch - $phase, $::m6_pitch) : $phase}]
  return [expr {$depth >= 0.030 - 1e-6 && $depth <= 0.054 + 1e-6}]
}
for {set step 0} {![track_inside [expr {$lower_y + $partition_height}] -1]} {incr step} {
  if {$step == 4} { error "no M4 pitch puts an M6 track inside the lower partitions' channel pins" }
  set lower_y [expr {$lower_y + $pin_pitch}]
}
for {set step 0} {![track_inside $upper_y 1] || $upper_y - $lower_y - $partition_height > $channel + 1e-6} {incr step} {
  if {$step == 8} { error "no M4 pitch puts an M6 track inside the upper partitions' channel pins" }
  set upper_y [expr {$upper_y - $pin_pitch}]
}
puts [format "floorplan: partition rows at y %.3f and %.3f um, channel %.3f um" $lower_y $upper_y \
  [expr {$upper_y - $lower_y - $partition_height}]]

if {$upper_y + $partition_height > $die_height - $edge_margin / 2} {
  error "the partitions do not fit the die height of $die_height um"
}

set partition_places {
  u_partition_0 {0 upper R0}
  u_partition_1 {1 upper R0}
  u_partition_2 {0 lower MX}
  u_partition_3 {1 lower MX}
}
foreach {name place} $partition_places {
  lassign $place column half orientation
  set x [lindex $column_x $column]
  set y [expr {$half eq "upper" ? $upper_y : $lower_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# channels, as placed
set partition_0 [[$block findInst u_partition_0] getBBox]
set partition_1 [[$block findInst u_partition_1] getBBox]
set partition_2 [[$block findInst u_partition_2] getBBox]
set vertical_channel [um [expr {[$partition_1 xMin] - [$partition_0 xMax]}]]
set horizontal_channel [um [expr {[$partition_0 yMin] - [$partition_2 yMax]}]]
puts [format "floorplan: channels %.3f um between columns, %.3f um between rows" $vertical_channel $horizontal_channel]
set partition_right [um [$partition_1 xMax]]

# Skid FIFO macros
# Each FIFO is a row of four banks, level with its partition's half: FIFOs 0
# and 1 in the upper half, 2 and 3 in the lower. The banks of a row form two
# back-to-back pairs whose pin edges face the strip's three logic columns,
# which hold the ingress, the distributor and the FIFO read side.
proc macro_index {inst} {
  set path [string map {/u_macro "" .u_macro ""} [$inst getName]]
  return [lmap number [regexp -all -inline {\d+} $path] {scan $number %d}]
}

set fifo_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  lassign [macro_index $inst] fifo bank
  if {$fifo eq "" || $bank eq ""} {
    error "no FIFO and bank index in the name [$inst getName]"
  }
  dict lappend fifo_banks $fifo [list $bank $inst]
}
if {[lsort -integer [dict keys $fifo_banks]] ne {0 1 2 3}} {
  error "expected skid FIFOs 0 to 3, found [dict keys $fifo_banks]"
}

set bank_master [[ord::get_db] findMaster fakeregfile_64x64]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set logic_column [expr {($west_strip - 4 * $bank_width) / 3}]
set pair_x [list [snap $logic_column $site_width] \
  [snap [expr {2 * $logic_column + 2 * $bank_width}] $site_width]]
# The banks of a pair stand two sites apart, because their obstructions
# fill M1 to M3 up to the macro's edge.
set bank_x {}
foreach x $pair_x {
  lappend bank_x $x [expr {(ceil(($x + $bank_width) / $site_width - 1e-6) + 2) * $site_width}]
}
set bank_orientation {R0 MY R0 MY}

# Macro origins sit on both the row height and the M4 pitch, so that the
# pins of every macro are on track.
set macro_y_grid 2.16
set quarter [expr {($die_height - 2 * $edge_margin) / 4}]
dict for {fifo banks} $fifo_banks {
  if {[llength $banks] != 4} {
    error "skid FIFO $fifo has [llength $banks] banks"
  }
  set centre [expr {$die_height - $edge_margin - ($fifo + 0.5) * $quarter}]
  set y [snap [expr {$centre - $bank_height / 2}] $macro_y_grid]
  set column 0
  foreach entry [lsort -integer -index 0 $banks] {
    set inst [lindex $entry 1]
    place_macro -macro_name [$inst getName] -location [list [lindex $bank_x $column] $y] \
      -orientation [lindex $bank_orientation $column] -exact
    $inst setPlacementStatus FIRM
    incr column
  }
}

# Descriptor table macros
# Table 0 serves partitions 0 and 1 and stands in the upper half, table 1 the
# lower. Each is mirrored so that its pins face east, toward the merge and
# the line register between it and the line pins.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  lappend tables [list [lindex [macro_index $inst] 0] $inst]
}
if {[llength $tables] != 2} {
  error "expected two descriptor table macros, found [llength $tables]"
}
set table_master [[ord::get_db] findMaster fakeram_256x64]
set table_height [um [$table_master getHeight]]
set table_x [expr {ceil(($partition_right + $halo) / $site_width) * $site_width}]
set half [expr {($die_height - 2 * $edge_margin) / 2}]
set table 0
foreach entry [lsort -integer -index 0 $tables] {
  set inst [lindex $entry 1]
  set centre [expr {$die_height - $edge_margin - ($table + 0.5) * $half}]
  set y [snap [expr {$centre - $table_height / 2}] $macro_y_grid]
  place_macro -macro_name [$inst getName] -location [list $table_x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  incr table
}

# Rows, taps and keep-outs
# The margins between the partitions and the north and south edges carry the
# wires to the pins and to the far partitions, so they hold no rows over the
# partitions' width. Repair and hold buffers placed there crowded the margin
# beside the east strip past what global routing could take.
set margin_left [expr {round(([um [$partition_0 xMin]] - $halo) * $dbu)}]
set margin_right [expr {round(($partition_right + $halo) * $dbu)}]
set margin_low [expr {[$partition_2 yMin] - round($halo * $dbu)}]
set margin_high [expr {[$partition_0 yMax] + round($halo * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $margin_low && [$box yMin] < $margin_high} continue
  if {[$box xMax] <= $margin_left || [$box xMin] >= $margin_right} continue
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  set pitch [$site getWidth]
  set pieces [list [list [$box xMin] $margin_left] [list $margin_right [$box xMax]]]
  odb::dbRow_destroy $row
  set piece 0
  foreach span $pieces {
    lassign $span low high
    set sites [expr {($high - $low) / $pitch}]
    if {$sites < 1} continue
    set low [expr {$high - $sites * $pitch}]
    if {$piece == 0} {
      set low [lindex $span 0]
    }
    odb::dbRow_create $block ${name}_$piece $site $low $y $orient HORIZONTAL $sites $pitch
    incr piece
  }
}

# Rows are cut a halo away from every block. Taps stand 20 um apart, so every
# cell of the short rows in the vertical channel has one within reach too.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 20 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Power grid
source [file dirname [info script]]/power_grid.tcl

# Unit regions
# Each unit is held to the strip that the data flow gives it during global
# placement: ingress, distributor and skid FIFOs in the west strip, line
# skids, merge and descriptor table in the east strip, and the AHB-Lite slave
# with its synchronizers at the north end of the vertical channel. The
# placement removes the regions again before repair, so that buffers and
# legalization are free.
set partition_left [um [$partition_0 xMin]]
set north_centre [expr {([um [$partition_0 xMax]] + [um [$partition_1 xMin]]) / 2}]
set north_span $::env(TOP_NORTH_PIN_SPAN)
set unit_boxes [dict create \
  west_strip [list 0 0 [expr {$partition_left - $halo}] $die_height] \
  east_strip [list [expr {$partition_right + $halo}] 0 $die_width $die_height] \
  north_channel [list [expr {$north_centre - $north_span / 2}] [expr {$die_height - $partition_height / 2}] \
    [expr {$north_centre + $north_span / 2}] $die_height]]

dict for {unit box} $unit_boxes {
  set region [odb::dbRegion_create $block $unit]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $unit]
  set count 0
  dict for {name owner} $unit_of {
    set inst [$block findInst $name]
    if {$owner ne $unit || [[$inst getMaster] isBlock]} continue
    $group addInst $inst
    incr count
  }
  puts "floorplan: region $unit holds $count instances"
}

source [file dirname [info script]]/pins.tcl

write_db $::env(TOP_FLOORPLAN_DB)

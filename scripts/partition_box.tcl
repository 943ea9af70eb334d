# A box of the partition master in top coordinates, for an instance placed
# R0, MX, MY or R180
proc place_box {inst box} {
  set transform [$inst getTransform]
  lassign [$transform getOffset] dx dy
  lassign $box x0 y0 x1 y1
  switch [$transform getOrient] {
    R0 { set corners [list $x0 $y0 $x1 $y1] }
    MX { set corners [list $x0 [expr {-$y0}] $x1 [expr {-$y1}]] }
    MY { set corners [list [expr {-$x0}] $y0 [expr {-$x1}] $y1] }
    R180 { set corners [list [expr {-$x0}] [expr {-$y0}] [expr {-$x1}] [expr {-$y1}]] }
    default { error "[$inst getName] is placed [$transform getOrient], which this check does not handle" }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr {min($x0, $x1) + $dx}] [expr {min($y0, $y1) + $dy}] \
    [expr {max($x0, $x1) + $dx}] [expr {max($y0, $y1) + $dy}]]
}

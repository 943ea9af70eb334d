# Static drop of the top with each partition's current at its own strap pins

# Run by partition_load_ir.py, which writes the settings
source $::env(IR_SETTINGS)

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Layer resistances and supplies
dict for {layer ohms} $layer_ohms {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "the database has no layer $layer"
  }
  $tech_layer setResistance $ohms
}

foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# Top's own loads
set powers [dict create]
set file [open $power_file]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name watts
  dict set powers $name $watts
}
close $file

set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    psm::set_inst_power $inst $scene [dict get $powers $name]
    incr matched
  }
}
if {$matched != [dict size $powers]} {
  error "only $matched of the [dict size $powers] instances of the power run are in the database"
}

# Partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
if {![llength $partitions]} {
  error "the database has no instance of $partition_master"
}

source [file dirname [file normalize [info script]]]/partition_box.tcl

# Strap pins of each net on the master, on the highest layer of its pins
set master [[lindex $partitions 0] getMaster]
foreach net_name $nets {
  set pin_level 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $pin_level} {
          set pin_level [$layer getRoutingLevel]
          set pin_layer($net_name) $layer
          set straps($net_name) {}
        }
        if {$layer eq $pin_layer($net_name)} {
          lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {!$pin_level} {
    error "$partition_master has no pin $net_name"
  }
}

# Current of each strap pin into the partition grid, in bins along the strap
# Every via from the pin layer down is one point where the pin feeds the
# partition's own grid. Its current is added to the bin of the strap that
# holds it.
set bin [expr {round($bin_um * $dbu)}]
foreach net_name $nets {
  set layer_name [$pin_layer($net_name) getName]
  array unset bins
  set total 0.0
  set file [open [dict get $partition_currents $net_name]]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
    if {$layer0 eq $layer1} {
      continue
    }
    if {$layer0 eq $layer_name} {
      set x [expr {round($x0 * $dbu)}]
      set y [expr {round($y0 * $dbu)}]
    } elseif {$layer1 eq $layer_name} {
      set x [expr {round($x1 * $dbu)}]
      set y [expr {round($y1 * $dbu)}]
    } else {
      continue
    }
    set found -1
    set index 0
    foreach strap $straps($net_name) {
      lassign $strap sx0 sy0 sx1 sy1
      if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
        set found $index
        break
      }
      incr index
    }
    if {$found < 0} {
      error "$net_name: a via at ($x0, $y0) lies on none of the strap pins of $partition_master"
    }
    if {$sy1 - $sy0 >= $sx1 - $sx0} {
      set along [expr {min(($y - $sy0) / $bin, ($sy1 - $sy0 - 1) / $bin)}]
    } else {
      set along [expr {min(($x - $sx0) / $bin, ($sx1 - $sx0 - 1) / $bin)}]
    }
    if {![info exists bins($found,$along)]} {
      set bins($found,$along) 0.0
    }
    set bins($found,$along) [expr {$bins($found,$along) + $amps}]
    set total [expr {$total + $amps}]
  }
  close $file
  set strap_bins($net_name) [array get bins]
  puts [format "partition load: %s %.6f A from %d bins on %d strap pins of %s" \
    $net_name $total [array size bins] [llength $straps($net_name)] $layer_name]
}

# Load masters, one for each net and bin size, with one pin over the whole cell
# They are read from a LEF file, not made in the database, because the timer
# knows only the cells of libraries that were read.
proc bin_box {strap along bin} {
  lassign $strap x0 y0 x1 y1
  if {$y1 - $y0 >= $x1 - $x0} {
    return [list $x0 [expr {$y0 + $along * $bin}] $x1 [expr {min($y1, $y0 + ($along + 1) * $bin)}]]
  }
  return [list [expr {$x0 + $along * $bin}] $y0 [expr {min($x1, $x0 + ($along + 1) * $bin)}] $y1]
}

set sizes {}
foreach net_name $nets {
  foreach {key amps} $strap_bins($net_name) {
    lassign [split $key ,] strap_index along
    lassign [bin_box [lindex $straps($net_name) $strap_index] $along $bin] x0 y0 x1 y1
    dict set sizes "$net_name [expr {$x1 - $x0}] [expr {$y1 - $y0}]" 1
  }
}

set file [open $out/partition_loads.lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach key [dict keys $sizes] {
  lassign $key net_name width height
  set name "partition_load_${net_name}_${width}_${height}"
  set use [expr {[[$block findNet $net_name] getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
  set w [expr {double($width) / $dbu}]
  set h [expr {double($height) / $dbu}]
  puts $file "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $w BY $h ;"
  puts $file "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER [$pin_layer($net_name) getName] ;"
  puts $file "        RECT 0 0 $w $h ;\n    END\n  END $net_name\nEND $name"
}
puts $file "END LIBRARY"
close $file
read_lef -library $out/partition_loads.lef

# Partition pins as top wires, with a load on every bin
# The partition's own pins are taken off the net, so that the solver does not
# tie every strap of a partition to one node. Their shapes stay as wires of
# the top.
set loads [open $out/loads.txt w]
foreach inst $partitions {
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set layer $pin_layer($net_name)
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net} {
        $iterm disconnect
      }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach strap $straps($net_name) {
      odb::dbSBox_create $wire $layer {*}[place_box $inst $strap] STRIPE
    }

    foreach {key amps} $strap_bins($net_name) {
      lassign [split $key ,] strap_index along
      set box [bin_box [lindex $straps($net_name) $strap_index] $along $bin]
      lassign [place_box $inst $box] x0 y0 x1 y1
      set master [[ord::get_db] findMaster "partition_load_${net_name}_[expr {$x1 - $x0}]_[expr {$y1 - $y0}]"]
      set name "partition_load_${net_name}_[$inst getName]_${strap_index}_${along}"
      set load [odb::dbInst_create $block $master $name]
      $load setLocation $x0 $y0
      $load setPlacementStatus FIRM
      set load_pin [$load findITerm $net_name]
      $load_pin connect $net
      psm::set_inst_power $load $scene [expr {$amps * $volts}]
      lassign [$load_pin getAvgXY] found x y
      set point [list [format %.4f [expr {double($x) / $dbu}]] [format %.4f [expr {double($y) / $dbu}]]]
      set corners [lmap corner [list $x0 $y0 $x1 $y1] { expr {double($corner) / $dbu} }]
      puts $loads [join [list $name $net_name [$inst getName] [$layer getName] {*}$point {*}$corners $amps] \t]
    }
  }
}
close $loads

# Feed points, as in the top run's own IR session
# The solver feeds a net over all of its pins. The net's own pins lie on its
# top straps, so they become plain wires, and one pin with a box at each feed
# point takes their place. A run without feed points fed the net's own pins.
foreach net_name $nets {
  if {![llength [dict get $feeds $net_name]]} {
    continue
  }
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach feed [dict get $feeds $net_name] {
    set layer [$tech findLayer [lindex $feed 0]]
    if {$layer eq "NULL"} {
      error "$net_name: the feed point [lrange $feed 1 end] is on [lindex $feed 0], which the database lacks"
    }
    odb::dbBox_create $bpin $layer {*}[lrange $feed 1 end]
  }
  $bpin setPlacementStatus FIRM

  set centres [lmap feed [dict get $feeds $net_name] {
    lassign $feed layer_name x0 y0 x1 y1
    list $layer_name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }]
  set points [lmap point [dict get $config_feeds $net_name] {
    lassign $point layer_name x y
    list $layer_name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }]
  if {[lsort $centres] ne [lsort $points]} {
    puts "partition load: note: the feed points of $net_name in the configuration differ from the top run's, which are used"
  }
}

# Solve
foreach net_name $nets {
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv \
    -enable_em -em_outfile $out/$net_name.current.csv
}
puts "partition load: solved"

# A level's abstract and timing models, read as the chip reads them

set level $::env(LEVEL)
set corners $::env(CORNERS)
set platform $::env(PLATFORM_DIR)
set results [open $::env(RESULTS) w]

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(VIEW_LEF)

# timing models
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [string map [list %CORNER% $corner] $::env(VIEW_LIB_PATTERN)]
}

# Pins of the abstract and of the model
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "the abstract has no macro $level"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_pins {}
foreach pin [get_lib_pins -quiet */$level/*] {
  set name [get_name $pin]
  if {![regexp {\[\d+:\d+\]$} $name]} {
    dict set lib_pins $name [get_property $pin direction]
  }
}
puts $results "pins abstract [dict size $lef_pins] model [dict size $lib_pins]"
foreach name [lsort [dict keys $lib_pins]] {
  if {![dict exists $lef_pins $name]} {
    puts $results "missing abstract $name"
  } elseif {[dict get $lef_pins $name] ne [dict get $lib_pins $name]} {
    puts $results "direction $name abstract [dict get $lef_pins $name] model [dict get $lib_pins $name]"
  }
}
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $lib_pins $name]} {
    puts $results "missing model $name"
  }
}
set obstructions [llength [$master getObstructions]]
puts $results "obstructions $obstructions"

# Die netlist
# One instance of the block, every pin of its abstract on a die port of the
# same name, so that the hand-off constraints name the ports as they stand.
set bus_bits {}
set directions {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> port bit]} {
    dict lappend bus_bits $port $bit
  } else {
    set port $name
  }
  dict set directions $port $direction
}
set die_netlist [file rootname $::env(RESULTS)]_die.v
set netlist [open $die_netlist w]
set ports [dict keys $directions]
puts $netlist "module ${level}_die ([join $ports {, }]);"
dict for {port direction} $directions {
  if {[dict exists $bus_bits $port]} {
    set bits [dict get $bus_bits $port]
    puts $netlist "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $port;"
  } else {
    puts $netlist "  $direction $port;"
  }
}
set connections [lmap port $ports {format ".%s(%s)" $port $port}]
puts $netlist "  $level u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

read_verilog $die_netlist
link_design ${level}_die

# Empty die, 40 rows wider than the block on every side
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set margin 10.8
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
set instance [[ord::get_db_block] findInst u_block]
$instance setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
$instance setPlacementStatus FIRM
set box [$instance getBBox]
set die [[ord::get_db_block] getDieArea]
set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] \
  && [$box yMax] <= [$die yMax]}]
puts $results [format "placed %s block %.3f %.3f die %.3f %.3f inside %d" $level $block_width $block_height \
  $die_width $die_height $inside]

# Hand-off constraints of the block, without reference pins
# The reference pins of the port delays are registers inside the block, so
# here each delay counts from the clock edge at the die port. The block's
# insertion delay then falls on the die's side of every budget, and setup
# to the outputs and hold from the inputs read lower than the block's own
# by about that delay.
set sdc_in [open $::env(HANDOFF_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set die_sdc [file rootname $::env(RESULTS)]_die.sdc
set sdc_out [open $die_sdc w]
set kept {set_units create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_input_delay
  set_output_delay set_load}
foreach line [split $sdc_text "\n"] {
  if {[lindex [split $line] 0] in $kept} {
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $die_sdc

# Paths from and to the ports
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    foreach {side options} [list from [list -from $inputs] to [list -to $outputs]] {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$options] 0]
      if {$path eq ""} {
        puts $results "path $corner $check $side none"
        continue
      }
      puts $results [format "path %s %s %s %.1f %s %s" $corner $check $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_checks -path_delay max -from $inputs -format full_clock -digits 1
report_checks -path_delay max -to $outputs -format full_clock -digits 1
close $results

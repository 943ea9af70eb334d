# Synthesis of one level with gatesyn
#
#   gatesyn tools/synth.tcl top=NAME files=LIST sdc=FILE out=DIR platform=DIR \
#       [macros=NAMES] [blackboxes=NAMES] [params=NAME=VALUE,..] [max_cells=N] \
#       [dont_use=PATTERNS] [sdc_dir=DIR] [threads=N]
#
# LIST is a file with one source a line, in compilation order. Writes
# synth.v, synth_stat.txt, synth_estimate.txt and synth_cells.txt into DIR.

set settings [dict create \
  macros {} blackboxes {} params {} max_cells 0 threads 1 sdc_dir {} \
  dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  dict set settings $key $value
}
foreach key {top files sdc out platform} {
  if {![dict exists $settings $key]} { error "synth.tcl: $key= is missing" }
}
dict for {key value} $settings { set $key $value }
file mkdir $out
file delete -force $out/synth.v $out/synth_stages

set_thread_count $threads

# libraries, slow corner
# LVT comes first and gives the units, SLVT follows for the few late paths.
# The clock gate wrapper names the RVT gate, so that library is read too,
# with every other cell of it barred.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

set_dont_use [concat $dont_use {*_ASAP7_75t_R}]

# Registers stay as the RTL names them, so that the layout, the scan chains
# and the equivalence check see one flop for each register bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set channel [open $files r]
set sources {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $channel
# The assertions' own reset flag is written by an assertion action, which
# synthesis refuses unless assertions are dropped.
set options [list -top $top -ignore_assertions]
foreach box $blackboxes {
  lappend options -blackbox $box
}
foreach param [split $params ,] {
  if {$param ne ""} { lappend options -parameter $param }
}
read_rtl {*}$options {*}$sources

if {$sdc_dir ne ""} {
  read_sdc -read_dir $sdc_dir $sdc
} else {
  read_sdc $sdc
}

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out/synth_stages

report_results
report_cell_usage > $out/synth_stat.txt
report_estimate > $out/synth_estimate.txt

# cell count and threshold voltage mix
set cells [get_cells *]
set count [llength $cells]
set area 0.0
set slvt 0
set macro_count 0
foreach cell $cells {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr macro_count
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_SL $name]} { incr slvt }
}
set logic [expr {$count - $macro_count}]
set report [open $out/synth_cells.txt w]
puts $report "cells $count"
puts $report "macros $macro_count"
puts $report "logic_area_um2 [format %.1f $area]"
puts $report "slvt_cells $slvt"
puts $report "slvt_pct [format %.1f [expr {$logic ? 100.0 * $slvt / $logic : 0}]]"
close $report
puts "synthesis: $top has $count cells ($macro_count macros), [format %.1f $area] um2 of logic, [format %.1f [expr {$logic ? 100.0 * $slvt / $logic : 0}]]% SLVT"

if {$max_cells > 0 && $count > $max_cells} {
  puts stderr "synthesis: $count cells exceed the $max_cells that sign-off fits in one level"
  exit 1
}

write_netlist $out/synth.v

# A level's final netlist and SPEF, timed with its hand-off constraints

set level $::env(LEVEL)
set corners $::env(CORNERS)
source [file dirname [info script]]/../flow/top/corner_libs.tcl

read_verilog $::env(NETLIST)
link_design $level
foreach corner $corners {
  read_spef -corner $corner [string map [list %CORNER% $corner] $::env(SPEF_PATTERN)]
}
read_sdc $::env(HANDOFF_SDC)

# Worst slack of every check, and of the paths through the ports
set results [open $::env(RESULTS) w]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach corner $corners {
  puts $results [format "slack %s %s setup %.2f hold %.2f" $::env(MODE) $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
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
close $results

# Partition finish: filler, supply connections, final views, extracted timing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/setup.tcl

read_db $::env(RESULTS_DIR)/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# filler
# Plain fillers only: decap cells carry M1 shapes that can break spacing to
# the finished wires. Each threshold flavor in use brings its own, so that a
# gap takes the implant of the cells beside it. RVT stands for the clock
# gates.
set fillers {}
foreach vt {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and its DEF are written before extraction, which drops the
# router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(RESULTS_DIR)/6_final.v

# extracted timing
# One extraction serves both corners, each read back on its own so that the
# fast corner is timed with its own annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1
report_clock_latency
report_design_area

foreach corner [sta::scenes] {
  set name [$corner name]
  puts [format "timing: %s mean clock insertion delay %.1f ps at the registers" $name [mean_clock_arrival core_clk $name]]
}
foreach corner [sta::scenes] {
  set name [$corner name]
  puts [format "timing: routed %s worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
}

# gbs_top finishing: fill, supplies, final database, DEF, netlist and reports

source [file dirname [info script]]/corner_libs.tcl
read_db $::env(TOP_ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set report_dir [file dirname $::env(TOP_FINAL_DB)]

# Fill
# Every row is filled, decap first, so that the deck finds no gap. Each
# threshold flavour has fill of its own beside its cells.
set fillers {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The router's checker runs again over the filled rows.
detailed_route -check_only -output_drc $report_dir/6_final_drc.rpt

# Final views
# They are written before extraction, which drops the router's patches.
write_db $::env(TOP_FINAL_DB)
write_def $::env(TOP_FINAL_DEF)
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $::env(TOP_FINAL_NETLIST)

# Timing on extracted wires
# Markers that the router left are counted and reported by the route stage.
# Extraction keeps the parasitics of nets that they touch, so that timing
# can still be read with them.
extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_FINAL_SPEF)
read_spef $::env(TOP_FINAL_SPEF)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
report_clock_latency -include_internal_latency -digits 1 > $report_dir/6_final_latency.rpt
report_design_area
puts [format "timing: routed, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

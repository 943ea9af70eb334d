# Abstract and timing view of the routed top, one corner a session

# The partitions count by their own timing views of the same corner.
read_db $::env(TOP_FINAL_DB)
source [file dirname [info script]]/../flow/top/corner_libs.tcl

# The timing model would count the driving cell of each clock port into
# every arc, so the view is timed from a copy of the constraints without
# set_driving_cell. Case analysis is left out too, so that the model keeps
# the scan arcs for the shift mode of the chip.
set views_dir [file dirname $::env(VIEW_LIB)]
file mkdir $views_dir
set sdc_in [open $::env(TOP_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set views_sdc $views_dir/gbs_top_views_$::env(CORNER).sdc
set sdc_out [open $views_sdc w]
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    continue
  }
  puts $sdc_out $line
}
close $sdc_out

set ::clock_tree_built 1
read_sdc $views_sdc
read_spef $::env(TOP_SPEF)
report_clock_latency -digits 1

write_timing_model -library_name gbs_top_$::env(CORNER) -cell_name gbs_top $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

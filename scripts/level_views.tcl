# Views of one routed level at one corner

# One corner is loaded per session, because a timing model written with
# several corners loaded takes the slow clock-to-output at every corner. At
# the top, the partitions count by their own views of the same corner.
set level $::env(LEVEL)
set corner $::env(CORNER)
unset -nocomplain ::env(CORNERS)
source [file dirname [info script]]/../flow/top/corner_libs.tcl
read_db $::env(FINAL_DB)

# parasitics
# The platform carries a single set of extraction rules, which sign-off also
# uses at every corner, so each corner's SPEF holds the same values. Nets on
# which the router left markers are kept, as in the final stage, and the
# router and sign-off report them.
define_process_corner -ext_model_index 0 X
extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# timing model
# The model would count the driving cell of each clock port into every arc,
# so it is timed from a copy of the functional constraints without
# set_driving_cell. Case analysis is left out too, so that the scan arcs stay
# in the model for the chip's shift mode.
if {[info exists ::env(VIEW_LIB)]} {
  set sdc_in [open $::env(VIEW_SDC)]
  set sdc_text [read $sdc_in]
  close $sdc_in
  set model_sdc [file rootname $::env(VIEW_LIB)]_model.sdc
  set sdc_out [open $model_sdc w]
  foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
      continue
    }
    puts $sdc_out $line
  }
  close $sdc_out

  set ::clock_tree_built 1
  read_sdc $model_sdc
  report_clock_latency -digits 1
  write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEW_LIB)
}

# abstract
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Speed grades of the core clock (times in ps)
#
# Each grade gives the core period and the budgets of the row and line ports
# that the neighbouring units leave to the block: input delay into row_valid,
# row_data, row_keep, row_last and line_ready, and output delay from row_ready
# and the line outputs. The neighbours keep their shares of the cycle, so the
# budgets scale with the period. The last entry is the share of the period
# that the top keeps for its side of each partition port: at 800 ps the
# partition's line outputs need more than 45% of it, and the top's crossings
# about 170 ps at most. The fabric clock and everything else are the same in
# every grade.
#
# GBS_GRADE names the grade: unset or empty for release 1.0 at 1.15 GHz, g125
# for 1.25 GHz. The build exports it to every step, and each grade's sign-off
# configuration sets it for its modes.
set gbs_grades {
  ""   {core_period 869 core_input_delay 350 core_output_delay 390 top_port_share 0.55}
  g125 {core_period 800 core_input_delay 322 core_output_delay 359 top_port_share 0.45}
}
set gbs_grade [expr {[info exists ::env(GBS_GRADE)] ? $::env(GBS_GRADE) : ""}]
if {![dict exists $gbs_grades $gbs_grade]} {
  error "constraints/grade.tcl: unknown speed grade '$gbs_grade'"
}
foreach {name value} [dict get $gbs_grades $gbs_grade] {
  set $name $value
}

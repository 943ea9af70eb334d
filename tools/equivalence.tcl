# Equivalence of a netlist with the RTL, by gatesyn's reference and eqcheck
#
#   tclsh tools/equivalence.tcl top=NAME files=LIST netlist=FILE out=DIR \
#       platform=DIR [macros=NAMES] [blackboxes=NAMES] [stages=DIR] [remove_ports=NAMES] \
#       [constants=NAME=VALUE,..] [clocks=NAMES] [threads=N] [budget_s=N] \
#       [gatesyn=COMMAND] [eqcheck=COMMAND]
#
# LIST holds the RTL sources, one a line. Ports named in remove_ports (scan
# outputs, which the RTL ties low) are taken off both designs. Exits with
# eqcheck's status, so only 0 passes.

set settings [dict create gatesyn gatesyn eqcheck eqcheck macros {} blackboxes {} stages {} remove_ports {} constants {} clocks {} threads 1 budget_s 3600]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "equivalence.tcl: expected key=value, got '$word'"
  }
  dict set settings $key $value
}
foreach key {top files netlist out platform} {
  if {![dict exists $settings $key]} { error "equivalence.tcl: $key= is missing" }
}
dict for {key value} $settings { set $key $value }

# eqcheck takes no input in its working folder, so inputs go one folder below.
file delete -force $out
file mkdir $out/inputs

set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs [file normalize [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
lappend libs [file normalize $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach macro $macros {
  lappend libs [file normalize $lib_dir/$macro.lib]
}

# reference
set channel [open $files r]
set sources [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
close $channel
set command [list $gatesyn ref --top $top --threads $threads --ignore-assertions -o $out/inputs/reference.v]
foreach lib $libs { lappend command --lib $lib }
foreach port $remove_ports { lappend command --remove-port $port }
# hardened blocks are compared at their pins
foreach box $blackboxes { lappend command --blackbox $box }
if {[catch {exec {*}$command {*}$sources > $out/reference.log 2>@1}]} {
  puts stderr "equivalence: the reference could not be written, see $out/reference.log"
  exit 1
}

# netlist without the removed ports
set channel [open $netlist r]
set text [read $channel]
close $channel
foreach port $remove_ports {
  if {![regsub "\\s*,\\s*$port\\M(?!\\\[)" $text {} text]} {
    regsub "\\(\\s*$port\\s*," $text "(" text
  }
  regsub "\\moutput(\\s*\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text
}
set channel [open $out/inputs/netlist.v w]
puts -nonewline $channel $text
close $channel

if {$stages ne ""} {
  file copy $stages $out/inputs/stages
}

# job
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
# No reset is named: every power-up state of the netlist has to act as one of
# the RTL, which covers the state after any reset too.
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
# With two asynchronous clocks the control rule leaves the search without a
# relation between the registers, so it is off wherever several clocks are
# named. Glitches on clocks and resets and the clock crossings then go
# unchecked here, and sign-off's crossing check and timing cover them.
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
if {$constants ne ""} {
  puts $job "constants: {[join [lmap pair [split $constants ,] { string map {= {: }} $pair }] {, }]}"
}
if {$stages ne ""} {
  puts $job "hints: \['inputs/stages'\]"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget_s"
puts $job "report_json: report.json"
close $job

set status [catch {exec sh -c "cd $out && $eqcheck --config job.yaml > eqcheck.log 2>&1"}]
set channel [open $out/eqcheck.log r]
set lines [split [string trim [read $channel]] \n]
close $channel
puts [join [lrange $lines end-4 end] \n]
if {$status} {
  puts stderr "equivalence: $netlist is not proved equal to the RTL, see $out/eqcheck.log"
  exit 1
}
puts "equivalence: $netlist equals the RTL of $top"

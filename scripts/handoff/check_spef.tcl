# Hand-off parasitics check

source [file join [file dirname [info script]] session.tcl]
set spef $::env(SPEF)

# The layout is extracted once, at the one model that the kit's RC rules hold
set rules [file join $platform_dir rcx_patterns.rules]
set handle [open $rules]
set models [regexp -all -line {^DensityModel \d+} [read $handle]]
close $handle
if {$models != 1} {
  fail "$rules holds $models extraction models, and $spef is one extraction"
}

link_netlist $::env(NETLIST) slow
set text [capture {read_spef $spef}]
set unexplained [warnings $text]
if {[llength $unexplained]} {
  fail "reading $spef warned:\n[join $unexplained \n]"
}

# Every driver's net carries parasitics, but for nets with no other pin, which no wire joins
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set alone 0
set gaps {}
foreach line [split $report "\n"] {
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr alone
    continue
  }
  lappend gaps $name
}
if {[llength $gaps]} {
  fail "[llength $gaps] drivers without parasitics in $spef, such as [lrange $gaps 0 4]"
}
if {![regexp {Found (\d+) unannotated drivers} $report -> total] || $total != $alone} {
  fail "unparsed annotation report:\n$report"
}
say "$spef: every driver annotated but $alone whose nets have no other pin"

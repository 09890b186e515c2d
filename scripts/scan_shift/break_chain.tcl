# A copy of a netlist with one scan chain broken: the scan input of the middle
# scan flop of the file is tied low. Usage: tclsh break_chain.tcl SOURCE TARGET

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set flops [regexp -all -indices -inline {\n\s+SDFH[A-Za-z0-9_]+\s} $text]
if {![llength $flops]} {
  puts stderr "no scan flop in $source"
  exit 1
}
set start [lindex $flops [expr {[llength $flops] / 2}] 0]
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regexp {\.SI\(([^()]*)\)} $instance -> net]} {
  puts stderr "the flop at offset $start has no SI connection"
  exit 1
}
set broken [regsub {\.SI\([^()]*\)} $instance {.SI(1'b0)}]
set file [open $target w]
puts -nonewline $file [string replace $text $start $end $broken]
close $file
regexp {SDFH\S+\s+(\S+)} $instance -> name
puts "broken: scan input of $name (was [string trim $net]) tied low"

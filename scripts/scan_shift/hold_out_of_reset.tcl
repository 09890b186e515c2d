# A copy of a netlist in which a reset net is cut from its driver and tied
# high, so the logic behind it keeps whatever scan left in its flops.
# Usage: tclsh hold_out_of_reset.tcl SOURCE TARGET NET

lassign $argv source target net
set file [open $source]
set text [read $file]
close $file

set pattern "\\.(Y|QN|Q)\\([string map {[ \\[ ] \\] \\ \\\\ . \\.} $net]\\s*\\)"
set drivers [regexp -all -indices -inline $pattern $text]
if {[llength $drivers] != 2} {
  puts stderr "found [expr {[llength $drivers] / 2}] drivers of $net in $source, not one"
  exit 1
}
lassign [lindex $drivers 0] start end
regexp $pattern [string range $text $start $end] -> pin
set text [string replace $text $start $end ".$pin\()"]
set close [string first "endmodule" $text $start]
set text "[string range $text 0 [expr {$close - 1}]]assign $net = 1'b1;\n[string range $text $close end]"

set file [open $target w]
puts -nonewline $file $text
close $file
puts "cut: $net tied high, its driver's $pin left open"

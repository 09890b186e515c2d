# A copy of an RTL file with the reset of one flop removed: the assignment to
# SIGNAL inside the reset branch is deleted. Usage: tclsh drop_reset.tcl SOURCE TARGET SIGNAL

lassign $argv source target signal
set file [open $source]
set lines [split [read $file] "\n"]
close $file

# A reset branch runs from "if (!..._reset_n) begin" to the first line indented
# no deeper than that if
set kept {}
set removed 0
set branch_indent -1
foreach line $lines {
  regexp {^(\s*)} $line -> indent
  set depth [string length $indent]
  if {$branch_indent >= 0 && [string trim $line] ne "" && $depth <= $branch_indent} {
    set branch_indent -1
  }
  if {[regexp {^\s*if \(!\w*reset_n\w*\) begin} $line]} {
    set branch_indent $depth
  } elseif {$branch_indent >= 0 && [regexp "^\\s*[string map {[ \\[ ] \\]} $signal]\\s*<=" $line]} {
    incr removed
    continue
  }
  lappend kept $line
}

if {$removed != 1} {
  puts stderr "found $removed reset assignments to $signal in $source, not one"
  exit 1
}
file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "removed the reset of $signal in $source"

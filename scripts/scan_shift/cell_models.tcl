# Simulation models of the ASAP7 cells in the given netlists, from the kit's
# Liberty files. Run by yosys -c with NETLISTS and MODELS in the environment.

yosys -import
source flow/common/platform.tcl

foreach lib [platform_libs TT {}] {
  read_liberty -ignore_miss_func $lib
}
set modeled {}
foreach line [split [tee -q -s result.string ls] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> module]} {
    dict set modeled $module 1
  }
}
write_verilog -noattr $::env(MODELS)

# Cells of the netlists that Liberty gives no model
set used {}
foreach netlist $::env(NETLISTS) {
  set file [open $netlist]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} {
      dict set used $cell 1
    }
  }
  close $file
}

set file [open scripts/scan_shift/clock_gate.v]
set text [read $file]
close $file
set template [string range $text [string first "module CELL" $text] end]
set models [open $::env(MODELS) a]
set gates 0
set physical 0
set unknown {}
foreach cell [dict keys $used] {
  if {[dict exists $modeled $cell] || ![string match *_ASAP7_75t_* $cell]} continue
  if {[string match ICG* $cell]} {
    puts $models [regsub {module CELL} $template "module $cell"]
    incr gates
  } elseif {[regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} $cell]} {
    puts $models "module $cell ();\nendmodule"
    incr physical
  } else {
    lappend unknown $cell
  }
}
close $models

if {[llength $unknown]} {
  error "no model for [join $unknown {, }]"
}
puts "cell models: [dict size $modeled] from Liberty, $gates clock gates, $physical physical-only cells"

#!/usr/bin/env tclsh
# Cells by module and flavour of an ASAP7 netlist, held to the cell limits.
# Usage: cell_count.tcl NETLIST TOP MAX_CELLS

# The kit update replaces each banned cell (FA, HA, SLVT XOR and XNOR) by about
# four, so they stay under 3% of instances
set slvt_limit_pct 35.0
set banned_limit_pct 3.0

proc fail {message} {
  puts "CELL COUNT FAIL: $message"
  exit 1
}

if {[llength $argv] != 3} {
  fail "usage: cell_count.tcl NETLIST TOP MAX_CELLS"
}
lassign $argv netlist top max_cells
if {![file readable $netlist]} {
  fail "cannot read $netlist"
}

# Parse modules and instances
set keywords {module endmodule input output inout wire reg assign supply0 supply1 parameter localparam}
set identifier {(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)}
set module ""
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp "^\\s*module\\s+$identifier" $line -> name]} {
    set module $name
    set contents($module) {}
    continue
  }
  if {[regexp {^\s*endmodule} $line]} {
    set module ""
    continue
  }
  if {$module eq ""} continue
  if {[regexp "^\\s*$identifier\\s+$identifier\\s*\\(" $line -> type instance]} {
    if {$type in $keywords} continue
    dict lappend contents($module) $type $instance
  }
}
close $handle

if {![info exists contents($top)]} {
  fail "module $top not found in $netlist"
}

# Leaf cells of one instance of a module, by cell type, through its submodules
proc leaf_cells {module} {
  global contents leaf_memo
  if {[info exists leaf_memo($module)]} {
    return $leaf_memo($module)
  }
  set counts {}
  dict for {type instances} $contents($module) {
    set number [llength $instances]
    if {[info exists contents($type)]} {
      dict for {cell count} [leaf_cells $type] {
        dict incr counts $cell [expr {$count * $number}]
      }
    } else {
      dict incr counts $type $number
    }
  }
  set leaf_memo($module) $counts
  return $counts
}

# How many times each module appears under the top
proc count_uses {module multiplicity} {
  global contents uses
  dict incr uses $module $multiplicity
  dict for {type instances} $contents($module) {
    if {[info exists contents($type)]} {
      count_uses $type [expr {$multiplicity * [llength $instances]}]
    }
  }
}
set uses {}
count_uses $top 1

proc total {counts} {
  set sum 0
  dict for {cell count} $counts { incr sum $count }
  return $sum
}

# Cells by module
puts [format "%-60s %6s %8s %8s" module uses "each" "in all"]
foreach module [lsort [dict keys $uses]] {
  set each [total [leaf_cells $module]]
  set number [dict get $uses $module]
  puts [format "%-60s %6d %8d %8d" $module $number $each [expr {$each * $number}]]
}
puts ""

# Classes of the flattened top
set cells 0
set macros 0
set slvt 0
set buffers 0
set ties 0
set clock_gates 0
set flops 0
set physical 0
set banned {}
dict for {cell count} [leaf_cells $top] {
  if {![regexp {^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$} $cell -> function flavour]} {
    incr macros $count
    puts [format "macro %-40s %d" $cell $count]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $function]} {
    incr physical $count
    continue
  }
  incr cells $count
  if {$flavour eq "SL"} { incr slvt $count }
  if {[regexp {^(BUF|HB)} $function]} { incr buffers $count }
  if {[regexp {^TIE} $function]} { incr ties $count }
  if {[regexp {^ICG} $function]} { incr clock_gates $count }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $function]} { incr flops $count }
  if {[regexp {^(FA|HA)} $function] || ($flavour eq "SL" && [regexp {^X(N)?OR} $function])} {
    dict incr banned $cell $count
  }
}
if {$cells == 0} {
  fail "no ASAP7 cells found under $top"
}

set instances [expr {$cells + $macros}]
set logic [expr {$cells - $buffers - $ties}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
set banned_count [total $banned]
set banned_pct [expr {100.0 * $banned_count / $instances}]

puts [format "cells %d (logic %d, buffers %d, ties %d), flops %d, clock gates %d, macros %d, taps and fill %d" \
  $cells $logic $buffers $ties $flops $clock_gates $macros $physical]
puts [format "SLVT %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells $slvt_pct $slvt_limit_pct]
puts [format "FA, HA, SLVT XOR/XNOR %d of %d instances, %.2f%% (limit under %.0f%%)" \
  $banned_count $instances $banned_pct $banned_limit_pct]
dict for {cell count} $banned {
  puts [format "  %-30s %d" $cell $count]
}

set failures {}
if {$slvt_pct > $slvt_limit_pct} {
  lappend failures [format "SLVT share %.1f%% over %.0f%%" $slvt_pct $slvt_limit_pct]
}
if {$banned_pct >= $banned_limit_pct} {
  lappend failures [format "banned cells %.2f%% not under %.0f%%" $banned_pct $banned_limit_pct]
}
if {$logic > $max_cells} {
  lappend failures "logic cells $logic over $max_cells"
}
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "CELL COUNT PASS"

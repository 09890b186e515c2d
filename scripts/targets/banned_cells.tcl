#!/usr/bin/env tclsh
# Instances of the kit update's banned cells in one level's netlist, through
# its modules. The updated kit allows none.
# Usage: banned_cells.tcl NETLIST TOP BAN_LIST

proc fail {message} {
  puts "BANNED CELLS FAIL: $message"
  exit 1
}

if {[llength $argv] != 3} {
  fail "usage: banned_cells.tcl NETLIST TOP BAN_LIST"
}
lassign $argv netlist top ban_list
foreach file [list $netlist $ban_list] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

set banned {}
set handle [open $ban_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend banned $line
  }
}
close $handle
if {![llength $banned]} {
  fail "the ban list $ban_list is empty"
}

# Modules and the cells they instantiate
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

# Banned leaf instances under the top, with their paths
proc walk {module prefix} {
  global contents banned found cells
  dict for {type instances} $contents($module) {
    foreach instance $instances {
      if {[info exists contents($type)]} {
        walk $type $prefix$instance/
      } else {
        incr cells
        if {$type in $banned} {
          lappend found [list $prefix$instance $type]
        }
      }
    }
  }
}
set found {}
set cells 0
walk $top ""
if {$cells == 0} {
  fail "no cell found under $top in $netlist"
}

foreach record [lrange $found 0 19] {
  puts [format "  %-60s %s" {*}$record]
}
if {[llength $found]} {
  fail "[llength $found] banned instances of $cells under $top in $netlist"
}
puts "BANNED CELLS PASS: none of [llength $banned] banned cells among $cells instances under $top in $netlist"

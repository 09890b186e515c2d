# Scan flops under a top module, counted over the netlists that define it and
# its blocks. Usage: tclsh count_flops.tcl TOP NETLIST...

lassign $argv top
set own {}
set children {}
foreach netlist [lrange $argv 1 end] {
  set file [open $netlist]
  set module ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^module\s+([A-Za-z_][A-Za-z0-9_]*)} $line -> module]} {
      dict set own $module 0
      dict set children $module {}
    } elseif {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} {
      if {[string match SDFH* $cell]} {
        dict incr own $module
      } elseif {![string match *_ASAP7_75t_* $cell]} {
        dict lappend children $module $cell
      }
    }
  }
  close $file
}

proc flops_under {module} {
  global own children
  if {![dict exists $own $module]} {
    return 0
  }
  set count [dict get $own $module]
  foreach child [dict get $children $module] {
    incr count [flops_under $child]
  }
  return $count
}

if {![dict exists $own $top]} {
  puts stderr "no module $top in [lrange $argv 1 end]"
  exit 1
}
puts [flops_under $top]

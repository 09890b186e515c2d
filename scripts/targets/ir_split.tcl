#!/usr/bin/env tclsh
# Static IR drop of the slice and the top added per rail, under 3% of the supply.
# Usage: ir_split.tcl SLICE_REPORT UNIT_REPORT (sign-off's report.json of each level)

package require json

set limit_pct 3.0

proc fail {message} {
  puts "IR DROP SPLIT FAIL: $message"
  exit 1
}

# Drop of each rail in one level's report, from its ir items (drop/NET)
proc rail_drops {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[catch {json::json2dict $text} report]} {
    fail "$path is not JSON: $report"
  }
  if {[dict exists $report not_run] && "ir" in [dict get $report not_run]} {
    fail "$path is of a run that left out the ir check"
  }
  if {![dict exists $report checks ir items]} {
    fail "$path has no ir check"
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    set status [dict get $item status]
    set text [dict get $item text]
    if {![regexp {^drop/(.+)$} $name -> net]} continue
    if {$status eq "error" || ![regexp {^([-+0-9.eE]+) %} $text -> drop]} {
      fail "$path: $name was not measured ($status: $text)"
    }
    dict set drops $net $drop
  }
  if {![dict size $drops]} {
    fail "$path has no drop/NET item in its ir check"
  }
  return $drops
}

if {[llength $argv] != 2} {
  fail "usage: ir_split.tcl SLICE_REPORT UNIT_REPORT"
}
lassign $argv slice_report unit_report
set slice [rail_drops $slice_report]
set unit [rail_drops $unit_report]
if {[lsort [dict keys $slice]] ne [lsort [dict keys $unit]]} {
  fail "the levels' rails differ: slice [lsort [dict keys $slice]], top [lsort [dict keys $unit]]"
}

set over {}
set lines {}
foreach net [lsort [dict keys $slice]] {
  set total [expr {[dict get $slice $net] + [dict get $unit $net]}]
  lappend lines [format "%s %.3f%% + %.3f%% = %.3f%%" $net [dict get $slice $net] [dict get $unit $net] $total]
  if {$total >= $limit_pct} {
    lappend over $net
  }
}
set figures "[join $lines {, }] (slice + top, under [format %.0f $limit_pct]% per rail)"
if {[llength $over]} {
  puts "IR DROP SPLIT FAIL: $figures"
  exit 1
}
puts "IR DROP SPLIT PASS: $figures"

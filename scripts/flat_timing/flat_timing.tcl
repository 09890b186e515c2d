# Flat timing of depth_unit with its eight depth_slice copies, one mode and corner a session (sta)

set mode $::env(MODE)
set corner $::env(CORNER)
set clocks $::env(CLOCKS)
set judged $::env(JUDGE)
set reports $::env(REPORTS)
set skew_limit 30.0
file mkdir $reports

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# Worst path of one kind over every path group, as its slack in ps and its
# ends. A later search frees the path ends, so they are read at once.
proc worst_path {side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [picoseconds [$path_end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set start [[$path_end path] start_path]
      set start_name [expr {$start eq "NULL" ? "an unknown start" : [get_full_name [$start pin]]}]
      set worst [list $slack $start_name [get_full_name [$path_end pin]]]
    }
  }
  return $worst
}

proc describe {worst} {
  return [format "%.1f ps, %s to %s" {*}$worst]
}

# Clock arrival at a register, midway between early and late
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [$path arrival]
  }
  return [picoseconds [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

# Level of an instance: top or the slice copy that holds it
proc level_of {instance} {
  global slices
  foreach slice $slices {
    if {[string first $slice/ $instance] == 0} {
      return $slice
    }
  }
  return top
}

# Earliest and latest clock arrival among registers, by level
proc extremes {registers} {
  global arrival
  set found {}
  foreach register $registers {
    set name [get_full_name $register]
    if {![dict exists $arrival $name]} continue
    set time [dict get $arrival $name]
    set level [level_of $name]
    if {![dict exists $found $level]} {
      dict set found $level [list $time $name $time $name]
    }
    lassign [dict get $found $level] early early_name late late_name
    if {$time < $early} {
      dict set found $level [list $time $name $late $late_name]
    } elseif {$time > $late} {
      dict set found $level [list $early $early_name $time $name]
    }
  }
  return $found
}

proc span {times} {
  if {![llength $times]} {
    return "none"
  }
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# An ICG whose enable or test enable is held at 1 passes no rising edge in
# OpenSTA, because the condition of its falling arc disables the default arc,
# and shift mode holds the test enable. The session reads copies of the
# sequential libraries without that condition, so gated registers stay timed.
proc timer_liberty {path} {
  if {![string match *_SEQ_* [file tail $path]]} {
    return $path
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    return $path
  }
  file mkdir $::env(LIBERTY_COPIES)
  set copy $::env(LIBERTY_COPIES)/[file tail $path]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

if {[catch {
  # Design: the top's netlist, then the slice's in place of its black box
  source flow/common/platform.tcl
  foreach library [platform_libs $corner {fakeram7_64x256 fakeram7_64x28}] {
    read_liberty [timer_liberty $library]
  }
  read_verilog $::env(UNIT_NETLIST)
  read_verilog $::env(SLICE_NETLIST)
  link_design depth_unit

  # Parasitics of each level, the slice's under each of its copies
  set slices [lsort [lmap cell [get_cells -filter "ref_name == depth_slice" *] {get_full_name $cell}]]
  if {[llength $slices] != 8} {
    error "[llength $slices] depth_slice instances in $::env(UNIT_NETLIST), not 8"
  }
  set slice_cells [llength [get_cells [lindex $slices 0]/*]]
  if {$slice_cells < 1000} {
    error "[lindex $slices 0] holds $slice_cells cells, so $::env(SLICE_NETLIST) did not fill the slice's black box"
  }
  read_spef $::env(UNIT_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }

  # Every loaded net carries parasitics. Unread inputs and tie cells drive no
  # load and have none, and a netlist that its parasitics do not match leaves
  # thousands of loaded nets bare.
  report_parasitic_annotation -report_unannotated > $reports/${mode}_${corner}_annotation.rpt
  set handle [open $reports/${mode}_${corner}_annotation.rpt]
  set annotation [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no annotation count in $reports/${mode}_${corner}_annotation.rpt"
  }
  set bare {}
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver] || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      lappend bare $name
    }
  }
  verdict "flat parasitics $mode $corner" [expr {![llength $bare]}] \
    "[llength $bare] loaded drivers without parasitics ($unannotated with unloaded ones)[expr {[llength $bare] ? ": [lrange $bare 0 4]" : ""}]"
  set instances [llength [get_cells -hierarchical *]]

  # Constraints of the top in this mode, with the tree's clocks where it is built
  set ::env(SIGNOFF_MODE) $mode
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc flow/unit/depth_unit.sdc
  read_sdc flow/unit/depth_unit_scan.sdc
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  puts "flat depth_unit, $mode mode at $corner, $instances instances, clocks $clocks"

  # Slack
  set setup [worst_path max]
  set hold [worst_path min]
  if {$setup eq "" || $hold eq ""} {
    error "no timed path in $mode mode at $corner"
  }
  puts "worst setup [describe $setup]"
  puts "worst hold [describe $hold]"
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${mode}_${corner}_hold.rpt
  if {"setup" in $judged} {
    verdict "flat setup $mode $corner" [expr {[lindex $setup 0] >= 0}] [describe $setup]
  }
  if {"hold" in $judged} {
    verdict "flat hold $mode $corner" [expr {[lindex $hold 0] >= 0}] [describe $hold]
  }

  # Skew between top and slice registers that share a path: the clock arrival
  # of each gclk register, then the registers on either side of each slice pin.
  # With skew_figure it is only reported.
  set skew_wanted [expr {"skew" in $judged || "skew_figure" in $judged}]
  if {$skew_wanted && $clocks ne "propagated"} {
    if {"skew" in $judged} {
      error "clocks are ideal in these views, so there is no skew to measure"
    }
    puts "top to slice skew: not measured, clocks are ideal in these views"
  } elseif {$skew_wanted} {
    set arrival {}
    foreach pin [all_registers -clock gclk -clock_pins] {
      set time [latency $pin]
      if {$time ne ""} {
        dict set arrival [get_full_name [$pin instance]] $time
      }
    }
    if {![dict size $arrival]} {
      error "no gclk register has a clock arrival"
    }

    # Launching and capturing registers of each slice pin; a pair on one
    # level is that level's own skew
    set worst 0.0
    set worst_pair ""
    set pins 0
    foreach slice $slices {
      foreach pin [get_pins $slice/*] {
        if {[get_property $pin direction] ni {input output} || [get_name $pin] eq "gclk"} continue
        set launch [extremes [get_fanin -to $pin -flat -only_cells -startpoints_only]]
        set capture [extremes [get_fanout -from $pin -flat -only_cells -endpoints_only]]
        dict for {from_level from} $launch {
          dict for {to_level to} $capture {
            if {$from_level eq $to_level} continue
            lassign $from early early_name late late_name
            lassign $to capture_early capture_early_name capture_late capture_late_name
            foreach {skew pair} [list \
                [expr {$capture_late - $early}] "$early_name to $capture_late_name" \
                [expr {$capture_early - $late}] "$late_name to $capture_early_name"] {
              if {abs($skew) > abs($worst) || $worst_pair eq ""} {
                set worst $skew
                set worst_pair $pair
              }
            }
          }
        }
        incr pins
      }
    }
    set top_times {}
    set slice_times {}
    dict for {name time} $arrival {
      if {[level_of $name] eq "top"} {
        lappend top_times $time
      } else {
        lappend slice_times $time
      }
    }
    puts "gclk arrival: top registers [span $top_times], slice registers [span $slice_times]"
    set figure [format "%.1f ps (at most %.0f) over %d slice pins%s" $worst $skew_limit $pins \
      [expr {$worst_pair ne "" ? ", $worst_pair" : ", no pair of top and slice registers found"}]]
    if {"skew" in $judged} {
      verdict "top to slice skew $mode $corner" [expr {$worst_pair ne "" && abs($worst) <= $skew_limit}] $figure
    } else {
      puts "top to slice skew: $figure"
    }
  }
} message]} {
  puts "FAIL flat timing $mode $corner: $message"
  incr failures
}

if {$failures} {
  puts "FLAT TIMING FAIL: $mode $corner, $failures failed"
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner"
exit 0

#!/usr/bin/env tclsh
# The late ASAP7 kit update, derived from the installed platform into a build
# folder: the banned cells, and the wire capacitance of M1 to M7 raised in the
# extraction rules and in the flow's layer RC.
# Usage: update.tcl OUTPUT_DIR

if {[llength $argv] != 1} {
  puts stderr "usage: update.tcl OUTPUT_DIR"
  exit 2
}
set output [lindex $argv 0]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $output

# Capacitance factors by routing level. M8, M9 and the pad layer, vias and
# resistance stay as they are.
set factors {1 1.10 2 1.10 3 1.10 4 1.06 5 1.06 6 1.06 7 1.06}

proc factor_of {level} {
  if {[dict exists $::factors $level]} {
    return [dict get $::factors $level]
  }
  return 1.0
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Banned cells
# Every full and half adder in every flavour the kit ships, and XOR and XNOR
# in SLVT, by the cell names of the kit's LEFs
set banned {}
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_file $lef]] {
    if {[regexp {^(FA|HA)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$} $name]
        || [regexp {^XN?OR[A-Za-z0-9]*_ASAP7_75t_SL$} $name]} {
      lappend banned $name
    }
  }
}
set banned [lsort -unique $banned]
foreach pattern {FA HA XOR XNOR} {
  if {![llength [lsearch -all -regexp $banned "^${pattern}\[0-9x\]"]]} {
    error "no $pattern cell found among the kit's LEFs"
  }
}
write_file $output/banned_cells.txt "[join $banned \n]\n"
puts "Banned cells: [llength $banned] ([join $banned {, }])"

# Extraction rules
# Each table line under a Metal N OVER, UNDER, DIAGUNDER or OVER-UNDER pattern
# reads: distance, coupling capacitance, ground (fringe) capacitance,
# resistance. Both capacitances are scaled by the wire's layer; RESOVER tables
# hold resistance alone and are copied.
proc scaled {value factor} {
  if {$value == 0} {
    return $value
  }
  return [format %.6g [expr {$value * $factor}]]
}

set rules_in $platform/rcx_patterns.rules
set lines {}
set level 0
set scale 0
set scaled_lines 0
array set first_entry {}
foreach line [split [read_file $rules_in] "\n"] {
  if {[regexp {^Metal\s+(\d+)\s+(\S+)} $line -> level kind]} {
    set scale [expr {$kind ne "RESOVER"}]
    set pattern [string trim $line]
    lappend lines $line
    continue
  }
  if {[regexp {^END DIST} $line]} {
    lappend lines $line
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {$scale && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
    lassign $fields distance coupling ground resistance
    set factor [factor_of $level]
    if {$factor != 1.0} {
      set new_coupling [scaled $coupling $factor]
      set new_ground [scaled $ground $factor]
      set line "$distance $new_coupling $new_ground $resistance"
      incr scaled_lines
    }
    if {![info exists first_entry($level)] && $coupling != 0 && $ground != 0} {
      set first_entry($level) [list $pattern $distance $coupling $ground [lindex $line 1] [lindex $line 2]]
    }
  }
  lappend lines $line
}
if {$scaled_lines == 0} {
  error "no capacitance entry scaled in $rules_in"
}
write_file $output/rcx_patterns.rules [join $lines "\n"]
puts "Extraction rules: $scaled_lines table lines scaled, written to $output/rcx_patterns.rules"
puts "First table entry of each layer (capacitance per unit length, as the rules give it):"
puts [format "%-6s %-7s %-22s %-8s %-28s %-28s" layer factor pattern distance "coupling old -> new" "ground old -> new"]
foreach level [lsort -integer [array names first_entry]] {
  lassign $first_entry($level) pattern distance coupling ground new_coupling new_ground
  puts [format "M%-5s %-7s %-22s %-8s %-28s %-28s" $level [factor_of $level] $pattern $distance \
    "$coupling -> $new_coupling" "$ground -> $new_ground"]
}

# Layer RC of the flow's estimates
# set_layer_rc -layer MN takes the factor of its layer. The platform's
# set_wire_rc averages over the layers; it takes the larger factor, since
# short signal wiring lies mostly on M2 and M3.
set rc_in $platform/setRC.tcl
set lines {}
set scaled_layers {}
foreach line [split [read_file $rc_in] "\n"] {
  if {[regexp {^(\s*set_layer_rc\s+-layer\s+M(\d+)\s+.*-capacitance\s+)(\S+)(.*)$} $line -> head level capacitance tail]} {
    set factor [factor_of $level]
    set new [format %.5E [expr {$capacitance * $factor}]]
    puts [format "set_layer_rc M%s: capacitance %s -> %s fF/um (x%s)" $level $capacitance $new $factor]
    set line "$head$new$tail"
    lappend scaled_layers M$level
  } elseif {[regexp {^(\s*set_wire_rc\s+(-signal|-clock)\s+.*-capacitance\s+)(\S+)(.*)$} $line -> head kind capacitance tail]} {
    set new [format %.5E [expr {$capacitance * 1.10}]]
    puts [format "set_wire_rc %s: capacitance %s -> %s fF/um (x1.10)" $kind $capacitance $new]
    set line "$head$new$tail"
  }
  lappend lines $line
}
if {[lsort $scaled_layers] ne {M1 M2 M3 M4 M5 M6 M7}} {
  error "set_layer_rc of M1 to M7 not all found in $rc_in: $scaled_layers"
}
write_file $output/setRC.tcl "# Layer RC of the platform (setRC.tcl) with the kit update's capacitance, written by flow/kit/update.tcl\n[join $lines \n]"
puts "Layer RC: written to $output/setRC.tcl"

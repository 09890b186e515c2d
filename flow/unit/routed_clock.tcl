# Timing on the routed clock: a global route's parasitics on the clock nets,
# the placement's estimates on every other net.
#
# The route stage repairs on placement estimates, with the clock wires
# estimated on M5. At global route the slices' clock pins came up to 100 ps
# later than that estimate and spread over 75 ps (run 042), so the repair
# balanced hold and setup against a clock that the route did not build. Here a
# first global route gives each clock net its parasitics once; every later
# estimate of the signal nets is written out as SPEF, its clock nets' sections
# are replaced by the route's, and the result is read back. OpenSTA drops the
# estimates of every net when a SPEF is read, so a SPEF of the clock nets
# alone would leave the signal nets without wires.

# The D_NET sections of the named nets in a SPEF, by net name
proc spef_sections {file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set sections [dict create]
  set in [open $file]
  set name ""
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set net [lindex [split $line] 1]
      set name [expr {[dict exists $wanted $net] ? $net : ""}]
      set text ""
    }
    if {$name ne ""} {
      append text $line "\n"
      if {[string match {\*END*} $line]} {
        dict set sections $name $text
        set name ""
      }
    }
  }
  close $in
  return $sections
}

# A copy of a SPEF with the given sections in place of its own; returns how
# many it replaced
proc replace_spef_sections {in out sections} {
  set fin [open $in]
  set fout [open $out w]
  set skip 0
  set replaced 0
  while {[gets $fin line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set net [lindex [split $line] 1]
      if {[dict exists $sections $net]} {
        puts -nonewline $fout [dict get $sections $net]
        set skip 1
        incr replaced
        continue
      }
    }
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    puts $fout $line
  }
  close $fin
  close $fout
  return $replaced
}

# Global route once and keep the clock nets' parasitics of each corner
proc capture_routed_clock {corners spef_base} {
  global routed_clock_sections routed_clock_corners
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend names [$net getName]
    }
  }
  if {![llength $names]} {
    error "routed clock: no net of type CLOCK"
  }
  estimate_parasitics -global_routing -spef_file $spef_base.spef
  set routed_clock_corners $corners
  set routed_clock_sections [dict create]
  foreach corner $corners {
    set sections [spef_sections ${spef_base}_$corner.spef $names]
    if {[dict size $sections] != [llength $names]} {
      error "routed clock: [dict size $sections] of [llength $names] clock nets in ${spef_base}_$corner.spef"
    }
    dict set routed_clock_sections $corner $sections
    file delete ${spef_base}_$corner.spef
  }
  puts "Routed clock: parasitics of [llength $names] clock nets kept from the global route"
}

# Placement estimates for the signal nets, the global route's for the clock
proc estimate_on_routed_clock {spef_base} {
  global routed_clock_sections routed_clock_corners
  estimate_parasitics -placement -spef_file $spef_base.spef
  foreach corner $routed_clock_corners {
    set sections [dict get $routed_clock_sections $corner]
    set replaced [replace_spef_sections ${spef_base}_$corner.spef ${spef_base}_${corner}_clock.spef $sections]
    if {$replaced != [dict size $sections]} {
      error "routed clock: $replaced of [dict size $sections] clock nets found in the estimates at $corner"
    }
    read_spef -corner $corner ${spef_base}_${corner}_clock.spef
  }
}

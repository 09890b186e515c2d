# Scan of the top's own flip-flops. The swap and the test enables are the
# slice flow's; the top's chains are stitched here, within one clock each.

source flow/common/scan.tcl

# The clock port that reaches a clock pin, through clock gates and buffers
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage may sit inside a chain but never ends one
proc first_stage {inst} {
  return [string match */first_stage* [$inst getName]]
}

# Each clock's scan flops are split by x into one part for each of its
# chains, and each part is ordered by the slice flow's sectors around the
# point between its chain's pins.
proc unit_scan_stitch {block unit_chains} {
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $unit_chains $clock]} {
      error "scan flop [$inst getName] is clocked by '$clock', which has no chain"
    }
    dict lappend by_clock $clock [list $inst [lindex [inst_centre $inst] 0]]
  }

  set lengths {}
  dict for {clock chains} $unit_chains {
    if {![dict exists $by_clock $clock]} {
      error "no scan flops on $clock"
    }
    set flops [lsort -integer -index 1 [dict get $by_clock $clock]]
    set count [llength $flops]
    set parts [llength $chains]
    for {set part 0} {$part < $parts} {incr part} {
      set chain [lindex $chains $part]
      set members [lmap entry [lrange $flops [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]] {lindex $entry 0}]
      set input [$block findBTerm "scan_in\[$chain\]"]
      set output [$block findBTerm "scan_out\[$chain\]"]
      if {$input eq "NULL" || $output eq "NULL"} {
        error "no scan_in\[$chain\] or scan_out\[$chain\]"
      }
      lassign [term_centre $input] ix iy
      lassign [term_centre $output] ox oy
      set order [sector_order $members [list [expr {($ix + $ox) / 2}] [expr {($iy + $oy) / 2}]]]

      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index]]} break
      }
      if {$index < 0} {
        error "chain $chain has no flop that can end it"
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

      set previous [port_net $block "scan_in\[$chain\]"]
      foreach inst $order {
        connect_pin $inst SI $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          $qn connect $previous
        }
      }

      # scan_out is tied low in the RTL
      set tie [$output getNet]
      if {$tie ne "NULL"} {
        $output disconnect
        remove_idle_tie $tie
      }
      $output connect $previous
      lappend lengths $chain $clock [llength $order]
    }
  }
  return $lengths
}

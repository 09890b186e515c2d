# Scan by odb: flop swap after the floorplan, stitching after global placement.
# ASAP7 scan flops (SDFH) have only QN, so every chain inverts at each flop.

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Remove a tie cell once it drives nothing
proc remove_idle_tie {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Replace each DFFHQN flop by the SDFH flop of its drive and flavour, keeping its
# name, and join its scan enable. SI stays open until the chains are stitched.
proc scan_replace_flops {block enable_port} {
  set db [ord::get_db]
  set enable [port_net $block $enable_port]
  set replaced 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        connect_pin $scan $pin $net
      }
    }
    connect_pin $scan SE $enable
    incr replaced
  }
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  return $replaced
}

# Clock gates pass the clock while scan_enable is high
proc scan_connect_gates {block enable_port} {
  set enable [port_net $block $enable_port]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set tie [[$inst findITerm SE] getNet]
    connect_pin $inst SE $enable
    if {$tie ne "NULL"} {
      remove_idle_tie $tie
    }
    incr gates
  }
  return $gates
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc term_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A first synchronizer stage takes its data straight from a port
proc takes_port_data {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Order flops for one chain whose ends lie at one point: equal-count sectors of
# angle round that point, walked outwards and inwards in turn. With an even
# number of sectors the chain ends beside where it started.
proc sector_order {flops point} {
  lassign $point px py
  set entries {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend entries [list $inst [expr {atan2($y - $py, $x - $px)}] [expr {hypot($x - $px, $y - $py)}]]
  }
  set entries [lsort -real -decreasing -index 1 $entries]
  set count [llength $entries]
  set sectors [expr {max(2, 2 * round(sqrt($count) / 4.0))}]
  set order {}
  for {set sector 0} {$sector < $sectors} {incr sector} {
    set first [expr {$sector * $count / $sectors}]
    set last [expr {($sector + 1) * $count / $sectors - 1}]
    set direction [expr {$sector % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -real $direction -index 2 [lrange $entries $first $last]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Stitch the scan flops into chains by location: flops split by x into equal
# halves (or more parts), each part from scan_in[i] to scan_out[i].
proc scan_stitch {block chains} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst [lindex [inst_centre $inst] 0]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set part {}
    foreach entry [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]] {
      lappend part [lindex $entry 0]
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      error "no scan_in\[$chain\] or scan_out\[$chain\]"
    }
    lassign [term_centre $input] ix iy
    lassign [term_centre $output] ox oy
    set order [sector_order $part [list [expr {($ix + $ox) / 2}] [expr {($iy + $oy) / 2}]]]

    # Keep a first synchronizer stage off the chain's end
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![takes_port_data [lindex $order $index]]} break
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
    lappend lengths [llength $order]
  }
  return $lengths
}

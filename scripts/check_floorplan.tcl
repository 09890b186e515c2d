# Floorplan, power grid and scan targets of a placed block.
# Run by openroad with SETTINGS, FLOORPLAN_DB and PLACED_DB in the environment.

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

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc is_tap {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Starting utilization: synthesized cells and macros over the core, before
# scan. The core is the one fixed at the RTL freeze, where they filled 48%.
proc check_utilization {block} {
  global core_width core_height
  set utilization 0.48
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_tap $master]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set ratio [expr {$area / $core_area}]
  verdict core [expr {abs([microns [$core dx]] - $core_width) < 0.001 && abs([microns [$core dy]] - $core_height) < 0.001}] \
    [format "%.3f x %.3f um (fixed at %.3f x %.3f um)" [microns [$core dx]] [microns [$core dy]] $core_width $core_height]
  verdict utilization [expr {abs($ratio - $utilization) <= 0.01}] \
    [format "%.2f%% of %.1f um2 (planned %.0f%%)" [expr {100 * $ratio}] $core_area [expr {100 * $utilization}]]
}

# Macros flush with the west and east core edges, two high, in the planned
# orientation of their side and height, with no cell inside their keep-out
proc check_macros {block} {
  global macro_orientation macro_halo dbu
  set core [$block getCoreArea]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set macros {}
  set places {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
      set side west
    } elseif {[$box xMax] == [$core xMax]} {
      set side east
    } else {
      verdict macro_side 0 "[$inst getName] is at neither side edge"
      continue
    }
    set height [expr {[lindex [centre $box] 1] > $centre_y ? "upper" : "lower"}]
    set place $side,$height
    lappend places $place
    set planned [dict get $macro_orientation $place]
    verdict macro_orientation [expr {[$inst getOrient] eq $planned && [$inst isFixed]}] \
      "[$inst getName] $place [$inst getOrient] [$inst getPlacementStatus] (planned $planned, fixed)"
  }
  verdict macro_places [expr {[lsort $places] eq [lsort [dict keys $macro_orientation]]}] \
    "[llength $macros] macros at [lsort $places]"

  # Each side's pair stands against the north edge, the lower one right below
  set track [expr {round(0.048 * $dbu)}]
  foreach side {west east} {
    set column {}
    foreach inst $macros {
      set box [$inst getBBox]
      if {($side eq "west") == ([$box xMin] == [$core xMin])} {
        lappend column [list [$box yMin] [$box yMax]]
      }
    }
    set column [lsort -integer -index 0 $column]
    set stacked [expr {[llength $column] == 2
      && [$core yMax] - [lindex $column 1 1] < $track
      && [lindex $column 1 0] - [lindex $column 0 1] < $track}]
    verdict macro_stack $stacked "$side pair at [lmap pair $column {format %.3f-%.3f [microns [lindex $pair 0]] [microns [lindex $pair 1]]}] um, core top [microns [$core yMax]] um"
  }

  set halo [expr {round($macro_halo * $dbu)}]
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
        incr intruders
      }
    }
  }
  verdict keep_out [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
}

# Every macro joined to both supplies by vias from its M4 rails to the straps
proc check_macro_grid {block} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set counts {}
    foreach name {VDD VSS} {
      set vias 0
      foreach wire [[$block findNet $name] getSWires] {
        foreach shape [$wire getWires] {
          if {![$shape isVia]} continue
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "M4"} continue
          if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
              && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            incr vias
          }
        }
      }
      lappend counts $vias
    }
    verdict macro_grid [expr {[lindex $counts 0] > 0 && [lindex $counts 1] > 0}] \
      "[$inst getName] has [lindex $counts 0] VDD and [lindex $counts 1] VSS vias from M4"
  }
}

# Signal pins on the die's south edge and the pin layer, buses bit-ascending
# from west to east. Power pins on the power pin layer only.
proc check_pins {block} {
  global pin_layer power_pin_layer
  set die [$block getDieArea]
  set misplaced {}
  set positions {}
  set signals 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    incr signals
    set boxes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] { lappend boxes $box }
    }
    if {[llength $boxes] != 1} {
      lappend misplaced "$name has [llength $boxes] shapes"
      continue
    }
    set box [lindex $boxes 0]
    if {[[$box getTechLayer] getName] ne $pin_layer || [$box yMin] != [$die yMin]} {
      lappend misplaced "$name on [[$box getTechLayer] getName] at y [microns [$box yMin]]"
      continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend positions $bus [list $bit [lindex [centre $box] 0]]
    }
  }
  verdict pin_edge [expr {$signals > 0 && ![llength $misplaced]}] \
    "$signals signal pins on the south edge on $pin_layer[expr {[llength $misplaced] ? ", not: [lrange $misplaced 0 4]" : ""}]"

  set disordered {}
  dict for {bus bits} $positions {
    set by_bit [lsort -integer -index 0 $bits]
    set by_x [lsort -real -index 1 $bits]
    if {$by_bit ne $by_x} {
      lappend disordered $bus
    }
  }
  verdict pin_order [expr {[dict size $positions] > 0 && ![llength $disordered]}] \
    "[dict size $positions] buses bit-ascending west to east[expr {[llength $disordered] ? ", not: $disordered" : ""}]"

  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set layers {}
    if {$net ne "NULL"} {
      foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
          foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
      }
    }
    set layers [lsort -unique $layers]
    verdict power_pins [expr {$layers eq [list $power_pin_layer]}] "$name pins on [expr {[llength $layers] ? $layers : "nothing"}]"
  }
}

# Routing layers of the block, and no supply wire above the top layer
proc check_layers {block} {
  global min_routing_layer max_routing_layer
  set tech [[ord::get_db] getTech]
  set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set bottom [[$tech findLayer $min_routing_layer] getRoutingLevel]
  set block_bottom [$block getMinRoutingLayer]
  set block_top [$block getMaxRoutingLayer]
  verdict routing_layers [expr {$block_bottom >= $bottom && $block_top <= $top && $top <= 6}] \
    "signal routing on levels $block_bottom to $block_top (settings $min_routing_layer to $max_routing_layer, ceiling M6)"

  set above {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top} {
          lappend above [$net getName]/[$layer getName]
        }
      }
    }
  }
  set above [lsort -unique $above]
  verdict supply_layers [expr {![llength $above]}] "supply wires above $max_routing_layer: [expr {[llength $above] ? $above : "none"}]"
}

# Input pins and ports that a net reaches, through any buffers that repair added
proc through_buffers {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach term [$current getBTerms] {
      lappend ports [$term getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

# Chains from scan_in[i] through SI and QN to scan_out[i], covering every scan
# flop once, and every scan flop and clock gate enabled by the scan enable
proc check_scan {block} {
  global scan_chains scan_enable_port
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] 0
    }
  }
  set unscanned 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr unscanned }
  }
  verdict scan_flops [expr {[dict size $flops] > 0 && $unscanned == 0}] \
    "[dict size $flops] scan flops, $unscanned flops without scan"

  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
      verdict scan_chain 0 "chain $chain has no scan_in or scan_out port"
      continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL"} {
      lassign [through_buffers $net] pins ports
      if {[$output getName] in $ports} {
        set ended 1
        break
      }
      set next {}
      foreach iterm $pins {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $flops [$inst getName]]} {
          lappend next $inst
        }
      }
      if {[llength $next] != 1 || [dict get $flops [[lindex $next 0] getName]]} break
      set last [lindex $next 0]
      dict set flops [$last getName] 1
      incr length
      set net [[$last findITerm QN] getNet]
    }
    set first_stage 0
    if {$last ne ""} {
      set data [[$last findITerm D] getNet]
      set first_stage [expr {$data ne "NULL" && [llength [$data getBTerms]] > 0}]
    }
    verdict scan_chain [expr {$ended && $length > 0 && !$first_stage}] \
      "chain $chain: scan_in\[$chain\] to [expr {$ended ? "scan_out\[$chain\]" : "a break"}] through $length flops[expr {$first_stage ? ", ending on a flop fed by a port" : ""}]"
    lappend lengths $length
  }
  set stitched 0
  dict for {name seen} $flops { incr stitched $seen }
  verdict scan_count [expr {[llength $lengths] == $scan_chains && $stitched == [dict size $flops]}] \
    "$scan_chains chains planned, lengths [join $lengths { and }], $stitched of [dict size $flops] flops stitched"

  set enabled {}
  foreach iterm [lindex [through_buffers [[$block findBTerm $scan_enable_port] getNet]] 0] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      dict set enabled [[$iterm getInst] getName] 1
    }
  }
  set loose {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} continue
    if {![dict exists $enabled [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
  verdict scan_enable [expr {![llength $loose]}] \
    "[llength $loose] scan flops or clock gates off $scan_enable_port[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"
}

# Every cell centre within the tap distance of a tap along both of its wells:
# a tap in its own row serves both, one in the row above or below serves the
# well it shares with that row
proc check_taps {block} {
  global tap_rule_um dbu
  set limit [expr {$tap_rule_um * $dbu}]
  set taps {}
  foreach inst [$block getInsts] {
    if {[is_tap [$inst getMaster]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [lindex [centre $box] 0]
    }
  }
  dict for {y xs} $taps {
    dict set taps $y [lsort -real $xs]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set far 0
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_tap $master] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [lindex [centre $box] 0]
    set y [$box yMin]
    set own [nearest_tap $taps $y $x]
    set above [nearest_tap $taps [expr {$y + $row_height}] $x]
    set below [nearest_tap $taps [expr {$y - $row_height}] $x]
    if {min($own, $above) > $limit || min($own, $below) > $limit} {
      incr far
    }
    incr checked
  }
  verdict taps [expr {$checked > 0 && $far == 0}] "$far of $checked cells beyond $tap_rule_um um of a tap on a well"
}

proc nearest_tap {taps y x} {
  if {![dict exists $taps $y]} {
    return inf
  }
  set xs [dict get $taps $y]
  set index [lsearch -sorted -real -bisect $xs $x]
  set best inf
  foreach candidate [list $index [expr {$index + 1}]] {
    if {$candidate >= 0 && $candidate < [llength $xs]} {
      set best [expr {min($best, abs([lindex $xs $candidate] - $x))}]
    }
  }
  return $best
}

if {[catch {
  source $::env(SETTINGS)

  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set dbu [$floorplan_block getDbUnitsPerMicron]
  puts "Floorplan $::env(FLOORPLAN_DB), placed $::env(PLACED_DB)"
  check_utilization $floorplan_block

  read_db $::env(PLACED_DB)
  set block [ord::get_db_block]
  check_macros $block
  check_macro_grid $block
  check_pins $block
  check_layers $block
  check_scan $block
  check_taps $block
} message]} {
  puts "FAIL check: $message"
  incr failures
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"

# Holds the placed depth_unit and its flow settings to the floorplan and scan
# targets: slices in two rows of four in R0, channels, strip and north margin,
# keep-outs, pin edges and order, routing layers, the top's scan chains and
# the tap rule. Run by openroad with PLACED_DB in the environment.

source flow/unit/settings.tcl
source flow/unit/views.tcl
read_unit_lefs
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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

proc dbu_of {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc is_tap {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

set die [$block getDieArea]

# Slices: eight, R0 and fixed, in two rows of four
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "depth_slice"} {
    lappend slices $inst
  }
}
set columns {}
set rows {}
set turned {}
foreach slice $slices {
  set box [$slice getBBox]
  dict lappend columns [$box xMin] $box
  dict lappend rows [$box yMin] $box
  if {[$slice getOrient] ne "R0" || ![$slice isFixed]} {
    lappend turned "[$slice getName] [$slice getOrient] [$slice getPlacementStatus]"
  }
}
verdict slice_count [expr {[llength $slices] == 8}] "[llength $slices] slices"
verdict slice_orientation [expr {![llength $turned]}] \
  [expr {[llength $turned] ? "not R0 and fixed: $turned" : "all R0 and fixed"}]
verdict slice_grid [expr {[dict size $columns] == 4 && [dict size $rows] == 2}] \
  "[dict size $columns] columns of x, [dict size $rows] rows of y"

# Channels between neighbouring columns and between the rows, at most 12 um
set channels {}
set lefts [lsort -integer [dict keys $columns]]
for {set index 1} {$index < [llength $lefts]} {incr index} {
  set west [lindex [dict get $columns [lindex $lefts $index-1]] 0]
  set east [lindex [dict get $columns [lindex $lefts $index]] 0]
  lappend channels [microns [expr {[$east xMin] - [$west xMax]}]]
}
set bottoms [lsort -integer [dict keys $rows]]
set near [lindex [dict get $rows [lindex $bottoms 0]] 0]
set far [lindex [dict get $rows [lindex $bottoms end]] 0]
lappend channels [microns [expr {[$far yMin] - [$near yMax]}]]
set widest [tcl::mathfunc::max {*}$channels]
verdict channels [expr {$widest <= 12.0 && [tcl::mathfunc::min {*}$channels] > 0}] \
  "[lmap width $channels {format %.2f $width}] um (at most 12)"

# Strip along the south edge and the north margin
set strip [microns [expr {[$near yMin] - [$die yMin]}]]
set north [microns [expr {[$die yMax] - [$far yMax]}]]
verdict strip [expr {$strip >= 60.0 && $strip <= 80.0}] [format "%.2f um high (60 to 80)" $strip]
verdict north_margin [expr {$north >= 8.0 && $north <= 12.0}] [format "%.2f um (about 10)" $north]

# Keep-outs: no cell within the halo of a macro, and the mapping cache fixed in R0
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo
        && [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
      incr intruders
      break
    }
  }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
set caches {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram7_64x28"} {
    lappend caches $macro
  }
}
verdict cache [expr {[llength $caches] == 1 && [[lindex $caches 0] getOrient] eq "R0" && [[lindex $caches 0] isFixed]
  && [[[lindex $caches 0] getBBox] yMax] < [$near yMin]}] "mapping cache fixed in R0 in the strip"

# The top's logic lies in the strip; repeaters may stand in the channels
set in_strip 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_tap $master] || [regexp {^(BUF|INV|HB)} [$master getName]]} continue
  incr logic
  if {[[$inst getBBox] yMax] <= [$near yMin]} {
    incr in_strip
  }
}
set share [expr {$logic ? 100.0 * $in_strip / $logic : 0}]
verdict logic_in_strip [expr {$share >= 95.0}] [format "%.1f%% of %d logic cells (at least 95%%)" $share $logic]

# Pins: south groups west to east, north pins on the north edge, all on the pin
# layer; each bus bit-ascending; gclk above the central channel
set groups {quad {^quad_} result {^result_} axi_read {^axi_(ar|r)} axi_write {^axi_(aw|w|b)}}
set spans {}
set misplaced {}
set positions {}
set edge_pins {south {} north {}}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] { lappend boxes $box }
  }
  if {[llength $boxes] != 1 || [[[lindex $boxes 0] getTechLayer] getName] ne $pin_layer} {
    lappend misplaced "$name not one shape on $pin_layer"
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set group ""
  dict for {candidate pattern} $groups {
    if {[regexp $pattern $name]} {
      set group $candidate
    }
  }
  dict lappend edge_pins [expr {[$box yMin] == [$die yMin] ? "south" : "north"}] [list $x $name]
  if {$group ne ""} {
    if {[$box yMin] != [$die yMin]} {
      lappend misplaced "$name not on the south edge"
    }
    dict lappend spans $group $x
  } elseif {[$box yMax] != [$die yMax]} {
    lappend misplaced "$name not on the north edge"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend positions $bus [list $bit $x]
  }
  if {$name eq "gclk"} {
    set gclk_x $x
  }
}
set crowded {}
foreach edge {south north} {
  set xs [lsort -real [lmap entry [dict get $edge_pins $edge] {lindex $entry 0}]]
  for {set index 1} {$index < [llength $xs]} {incr index} {
    if {[lindex $xs $index] - [lindex $xs [expr {$index - 1}]] < [dbu_of $pin_pitch]} {
      lappend crowded "$edge [format %.3f [microns [lindex $xs $index]]]"
    }
  }
}
verdict pins_apart [expr {![llength $crowded]}] \
  [expr {[llength $crowded] ? "closer than $pin_pitch um: [lrange $crowded 0 4]" : "every pin at least $pin_pitch um from the next"}]

verdict pin_edges [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : "south buses on the south edge, the rest on the north edge, all on $pin_layer"}]

set order_ok 1
set previous_east ""
foreach group {quad result axi_read axi_write} {
  if {![dict exists $spans $group]} {
    set order_ok 0
    continue
  }
  set xs [dict get $spans $group]
  if {$previous_east ne "" && [tcl::mathfunc::min {*}$xs] <= $previous_east} {
    set order_ok 0
  }
  set previous_east [tcl::mathfunc::max {*}$xs]
}
set south_west [tcl::mathfunc::min {*}[concat {*}[dict values $spans]]]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
verdict pin_order [expr {$order_ok && $south_west < $middle && $previous_east > $middle}] \
  [format "quad, result, AXI read, AXI write from west to east, %.1f to %.1f um around the middle %.1f um" \
    [microns $south_west] [microns $previous_east] [microns $middle]]

# South buses bit-ascending. The north edge has no order but for the slices'
# scan pins, which stand above their own slice: the RTL gives slice k the
# chains 2k and 2k + 1.
set disordered {}
set south_buses 0
dict for {bus bits} $positions {
  if {![regexp {^(quad_|result_|axi_)} $bus]} continue
  incr south_buses
  if {[lsort -integer -index 0 $bits] ne [lsort -real -index 1 $bits]} {
    lappend disordered $bus
  }
}
verdict bus_order [expr {![llength $disordered] && $south_buses > 0}] \
  [expr {[llength $disordered] ? "not bit-ascending: $disordered" : "$south_buses south buses bit-ascending from west to east"}]

set astray {}
set scan_pins 0
foreach bus {scan_in scan_out} {
  foreach entry [dict get $positions $bus] {
    lassign $entry bit x
    if {$bit >= 2 * [llength $slices]} continue
    incr scan_pins
    set box [[$block findInst slice_[expr {$bit / 2}]] getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      lappend astray "$bus\[$bit\]"
    }
  }
}
verdict slice_scan_pins [expr {![llength $astray] && $scan_pins == 4 * [llength $slices]}] \
  [expr {[llength $astray] ? "not above their slice: [lrange $astray 0 4]" : "$scan_pins slice scan pins above their own slice"}]

set west_column [lindex [dict get $columns [lindex $lefts 1]] 0]
set east_column [lindex [dict get $columns [lindex $lefts 2]] 0]
verdict gclk_pin [expr {[info exists gclk_x] && $gclk_x > [$west_column xMax] && $gclk_x < [$east_column xMin]}] \
  "gclk above the central channel"

# Routing layers and the grid's top layers
set layers_ok [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7" && $power_pin_layer eq "M6"}]
set grid_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict routing_layers [expr {$layers_ok && [dict exists $grid_layers M8] && [dict exists $grid_layers M9]}] \
  "signals $min_routing_layer to $max_routing_layer, slice power pins on $power_pin_layer, grid on [lsort [dict keys $grid_layers]]"

# Scan: each chain of the top runs from its scan_in to its scan_out through
# scan flops of its own clock only, every scan flop is on one chain, and no
# chain ends on a synchronizer's first stage
source flow/unit/scan.tcl

# Loads of a net through the port buffers and repeaters that repair added:
# the scan flops whose SI it reaches, and the output ports
proc chain_loads {net} {
  set flops {}
  set ports {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [chain_loads $output] more_flops more_ports
        lappend flops {*}$more_flops
        lappend ports {*}$more_ports
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  return [list $flops $ports]
}

set chained {}
set broken {}
dict for {clock chains} $unit_chains {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set reached 0
    while {$net ne "NULL" && $length <= 100000} {
      lassign [chain_loads $net] flops ports
      if {"scan_out\[$chain\]" in $ports && $last ne ""} {
        set reached 1
      }
      if {[llength $flops] != 1} break
      set next [lindex $flops 0]
      if {[dict exists $chained [$next getName]]} {
        lappend broken "chain $chain loops"
        break
      }
      dict set chained [$next getName] $chain
      if {[clock_port_of [$next findITerm CLK]] ne $clock} {
        lappend broken "chain $chain holds [$next getName] of another clock"
      }
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    if {!$reached} {
      lappend broken "chain $chain does not reach scan_out\[$chain\]"
    } elseif {[first_stage $last]} {
      lappend broken "chain $chain ends on [$last getName]"
    }
    puts "chain $chain on $clock: $length flip-flops"
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
verdict scan_chains [expr {![llength $broken] && $loose == 0}] \
  "[dict size $chained] scan flops on chains 16 to 23, $loose off any chain[expr {[llength $broken] ? ", [lrange $broken 0 4]" : ""}]"

# Taps: every cell within the kit's distance of a tap in its own row
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[is_tap $master]} {
    dict lappend taps [$box yMin] $x
  } else {
    lappend cells [list [$box yMin] $x [$inst getName]]
  }
}
set limit [expr {$tap_rule_um * $dbu}]
set far_cells {}
foreach cell $cells {
  lassign $cell y x name
  set nearest ""
  if {[dict exists $taps $y]} {
    foreach tap [dict get $taps $y] {
      set distance [expr {abs($tap - $x)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq "" || $nearest > $limit} {
    lappend far_cells $name
  }
}
verdict taps [expr {![llength $far_cells]}] \
  "[llength $cells] cells, [llength $far_cells] farther than $tap_rule_um um from a tap in their row[expr {[llength $far_cells] ? ": [lrange $far_cells 0 4]" : ""}]"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures targets missed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"

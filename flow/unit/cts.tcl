# depth_unit clock trees, then setup and hold repair on the propagated clocks

source flow/unit/settings.tcl
source flow/unit/views.tcl
source flow/unit/backend_settings.tcl
read_unit_lefs
read_unit_corners {SS FF}
read_db $build/3_3_place.odb
read_unit_sdc
set_platform_rc $min_routing_layer $max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

proc report_slack {stage} {
  puts "$stage: worst slack [format %.1f [sta::worst_slack -max]] ps,\
    total negative slack [format %.1f [sta::total_negative_slack -max]] ps,\
    worst hold slack [format %.1f [sta::worst_slack -min]] ps"
}

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_on {inst direction} {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$pin getMTerm] getIoType] eq $direction} {
      return $pin
    }
  }
  error "[$inst getName] has no $direction pin"
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc add_buffer {name master_name input_net output_net x y} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  [pin_on $buffer INPUT] connect $input_net
  [pin_on $buffer OUTPUT] connect $output_net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Late rising clock arrival at SS, in ps
proc clock_arrival {name} {
  sta::worst_slack -max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
}

proc mean_arrival {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [clock_arrival $name]}]
  }
  return [expr {$sum / [llength $names]}]
}

set slices [instances_of depth_slice]
set cache [lindex [instances_of fakeram7_64x28] 0]
set gclk_net [$block findNet gclk]

# Slices and mapping cache off gclk
# The tree builder would put the slices and the cache on a macro tree of
# their own. The slices get the hand-built branch below, and the cache joins
# the register tree once it is built.
foreach slice $slices {
  [$slice findITerm $slice_clock_pin] disconnect
}
set cache_pin [$cache findITerm $cache_clock_pin]
if {[$cache_pin getNet] ne $gclk_net} {
  error "[$cache getName]/$cache_clock_pin is not on gclk"
}
$cache_pin disconnect

# Clock gates by column
# The column copies of the quad and load buses share one enable, so one
# clock gate served the copies under all four columns, and its tree, laid
# along the strip, put them up to 164 ps after the strip's mean at global
# route (run 038). A gate whose registers spread over more than a column
# gets a clone for each further column, placed among that column's
# registers, with the same clock, enable and test enable.
set column_centres [lsort -real -unique [lmap slice $slices {lindex [centre [$slice getBBox]] 0}]]
proc column_of {x} {
  global column_centres
  set best 0
  for {set index 1} {$index < [llength $column_centres]} {incr index} {
    if {abs($x - [lindex $column_centres $index]) < abs($x - [lindex $column_centres $best])} {
      set best $index
    }
  }
  return $best
}
set gate_spread 100.0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set groups [dict create]
  set xs {}
  foreach load [input_loads $output] {
    set x [lindex [centre [[$load getInst] getBBox]] 0]
    lappend xs $x
    dict lappend groups [column_of $x] $load
  }
  if {[dict size $groups] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $gate_spread} continue
  set kept ""
  dict for {column loads} $groups {
    if {$kept eq "" || [llength $loads] > [llength [dict get $groups $kept]]} {
      set kept $column
    }
  }
  dict for {column loads} $groups {
    if {$column == $kept} continue
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [centre [[$load getInst] getBBox]] load_x load_y
      set x [expr {$x + $load_x / [llength $loads]}]
      set y [expr {$y + $load_y / [llength $loads]}]
    }
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_column$column]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [clock_net [$gate getName]_column${column}_gclk]
    [$clone findITerm GCLK] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "Clock gates: $clones clones for registers under further columns"
if {$clones} {
  detailed_placement
  estimate_parasitics -placement
}

# Strip trees of gclk, fclk and rclk
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mapping cache on the nearest leaf of the gclk register tree
lassign [centre [$cache_pin getBBox]] pin_x pin_y
set nearest ""
set nearest_distance 1e9
foreach inst [$block getInsts] {
  if {![string match clkbuf*_gclk* [$inst getName]]} continue
  set output [[pin_on $inst OUTPUT] getNet]
  set drives_register 0
  foreach load [input_loads $output] {
    if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {!$drives_register} continue
  lassign [centre [$inst getBBox]] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$distance < $nearest_distance} {
    set nearest $output
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  error "no leaf of the gclk tree for the mapping cache"
}
$cache_pin connect $nearest
puts [format "Mapping cache clock on %s, %.1f um away" [$nearest getName] $nearest_distance]
estimate_parasitics -placement

# Repeaters that the tree builder put on the wire from the north pin to the
# strip's roots give way to the spine
proc remove_buffer {inst} {
  global block
  set input [[pin_on $inst INPUT] getNet]
  set output [[pin_on $inst OUTPUT] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] eq $inst} continue
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set repeaters 0
while 1 {
  set loads [input_loads $gclk_net]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match wire* [$inst getName]]} break
  remove_buffer $inst
  incr repeaters
}
puts "Clock tree: $repeaters repeaters removed between gclk and the strip's roots"
estimate_parasitics -placement

# Spine
# Buffers from the tap up: the tap at the top of the strip, one where the
# spine crosses the row channel, one beside the north pin. Each takes over the
# loads of the net above it.
set slice_boxes [lmap slice $slices {$slice getBBox}]
set near_top 0
set far_bottom 1e12
set west_of_centre 0
set east_of_centre 1e12
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach box $slice_boxes {
  if {[$box yMin] < [$die yMax] / 2} {
    set near_top [expr {max($near_top, [$box yMax])}]
  } else {
    set far_bottom [expr {min($far_bottom, [$box yMin])}]
  }
  if {[$box xMax] <= $die_centre} {
    set west_of_centre [expr {max($west_of_centre, [$box xMax])}]
  } elseif {[$box xMin] >= $die_centre} {
    set east_of_centre [expr {min($east_of_centre, [$box xMin])}]
  }
}
set spine_x [expr {($west_of_centre + $east_of_centre) / 2.0 / $dbu}]
set row_channel_y [expr {($near_top + $far_bottom) / 2.0 / $dbu}]
lassign [centre [[$block findBTerm gclk] getBBox]] port_x port_y

set stages [list \
  gclk_tap [list $spine_x $spine_tap_y] \
  gclk_spine_channel [list $spine_x $row_channel_y] \
  gclk_spine_north [list $spine_x [expr {$port_y - 4.0}]]]
# insert_buffer appends a number to the names it is given, from one counter
# for instances and one for nets, so a buffer and a net given the same name
# can end up with the same number; a netlist with a cell and a wire of one
# name cannot be read back (run 029). Nets get a _net suffix.
proc inserted {instance} {
  global block
  return [$block findInst [get_full_name $instance]]
}
set spine {}
foreach {name location} $stages {
  set loads [lmap iterm [input_loads $gclk_net] {sta_pin $iterm}]
  lappend spine [inserted [insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location $location \
    -buffer_name $name -net_name ${name}_net]]
}
set tap [lindex $spine 0]
set tap_net [[pin_on $tap OUTPUT] getNet]
set strip_roots [input_loads $tap_net]

# Slice branch
# From a root beside the tap to a west and an east branch buffer, each in the
# column channel between its two columns and half-way between the rows, with
# a repeater half-way along each side's trunk. At each branch, a driver for
# each of its four slices runs one wire to a leaf buffer just below that
# slice's clock pin, so that every slice pin sits at the same wire length
# from the tap and only a leaf sees the pin's load. One buffer for all four
# wires saw 350 to 690 ps of slew at the leaves once routed.
set slice_pins {}
foreach slice $slices {
  lassign [centre [[$slice findITerm $slice_clock_pin] getBBox]] x y
  lappend slice_pins [list $slice $x $y]
}
set leaf_drop 3.0
set pin_rows [lsort -real -unique [lmap entry $slice_pins {lindex $entry 2}]]
set branch_y [expr {([lindex $pin_rows 0] + [lindex $pin_rows end]) / 2.0 - $leaf_drop}]
set root_y [expr {$spine_tap_y - 2.0}]
set trunk_net [clock_net gclk_slice_trunk]
add_buffer gclk_slice_root $clock_buffer $tap_net $trunk_net $spine_x $root_y
foreach side {west east} {
  set group [lmap entry $slice_pins {
    expr {(([lindex $entry 1] < $spine_x) == ($side eq "west")) ? $entry : [continue]}
  }]
  set xs [lsort -real -unique [lmap entry $group {lindex $entry 1}]]
  set branch_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]

  # Repeater half-way along the trunk, which runs along the top of the strip
  # and then up the column channel
  set across [expr {abs($branch_x - $spine_x)}]
  set half [expr {($across + abs($branch_y - $root_y)) / 2.0}]
  set direction [expr {$branch_x < $spine_x ? -1 : 1}]
  if {$half <= $across} {
    set middle [list [expr {$spine_x + $direction * $half}] $root_y]
  } else {
    set middle [list $branch_x [expr {$root_y + $half - $across}]]
  }
  set side_net [clock_net gclk_slices_${side}_trunk]
  add_buffer gclk_slice_${side}_middle $clock_buffer $trunk_net $side_net {*}$middle
  set branch_net [clock_net gclk_slices_$side]
  add_buffer gclk_slice_$side $clock_buffer $side_net $branch_net $branch_x $branch_y

  foreach entry $group {
    lassign $entry slice x y
    set wire_net [clock_net [$slice getName]_gclk_wire]
    add_buffer [$slice getName]_clock_driver $clock_buffer $branch_net $wire_net $branch_x $branch_y
    set leaf_net [clock_net [$slice getName]_gclk]
    add_buffer [$slice getName]_clock_leaf $clock_buffer $wire_net $leaf_net $x [expr {$y - $leaf_drop}]
    [$slice findITerm $slice_clock_pin] connect $leaf_net
  }
  puts [format "Slice branch %s: repeater at (%.1f, %.1f), branch at (%.1f, %.1f), %d slices" \
    $side {*}$middle $branch_x $branch_y [llength $group]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Strip branches
# The tree builder's own balance leaves the registers of each clock gate,
# and of each leaf of the free registers' tree, at an arrival of their own,
# up to 80 ps apart, while inside a group they lie a few ps apart. A chain
# of delay buffers ahead of each early gate or leaf brings its group to the
# latest group's arrival.
proc branch_input {register_pin} {
  set pin $register_pin
  set leaf ""
  while 1 {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell findITerm CLK]
    }
    if {![string match BUF* $master]} break
    set pin [pin_on $cell INPUT]
    if {$leaf eq ""} {
      set leaf $pin
    }
  }
  return $leaf
}

set strip_registers {}
set branches [dict create]
foreach pin [all_registers -clock_pins -clock gclk] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set name [get_full_name $pin]
    lappend strip_registers $name
    set input [branch_input [sta::sta_to_db_pin $pin]]
    if {$input ne ""} {
      dict lappend branches $input $name
    }
  }
}

# A slice's leaf counts its registers' arrival, that is its pin's plus the
# insertion delay of its timing view
set branch_offsets [dict create]
proc branch_arrivals {} {
  global branches branch_offsets
  set arrivals [dict create]
  dict for {input names} $branches {
    set offset 0.0
    if {[dict exists $branch_offsets $input]} {
      set offset [dict get $branch_offsets $input]
    }
    dict set arrivals $input [expr {[mean_arrival $names] + $offset}]
  }
  return $arrivals
}

proc chain_delay {cells} {
  global branch_delays
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [dict get $branch_delays $cell]}]
  }
  return $total
}

# Shortest chain of at most branch_chain_length delay buffers whose delay
# is nearest to the one wanted. With four at most, run 046's groups stayed
# spread over 770.0 to 904.7 ps after the correction by the routed clock:
# the early groups already had four buffers and could not be made later.
set branch_chain_length 8
proc branch_chain {wanted} {
  global branch_delays branch_chain_length
  set names [dict keys $branch_delays]
  set chains {{}}
  set best {}
  set best_error [expr {abs($wanted)}]
  for {set length 1} {$length <= $branch_chain_length} {incr length} {
    set longer {}
    foreach chain $chains {
      set first [expr {$chain eq "" ? 0 : [lsearch $names [lindex $chain end]]}]
      foreach cell [lrange $names $first end] {
        lappend longer [concat $chain $cell]
      }
    }
    set chains $longer
    foreach chain $chains {
      set error [expr {abs($wanted - [chain_delay $chain])}]
      if {$error < $best_error - 1.0} {
        set best $chain
        set best_error $error
      }
    }
  }
  return $best
}

# Rounds: each group's chain is chosen again for its buffers' delays in the
# settings plus the gap that is left, then its buffers are swapped, removed
# or added to match
set chains [dict create]
proc balance_branches {target} {
  global chains branch_tolerance
  set arrivals [branch_arrivals]
  for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    set additions [dict create]
    dict for {input arrival} $arrivals {
      set gap [expr {$target - $arrival}]
      set chain {}
      if {[dict exists $chains $input]} {
        set chain [dict get $chains $input]
      }
      if {abs($gap) <= $branch_tolerance || ($gap < 0 && $chain eq "")} continue
      set cells [lmap buffer $chain {[$buffer getMaster] getName}]
      set wanted [branch_chain [expr {[chain_delay $cells] + $gap}]]
      if {[lsort $wanted] eq [lsort $cells]} continue
      set kept {}
      foreach buffer $chain cell [lrange $wanted 0 [llength $chain]-1] {
        if {$cell eq ""} {
          remove_buffer $buffer
        } else {
          if {[[$buffer getMaster] getName] ne $cell} {
            replace_cell [get_cells [$buffer getName]] $cell
          }
          lappend kept $buffer
        }
      }
      dict set chains $input $kept
      dict set additions $input [lrange $wanted [llength $chain] end]
      incr changed
    }
    if {$changed == 0} break

    # insert_buffer fails on parasitics left from a swap (EST-0104) until
    # they are estimated again
    estimate_parasitics -placement
    set inserted 0
    dict for {input cells} $additions {
      set location [centre [[$input getInst] getBBox]]
      foreach cell $cells {
        dict lappend chains $input [inserted [insert_buffer -buffer_cell $cell -load_pins [sta_pin $input] \
          -location $location -buffer_name gclk_branch -net_name gclk_branch_net]]
        incr inserted
      }
    }
    estimate_parasitics -placement
    set arrivals [branch_arrivals]
    set buffers [llength [concat {*}[dict values $chains]]]
    puts [format "Strip branches: round %d, %d groups changed, %d delay buffers, groups %.1f to %.1f ps" \
      $round $changed $buffers [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
  }
}

set arrivals [branch_arrivals]
set branch_target [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "Strip branches: %d groups, %.1f to %.1f ps" [dict size $branches] \
  [tcl::mathfunc::min {*}[dict values $arrivals]] $branch_target]
balance_branches $branch_target
detailed_placement
estimate_parasitics -placement

# Balance
# A slice's registers see its pin's arrival plus the insertion delay of its
# timing view. Delay buffers between the tap and the later side's root bring
# the strip's registers and the slices' registers to the same mean arrival.
set insertion [slice_insertion SS]
set slice_clock_names [lmap entry $slice_pins {
  get_full_name [sta_pin [[lindex $entry 0] findITerm $slice_clock_pin]]
}]
proc balance_gap {} {
  global slice_clock_names strip_registers insertion
  return [expr {[mean_arrival $slice_clock_names] + $insertion - [mean_arrival $strip_registers]}]
}

proc delay_root_pins {gap} {
  global strip_roots block
  if {$gap > 0} {
    set roots $strip_roots
  } else {
    set roots [list [[$block findInst gclk_slice_root] findITerm A]]
  }
  return $roots
}

set branch_mean [mean_arrival $strip_registers]
set gap [balance_gap]
puts [format "Clock balance: slice insertion %.1f ps, slice registers %.1f ps after the strip's" $insertion $gap]
set delays 0
set step 0.0
while {abs($gap) > $balance_tolerance && $delays < 200} {
  set roots [delay_root_pins $gap]
  set count 1
  if {$step > 0} {
    set count [expr {max(1, int(abs($gap) / $step))}]
  }
  for {set index 0} {$index < $count} {incr index} {
    set load_pins [lmap iterm $roots {sta_pin $iterm}]
    set delay [inserted [insert_buffer -buffer_cell $delay_buffer -load_pins $load_pins \
      -location [list [expr {$spine_x + 3.0}] [expr {$spine_tap_y - 4.0}]] \
      -buffer_name gclk_balance -net_name gclk_balance_net]]
    set roots [list [pin_on $delay INPUT]]
    incr delays
  }
  detailed_placement
  estimate_parasitics -placement
  set before $gap
  set gap [balance_gap]
  set step [expr {abs($before - $gap) / $count}]
  puts [format "Clock balance: %d delay buffers, slice registers %.1f ps after the strip's" $delays $gap]
  if {$step < 1.0 || (($before > 0) != ($gap > 0))} {
    break
  }
}

# Fine balance
# The loop leaves up to half of a delay buffer's delay, so the branches'
# chains move the whole strip by what is left.
if {abs($gap) > $branch_tolerance} {
  balance_branches [expr {$branch_target + [mean_arrival $strip_registers] - $branch_mean + $gap}]
  detailed_placement
  estimate_parasitics -placement
  set gap [balance_gap]
  puts [format "Clock balance: strip branches moved, slice registers %.1f ps after the strip's" $gap]
}

# Clock nets
# Every net from the clock ports through buffers and clock gates to the
# registers, the slices and the mapping cache
proc clock_network {} {
  global block
  set nets {}
  set queue [lmap port {gclk fclk rclk} {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net in $nets} continue
    lappend nets $net
    foreach load [input_loads $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      set pin [[$load getMTerm] getName]
      if {([string match BUF* $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
        lappend queue [[pin_on $inst OUTPUT] getNet]
      }
    }
  }
  return $nets
}

# Double spacing on the clock layers only, at the default width. With the
# rule on every layer, the wider wires at the registers' pins on M2 and M3 left
# 102,396 violations after the detailed route's first iteration (run 038,
# 28,814 in run 034 without the rule), most of them spacing and rectangle-only
# on M2. Double width is not a legal width on M4 to M7 either: the kit's
# LEF58_WIDTHTABLE allows 0.024 and 0.12 um on M4 and M5 and 0.032 and 0.16 um
# on M6 and M7, so 0.048 and 0.064 um wires left 2,351 rectangle-only markers
# on M4 and M5 after four iterations of run 041's detailed route.
create_ndr -name clock_double -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
proc assign_clock_rule {} {
  global block
  set rule [$block findNonDefaultRule clock_double]
  if {$rule eq "NULL"} {
    error "no non-default rule clock_double"
  }
  foreach net [clock_network] {
    $net setSigType CLOCK
    $net setNonDefaultRule $rule
  }
}

proc report_balance {stage} {
  global strip_registers slice_clock_names insertion reports
  set arrivals [lsort -real [lmap name $strip_registers {clock_arrival $name}]]
  set slices [lmap name $slice_clock_names {expr {[clock_arrival $name] + $insertion}}]
  puts [format "%s: strip registers %.1f to %.1f ps, mean %.1f ps; slice registers %.1f to %.1f ps" $stage \
    [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $strip_registers] \
    [tcl::mathfunc::min {*}$slices] [tcl::mathfunc::max {*}$slices]]
}

# Balance on the routed clock
# At the global route of run 034 the slices' clock pins came 66 to 125 ps
# after their placement estimate, and the strip's registers spread over
# 109 ps where the estimate gave 41 ps: the clock nets took detours round
# the slices and through the strip's buses. So the clock nets take double
# width and spacing, and a global route of the top measures each branch of
# the strip and each slice's leaf. The branches' delay chains are then set
# again on placement estimates, each corrected by what the route measured,
# to the latest of those that have no chain. Incremental routing of the
# changed nets left overflow (GRT-0116) and inconsistent parasitics
# (EST-0104) here, so the route stage measures the result.
assign_clock_rule
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
slices_as_core {
  global_route
}
estimate_parasitics -global_routing
report_balance "Routed clock"

foreach entry $slice_pins {
  set slice [lindex $entry 0]
  set input [pin_on [$block findInst [$slice getName]_clock_leaf] INPUT]
  dict set branches $input [list [get_full_name [sta_pin [$slice findITerm $slice_clock_pin]]]]
  dict set branch_offsets $input $insertion
}
set routed_arrivals [branch_arrivals]
estimate_parasitics -placement
dict for {input arrival} [branch_arrivals] {
  dict set branch_offsets $input [expr {[dict get $routed_arrivals $input] - $arrival + \
    ([dict exists $branch_offsets $input] ? [dict get $branch_offsets $input] : 0.0)}]
}
set unchained [lmap input [dict keys $routed_arrivals] {
  expr {[dict exists $chains $input] && [llength [dict get $chains $input]] ? [continue] : [dict get $routed_arrivals $input]}
}]
set routed_target [tcl::mathfunc::max {*}$unchained]
puts [format "Routed clock: %d groups and slices, %.1f to %.1f ps, target %.1f ps" [dict size $routed_arrivals] \
  [tcl::mathfunc::min {*}[dict values $routed_arrivals]] [tcl::mathfunc::max {*}[dict values $routed_arrivals]] $routed_target]
balance_branches $routed_target
detailed_placement
estimate_parasitics -placement
assign_clock_rule
set arrivals [branch_arrivals]
puts [format "Routed clock: groups and slices %.1f to %.1f ps on estimates corrected by the route" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]

# Port budgets move to the mean register arrival once the tree is built
set ::clock_tree_built 1
read_unit_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack "Clock tree"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# The resizer prunes its buffer list at its first repair, which drops the
# delay cells even once they are allowed. Pruning stays on for setup repair,
# which crashed without it.
unset_dont_use $hold_cells
set_opt_config -disable_buffer_pruning true
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $dont_use
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set hold_buffers [llength [lmap inst [$block getInsts] {expr {[string match hold* [$inst getName]] ? $inst : [continue]}}]]
set flops [llength [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
puts "Clock tree: $hold_buffers hold buffers for $flops flip-flops"

# Clock cells keep their places from here on, so that the clock is routed
# as it was balanced
set fixed 0
foreach net [clock_network] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    [$driver getInst] setPlacementStatus FIRM
    incr fixed
  }
}
assign_clock_rule
puts "Clock tree: $fixed clock cells held in place, [llength [clock_network]] clock nets with the rule clock_double"

# Arrivals at SS, which the flat sign-off of both levels must see balanced
set strip_arrivals [lsort -real [lmap name $strip_registers {clock_arrival $name}]]
puts [format "Clock arrival at SS, late: strip registers %.1f to %.1f ps, mean %.1f ps" \
  [lindex $strip_arrivals 0] [lindex $strip_arrivals end] [mean_arrival $strip_registers]]
foreach name $slice_clock_names {
  set arrival [clock_arrival $name]
  puts [format "Clock arrival at SS, late: %s %.1f ps, its registers %.1f ps" $name $arrival [expr {$arrival + $insertion}]]
}
puts [format "Clock arrival at SS, late: mapping cache %.1f ps" [clock_arrival [get_full_name [sta_pin $cache_pin]]]]
foreach clock {fclk rclk} {
  set names {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    lappend names [get_full_name $pin]
  }
  set arrivals [lsort -real [lmap name $names {clock_arrival $name}]]
  puts [format "Clock arrival at SS, late: %s registers %.1f to %.1f ps" $clock [lindex $arrivals 0] [lindex $arrivals end]]
}
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_latency -digits 1 > $reports/4_cts_latency.rpt

report_design_area
report_slack "Clock tree repaired"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
write_db $build/4_cts.odb

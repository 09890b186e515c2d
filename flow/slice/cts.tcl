# depth_slice clock tree, then setup and hold repair on the propagated clock

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/slice/backend_settings.tcl
source $platform_dir/liberty_suppressions.tcl

# Setup at SS and hold at FF in one session
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [platform_libs $corner $macro_master] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/3_3_place.odb
read_sdc flow/slice/depth_slice.sdc
set_platform_rc $min_routing_layer $max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

proc pin_on {inst direction} {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$pin getMTerm] getIoType] eq $direction} {
      return $pin
    }
  }
  error "[$inst getName] has no $direction pin"
}

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Each macro's clock pin is moved behind a buffer of
# its own beside the pin, which the builder treats like a clock gate and
# balances against the registers, as it does the gated branches.
set clock_net [$block findNet $clock_port]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set macro_clock_pins {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $macro_clock_pin]
  if {[$pin getNet] ne $clock_net} {
    error "[$inst getName]/$macro_clock_pin is not on $clock_port"
  }
  lappend macro_clock_pins $pin

  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [pin_on $buffer INPUT] connect $clock_net
  [pin_on $buffer OUTPUT] connect $net
  $pin disconnect
  $pin connect $net

  # Beside the pin, outside the macro's halo, on the logic side
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$inst getBBox]
  set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
  if {2 * $pin_x < [$macro_box xMin] + [$macro_box xMax]} {
    set x [expr {$pin_x - $halo - [$buffer_master getWidth]}]
  } else {
    set x [expr {$pin_x + $halo}]
  }
  set y [expr {min(max($pin_y, [$macro_box yMin]), [$macro_box yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late rising arrival at SS, in ps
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

# The ungated part of the tree: its buffers, with whether anything other than
# registers (a clock gate or a macro) lies below each, and the registers.
# Dummy loads drive nothing and are passed over.
proc walk_tree {net} {
  global tree_buffers ungated_registers
  set gated 0
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set below [walk_tree [[pin_on $inst OUTPUT] getNet]]
      dict set tree_buffers $inst $below
      set gated [expr {$gated || $below}]
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lappend ungated_registers [get_full_name [sta::find_pin [$inst getName]/[[$load getMTerm] getName]]]
    } elseif {[[pin_on $inst OUTPUT] getNet] ne "NULL"} {
      set gated 1
    }
  }
  return $gated
}

proc read_tree {} {
  global block clock_port tree_buffers ungated_registers
  set tree_buffers {}
  set ungated_registers {}
  walk_tree [$block findNet $clock_port]
}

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

set registers {}
foreach pin [all_registers -clock_pins] {
  if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers [get_full_name $pin]
  }
}

# The tree builder balances the registers on the ungated branch against the
# clock gates by their own insertion delay, and on this slice leaves them some
# 30 ps behind the gated registers. Delay buffers come off that branch while
# that brings the two groups closer.
read_tree
if {![llength $ungated_registers]} {
  error "no register on the ungated $clock_port tree"
}
set gated_registers [lmap name $registers {expr {$name in $ungated_registers ? [continue] : $name}}]
while 1 {
  set gap [expr {[mean_arrival $ungated_registers] - [mean_arrival $gated_registers]}]
  set spare ""
  dict for {inst gated} $tree_buffers {
    if {!$gated && [string match delaybuf_* [$inst getName]]} {
      set spare $inst
      break
    }
  }
  if {$spare eq ""} break
  set output [$spare getName]/[[[pin_on $spare OUTPUT] getMTerm] getName]
  set input [$spare getName]/[[[pin_on $spare INPUT] getMTerm] getName]
  set step [expr {[clock_arrival $output] - [clock_arrival $input]}]
  if {$gap < $step / 2} break
  puts [format "Clock tree: ungated registers %.1f ps late, %s removed" $gap [$spare getName]]
  remove_buffer $spare
  estimate_parasitics -placement
  read_tree
}
puts [format "Clock tree: ungated registers %.1f ps from the gated ones" $gap]

global_connect
detailed_placement

# Port budgets move to the mean register arrival once the tree is built
set ::clock_tree_built 1
read_sdc flow/slice/depth_slice.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
puts "Clock tree: worst slack [format %.1f [sta::worst_slack -max]] ps,\
  total negative slack [format %.1f [sta::total_negative_slack -max]] ps,\
  worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# Setup keeps the kit-update margin. Hold gets a margin for the top, where the
# slice's hold read 4 to 6 ps worse in flat timing than alone.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Insertion delay and skew, which the top balances its strip registers to
foreach corner {SS FF} {
  puts [format "Clock insertion at %s: mean %.1f ps at the registers" $corner [mean_clock_arrival $clock_port $corner]]
}
set arrivals [lsort -real [lmap name $registers {clock_arrival $name}]]
puts [format "Clock arrival at SS, late: registers %.1f to %.1f ps, mean %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $registers]]
foreach pin $macro_clock_pins {
  set name [[$pin getInst] getName]/$macro_clock_pin
  puts [format "Clock arrival at SS, late: %.1f ps at %s" [clock_arrival $name] $name]
}
report_clock_latency -digits 1 > $reports/4_cts_latency.rpt
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt

report_design_area
puts "Clock tree repaired: worst slack [format %.1f [sta::worst_slack -max]] ps,\
  total negative slack [format %.1f [sta::total_negative_slack -max]] ps,\
  worst hold slack [format %.1f [sta::worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
write_db $build/4_cts.odb

# Clock tree, routing and fill settings of depth_unit. They stand apart from
# settings.tcl, so that a change here reruns only the stages after placement.

# Clock tree: BUFx12 in the trees and on the gclk spine, clock wires
# estimated on M5
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set slice_clock_pin gclk
set cache_clock_pin clk

# gclk spine: from the north pin down the central channel to a tap at the
# top of the strip, with a buffer where it crosses the row channel. The slice
# branch splits at the tap into a west and an east buffer, each in the column
# channel between its two columns, half-way between the rows' clock pins.
set spine_tap_y 64.0
set delay_buffer BUFx4_ASAP7_75t_L

# Strip registers are balanced to the slice registers within this many ps
set balance_tolerance 10.0

# Strip branches: delay buffers ahead of a clock gate or a leaf buffer, with
# the delay that each added there at SS, and how far in ps a group of
# registers may lie from its target
set branch_delays {BUFx6f_ASAP7_75t_L 20.5 BUFx2_ASAP7_75t_L 25.0 BUFx4_ASAP7_75t_L 30.0}
set branch_tolerance 4.0

# Repair margins in ps. The SDC already holds 8 ps of hold uncertainty and
# the 5% early derate; a 10 ps hold margin on top of them took 6,431 hold
# buffers for 9,057 flip-flops after the tree (run 018), most of them on scan
# inputs that missed only the margin. 5 ps stays for the flat timing of both
# levels, where paths across a slice's edge read a few ps from its view.
set setup_margin 0
set hold_margin 5

# Hold repair may use the kit's delay cells, which the platform's *xp* bar
# keeps from every other repair. After the tree they took 6,431 cells where
# BUFx2 alone took 8,127.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global route: the platform's adjustment
set routing_adjustment 0.25

# Fill after routing: fillers of every threshold flavour, since the placer
# fills each implant with its own, and no decaps, whose M1 can meet the
# router's M1 patches
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Setup at SS and hold at FF in one session, with the slice's view of each
proc read_unit_corners {corners} {
  global slice_views
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [platform_libs $corner {fakeram7_64x28}] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $slice_views/depth_slice_$corner.lib
  }
}

# Insertion delay from the slice's clock pin to its registers, as its timing
# view gives it: the middle of its earliest and latest rising arrival. A view
# written with ideal clocks gives 0 as the earliest and an unbuffered net's
# delay as the latest, and its clock-to-output arcs hold no insertion, so it
# counts as none.
proc slice_insertion {corner} {
  global slice_views slice_clock_pin
  set file [open $slice_views/depth_slice_$corner.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$slice_clock_pin\")" $text]
  set next_pin [string first "pin(" $text [expr {$start + 1}]]
  foreach bound {min max} {
    set arc [string first "${bound}_clock_tree_path" $text $start]
    if {$start < 0 || $arc < 0 || ($next_pin >= 0 && $arc > $next_pin) ||
        ![regexp -start $arc {cell_rise\(scalar\)\s*.\s*values\("([-0-9.]+)"\)} $text -> $bound]} {
      error "no ${bound}_clock_tree_path on $slice_clock_pin in depth_slice_$corner.lib"
    }
  }
  if {$min == 0.0} {
    return 0.0
  }
  return [expr {($min + $max) / 2.0}]
}

# The global router blocks the routing layer right above a block's highest
# obstruction, all of it when that is the top routing layer. The slices'
# abstract obstructs M1 to M6, so M7 over the slices would get no capacity.
# Global routing and the repair that reroutes nets run with the slice master
# marked CORE, whose obstructions the router takes as they stand. The
# detailed placer needs BLOCK, since the slice sits on no site, and so does
# everything after routing.
proc slices_as_core {script} {
  set slice_master [[ord::get_db] findMaster depth_slice]
  $slice_master setType CORE
  set failed [catch {uplevel 1 $script} message options]
  $slice_master setType BLOCK
  if {$failed} {
    return -options $options $message
  }
}

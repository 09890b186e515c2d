# Starting utilization of depth_slice: the synthesized cells' area and the
# macros' area over the core of the laid-out slice, which must be a rectangle

set planned 48.0

proc fail {message} {
  puts "SLICE UTILIZATION FAIL: $message"
  exit 1
}

foreach input [list $::env(SYNTH_NETLIST) $::env(LAYOUT_DB)] {
  if {![file readable $input]} {
    fail "cannot read $input"
  }
}

if {[catch {
  source flow/common/platform.tcl
  source flow/slice/settings.tcl

  # Synthesized netlist, linked to the kit's abstracts for its areas
  read_platform_lefs $macro_master
  read_verilog $::env(SYNTH_NETLIST)
  link_design $design
  set synthesized [ord::get_db_block]
  set dbu [$synthesized getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach inst [$synthesized getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$cells == 0 || $macros != 4} {
    error "$cells cells and $macros macros in $::env(SYNTH_NETLIST), not a synthesized slice with four macros"
  }

  # Outline of the laid-out slice
  set layout [odb::dbDatabase_create]
  odb::read_db $layout $::env(LAYOUT_DB)
  set block [[$layout getChip] getBlock]
  set layout_dbu [$block getDbUnitsPerMicron]
  set rectangle [[$block getDieAreaPolygon] isRect]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $layout_dbu / $layout_dbu}]
} message]} {
  fail $message
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [format "%.2f%% = (%.1f um2 of %d cells + %.1f um2 of %d macros) / %.1f um2 core (%.2f x %.2f um), die %.2f x %.2f um %s" \
  $utilization $cell_area $cells $macro_area $macros $core_area \
  [expr {double([$core dx]) / $layout_dbu}] [expr {double([$core dy]) / $layout_dbu}] \
  [expr {double([$die dx]) / $layout_dbu}] [expr {double([$die dy]) / $layout_dbu}] \
  [expr {$rectangle ? "rectangle" : "not a rectangle"}]]
puts "synthesized $::env(SYNTH_NETLIST), layout $::env(LAYOUT_DB)"

# The target is a whole percentage, so it holds within half a point
if {!$rectangle || abs($utilization - $planned) >= 0.5} {
  puts "SLICE UTILIZATION FAIL: $figures (planned [format %.0f $planned]%, rectangle)"
  exit 1
}
puts "SLICE UTILIZATION PASS: $figures (planned [format %.0f $planned]%, rectangle)"
exit 0

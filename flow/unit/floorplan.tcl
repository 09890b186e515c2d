# Floorplan of depth_unit: outline, slices, mapping cache, pins, rows, taps,
# scan flops and power grid

source flow/unit/settings.tcl
source flow/unit/views.tcl
source flow/unit/scan.tcl
read_unit_lefs
read_unit_libs SS
read_verilog $build/1_synth.v
link_design depth_unit
read_unit_sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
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

# Outline
# Two rows of four slices over a strip along the south edge. The strip holds
# the top's logic and the buses that run along it to the spill engine (four
# flush buses, the load bus and the quad bus, about 1,060 wires west of the
# spill engine), which set its height. The north margin takes the north pins
# and their buffers.
set slice_master [[ord::get_db] findMaster depth_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
# Origins lie on the M5 track grid and the cell site grid (0.432 um) in x and
# on pairs of rows in y. Each next column and the far row are rounded down,
# so no channel grows past its width.
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
set column_x [list [snap $side_margin 0.432]]
for {set column 1} {$column < 4} {incr column} {
  lappend column_x [snap_down [expr {[lindex $column_x end] + $slice_width + $column_channel}] 0.432]
}
set row_y [list [snap $strip_height 0.54]]
lappend row_y [snap_down [expr {[lindex $row_y 0] + $slice_height + $row_channel}] 0.54]

set die_width [snap [expr {[lindex $column_x end] + $slice_width + $side_margin}] 0.432]
set die_height [snap [expr {[lindex $row_y end] + $slice_height + $north_margin}] 0.54]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

# Slices
# Slice k sits in column k mod 4 from the west, the near row holding 0 to 3.
set slices [instances_of depth_slice]
if {[llength $slices] != 8} {
  error "expected 8 depth_slice instances, found [llength $slices]"
}
foreach slice $slices {
  if {![regexp {(\d+)$} [$slice getName] -> index]} {
    error "cannot tell the index of [$slice getName]"
  }
  set x [lindex $column_x [expr {$index % 4}]]
  set y [lindex $row_y [expr {$index / 4}]]
  $slice setOrient R0
  $slice setLocation [dbu $x] [dbu $y]
  $slice setPlacementStatus FIRM
  puts [format "%s at (%.3f, %.3f)" [$slice getName] $x $y]
}

# Each slice's outline beyond its abstract's obstruction (1.08 um at its
# west and east edges and along its north edge) is blocked on the layers
# that the abstract obstructs. The slice's own straps and rings lie there
# but its abstract does not show them, and in runs 034 and 043 the top's
# router ran wires into that margin: all 6 markers of run 043 and its short
# to VDD lay in it (runs/043, runs/046).
set slice_obstruction [dict create]
foreach box [$slice_master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  dict set slice_obstruction [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![dict size $slice_obstruction]} {
  error "the slice's abstract obstructs no routing layer"
}
proc compare_layers {a b} {
  set tech [ord::get_db_tech]
  return [expr {[[$tech findLayer $a] getRoutingLevel] - [[$tech findLayer $b] getRoutingLevel]}]
}
# A margin that holds one of the slice's signal pins (the south edge, in the
# planned outline's abstract) stays open for pin access
set slice_pin_boxes {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend slice_pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc overlaps_pin {x0 y0 x1 y1} {
  foreach box $::slice_pin_boxes {
    lassign $box px0 py0 px1 py1
    if {$px0 < $x1 && $x0 < $px1 && $py0 < $y1 && $y0 < $py1} {
      return 1
    }
  }
  return 0
}
# The cut layer above the highest obstructed layer is blocked in the same
# margins. In run 048 an M7 wire over slice_2's west margin came down through
# V6 onto the blocked M6 there, which left nine markers that detailed route
# could not clear.
set top_obstructed [lindex [lsort -command compare_layers [dict keys $slice_obstruction]] end]
set upper_cut [[[ord::get_db_tech] findLayer $top_obstructed] getUpperLayer]
if {$upper_cut eq "NULL" || [$upper_cut getType] ne "CUT"} {
  error "no cut layer above $top_obstructed"
}
dict set slice_obstruction [$upper_cut getName] [dict get $slice_obstruction $top_obstructed]

set margin_blockages 0
foreach slice $slices {
  set origin_x [lindex [$slice getLocation] 0]
  set origin_y [lindex [$slice getLocation] 1]
  set width [$slice_master getWidth]
  set height [$slice_master getHeight]
  dict for {layer_name box} $slice_obstruction {
    lassign $box x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach margin [list [list 0 0 $x0 $height] [list $x1 0 $width $height] \
                         [list $x0 $y1 $x1 $height] [list $x0 0 $x1 $y0]] {
      lassign $margin mx0 my0 mx1 my1
      if {$mx1 <= $mx0 || $my1 <= $my0 || [overlaps_pin $mx0 $my0 $mx1 $my1]} continue
      odb::dbObstruction_create $block $layer [expr {$origin_x + $mx0}] [expr {$origin_y + $my0}] \
        [expr {$origin_x + $mx1}] [expr {$origin_y + $my1}]
      incr margin_blockages
    }
  }
}
puts "slice margins: $margin_blockages routing blockages on [lsort [dict keys $slice_obstruction]]"

# Pins
# South: quad, result, AXI read and AXI write from west to east, each bus
# bit-ascending. The quad and result pins end at the middle of the edge,
# beside the distributor and collector, and the AXI pins start there, beside
# the spill engine. Pins are on M5 every fourth track.
set south_groups {
  {quad_valid quad_ready quad_command quad_x quad_y quad_coverage quad_depth
   quad_depth_dx quad_depth_dy quad_stencil_reference quad_tag}
  {result_valid result_ready result_mask result_tag}
  {axi_arvalid axi_arready axi_araddr axi_arlen axi_rvalid axi_rready axi_rdata
   axi_rresp axi_rlast}
  {axi_awvalid axi_awready axi_awaddr axi_awlen axi_wvalid axi_wready axi_wdata
   axi_wstrb axi_wlast axi_bvalid axi_bready axi_bresp}
}

# North: register port, clocks and resets, then scan, with gclk at the
# middle of the edge above the central channel
set north_order {
  reg_request reg_acknowledge reg_write reg_address reg_write_data reg_read_data
  rclk rclk_reset_n fclk fclk_reset_n gclk_reset_n gclk
  scan_enable scan_mode scan_in scan_out
}

# Bits of a port, ascending
proc port_bits {name} {
  global block
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

set placed_pins {}
proc place_row {names x y {pitch {}}} {
  global pin_pitch pin_layer placed_pins
  if {$pitch eq {}} {
    set pitch $pin_pitch
  }
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size {0.024 0.24} -placed_status
    lappend placed_pins $name
    set x [expr {$x + $pitch}]
  }
  return $x
}

set track_origin 0.012
set centre [expr {$die_width / 2}]
set west_count 0
foreach port [concat {*}[lrange $south_groups 0 1]] {
  incr west_count [llength [port_bits $port]]
}
set x [expr {[snap [expr {$centre - $west_count * $pin_pitch - $pin_group_gap}] 0.048] + $track_origin}]
# The AXI data buses stand at a wider pitch, so that the FIFOs and the
# datapath behind them, which follow their bits, spread along the strip
# instead of packing into the middle of it (runs/044, runs/046).
foreach group $south_groups {
  set pitch $pin_pitch
  foreach port $group {
    set pitch [expr {$port in $data_pin_ports ? $data_pin_pitch : $pin_pitch}]
    set x [place_row [port_bits $port] $x 0.12 $pitch]
  }
  set x [expr {$x - $pitch + $pin_group_gap}]
  if {[lindex $group 0] eq "result_valid"} {
    set south_middle $x
  }
}
set south_east [expr {$x - $pin_group_gap}]

# The scan pins of each column's two slices go straight above the slices'
# own scan pins, so that the chains cross the slices on M7 rather than run
# to the middle of the edge. From the middle, slice 7's scan output took
# 525 ps of wire and buffers after its 508 ps from the slice's clock pin.
set column_scan {}
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] &&
        ![string match scan_out* [[$iterm getMTerm] getName]]} continue
    set bterms [[$iterm getNet] getBTerms]
    if {[llength $bterms] != 1} {
      error "[$slice getName]/[[$iterm getMTerm] getName] does not reach one port"
    }
    dict lappend column_scan [lindex [$slice getLocation] 0] \
      [list [[lindex $bterms 0] getName] [expr {double([[$iterm getBBox] xMin]) / $dbu}]]
  }
}
set slice_scan_names {}
dict for {column entries} $column_scan {
  set names [lsort -dictionary [lmap entry $entries {lindex $entry 0}]]
  set middle [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  set x [expr {[snap [expr {$middle - ([llength $names] - 1) * $pin_pitch / 2}] 0.048] + $track_origin}]
  place_row $names $x [expr {$die_height - 0.12}]
  lappend slice_scan_names {*}$names
}

set north_names [concat {*}[lmap port $north_order {port_bits $port}]]
set north_names [lmap name $north_names {expr {$name in $slice_scan_names ? [continue] : $name}}]
set gclk_index [lsearch $north_names gclk]
set x [expr {[snap [expr {$centre - $gclk_index * $pin_pitch}] 0.048] + $track_origin}]
place_row $north_names $x [expr {$die_height - 0.12}]

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_pins} {
    error "port [$bterm getName] has no place in the pin order"
  }
}
puts [format "south pins %.1f to %.1f um, AXI from %.1f; north pins around %.1f um" \
  [expr {$centre - $west_count * $pin_pitch}] $south_east $south_middle $centre]

# Mapping cache
# East of the AXI write pins in the strip, pins (west edge) towards the page
# walker and translation logic. Its 65 pins stand at the M4 pitch along its
# 6 um west edge, and lie on the M4 tracks (pitch 0.048 um, offset 0.012 um)
# only when the macro's origin is on the 0.048 um grid, as the slice places
# its own macros. In runs 028 and 029 the cache stood on the row grid, its
# pins 12 nm off the tracks, and the router left 796 and over 1,200 markers
# at its pins. The edge also stands mid-way between two M7 supply columns.
set caches [instances_of fakeram7_64x28]
if {[llength $caches] != 1} {
  error "expected one fakeram7_64x28, found [llength $caches]"
}
set cache [lindex $caches 0]
set planned_x [expr {$south_east + 20.0}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set column_pair_centre [expr {$core_x0 + [dict get $m7_columns offset] + \
  ([dict get $m7_columns width] + [dict get $m7_columns spacing]) / 2.0}]
set pitch [dict get $m7_columns pitch]
set between [expr {$column_pair_centre + $pitch / 2.0}]
set cache_x [snap [expr {$between + floor(($planned_x - $between) / $pitch) * $pitch}] 0.432]
# North to south, the cache stands mid-way up the strip, moved so that its
# 6 um cover one whole pair of M8 straps, VSS and VDD (4.8 um), which its
# own M7 straps then reach (flow/unit/pdn.tcl)
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m8_pitch [dict get $m8_straps pitch]
set m8_pair [expr {2 * [dict get $m8_straps width] + [dict get $m8_straps spacing]}]
set m8_first [expr {$core_y0 + [dict get $m8_straps offset] - [dict get $m8_straps width] / 2.0}]
set cache_height [expr {[[$cache getMaster] getHeight] / double($dbu)}]
set planned_y [expr {[lindex $row_y 0] / 2}]
set pair_bottom [expr {$m8_first + round(($planned_y + ($cache_height - $m8_pair) / 2.0 - $m8_first) / $m8_pitch) * $m8_pitch}]
set cache_y [snap_down [expr {$pair_bottom - ($cache_height - $m8_pair) / 2.0}] $m4_track_pitch]
if {$cache_y > $pair_bottom || $cache_y + $cache_height < $pair_bottom + $m8_pair} {
  error "the mapping cache ($cache_y um, $cache_height um tall) does not cover the M8 pair at $pair_bottom um"
}
$cache setOrient R0
$cache setLocation [dbu $cache_x] [dbu $cache_y]
$cache setPlacementStatus FIRM
puts [format "%s at (%.3f, %.3f), pin edge %.2f um from the nearest M7 column pair's centre" \
  [$cache getName] $cache_x $cache_y \
  [expr {abs(fmod($cache_x - $column_pair_centre + $pitch / 2.0, $pitch) - $pitch / 2.0)}]]

# Rows and taps
# Rows stop 2 um short of every macro. Taps every 25 um keep each cell within
# the kit's 30 um of one, also in the 6 um rows left in the channels.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
# The 2 um of rows between the die's west and east edges and the slices
# beside them take no cells. Repair put repeaters of the far row's buses
# there, which reach their wires over the near row only along that narrow
# channel: run 046's second global route overflowed in 33 spots beside
# slice_0 (runs/046).
set west_edge [dbu [lindex $column_x 0]]
set east_edge [expr {[dbu [lindex $column_x end]] + [$slice_master getWidth]}]
set near_bottom [dbu [lindex $row_y 0]]
set side_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $near_bottom && ([$box xMax] <= $west_edge || [$box xMin] >= $east_edge)} {
    odb::dbRow_destroy $row
    incr side_rows
  }
}
puts "side channels: $side_rows rows removed"
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops, and clock gates open in shift
set flops [scan_replace_flops $block $scan_enable_port]
set gates [scan_connect_gates $block $scan_enable_port]
puts "scan: $flops flip-flops replaced, $gates clock gates enabled by $scan_enable_port"
global_connect

# Strip
# The top's logic belongs in the strip, below the slices' keep-out. A region
# holds every cell of the synthesized netlist there; the channels and the
# north margin stay free for repeaters on the far row's buses and the
# buffers of the north pins, which join no group.
#
# The registers that drive one outer column's slices (the quad bus's and the
# load bus's column copies, and each slice's valid flags) go into a band of
# their own along the strip's north edge below that column, with the
# inverters between them and the slices' pins (column_bands in
# flow/unit/settings.tcl). Without it, global placement pulled each
# copy towards the logic that feeds it: in run 043 column 3's copies stood
# at x = 368 to 442 um, below column 2, and their wires to slice_7 took
# 498 ps of the 365 ps that the slice's input left (runs/045).
proc is_flop {inst} {
  return [[$inst getMaster] isSequential]
}
proc is_repeater {inst} {
  return [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
}
proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# Column of each slice pin's driving flop, through inverters and buffers
set slice_column [dict create]
foreach slice $slices {
  regexp {(\d+)$} [$slice getName] -> index
  dict set slice_column [$slice getName] [expr {$index % 4}]
}
set flop_columns [dict create]
set flop_chains [dict create]
foreach slice $slices {
  set column [dict get $slice_column [$slice getName]]
  foreach iterm [$slice getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} continue
    set chain {}
    for {set step 0} {$step < 4} {incr step} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_repeater $driver]} break
      lappend chain $driver
      set input [signal_input $driver]
      if {$input eq "NULL"} {
        set driver NULL
        break
      }
      set net [$input getNet]
    }
    if {$driver eq "NULL" || ![is_flop $driver] || [[$driver getMaster] isBlock]} continue
    set name [$driver getName]
    dict set flop_columns $name $column 1
    dict lappend flop_chains $name {*}$chain
  }
}
set core [$block getCoreArea]
set strip_top [dbu [expr {[lindex $row_y 0] - $macro_halo}]]
set band_bottom [expr {$strip_top - [dbu $column_band_height]}]
# The strip's region is the strip less the bands. It is made first:
# timing-driven placement puts the buffers of its repair into the first
# region, and with a band first its 9,886 buffers crowded that band and
# spread over the die (runs/045).
set strip [odb::dbRegion_create $block strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [$core xMin] [$core yMin] [$core xMax] $band_bottom
set west [$core xMin]
foreach column $column_bands {
  set x0 [dbu [lindex $column_x $column]]
  if {$x0 > $west} {
    odb::dbBox_create $strip $west $band_bottom $x0 $strip_top
  }
  set west [expr {$x0 + [$slice_master getWidth]}]
}
if {[$core xMax] > $west} {
  odb::dbBox_create $strip $west $band_bottom [$core xMax] $strip_top
}
set strip_logic [odb::dbGroup_create $strip strip_logic]
set bands [dict create]
foreach column $column_bands {
  set region [odb::dbRegion_create $block column_band_$column]
  $region setRegionType INCLUSIVE
  set x0 [dbu [lindex $column_x $column]]
  odb::dbBox_create $region $x0 $band_bottom [expr {$x0 + [$slice_master getWidth]}] $strip_top
  dict set bands $column [odb::dbGroup_create $region column_band_$column]
}
set banded 0
set shared 0
set unbanded 0
dict for {name columns} $flop_columns {
  if {[dict size $columns] != 1} {
    incr shared
    continue
  }
  set column [lindex [dict keys $columns] 0]
  if {![dict exists $bands $column]} {
    incr unbanded
    continue
  }
  set group [dict get $bands $column]
  set members [concat [list [$block findInst $name]] [lsort -unique [dict get $flop_chains $name]]]
  foreach inst $members {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  incr banded
}
set band_counts [lmap group [dict values $bands] {llength [$group getInsts]}]
puts "column bands for columns $column_bands: $banded flip-flops in them, $unbanded drive one other column's\
  slices, $shared drive several; cells per band $band_counts"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [$inst getGroup] eq "NULL"} {
    $strip_logic addInst $inst
  }
}
puts "strip: [llength [$strip_logic getInsts]] cells of the top's logic"

# Power grid
source flow/unit/pdn.tcl

write_db $build/2_floorplan.odb

# One-cycle read-modify-write loop of depth_slice at SS: registered read data,
# through compare and merge, to the write-data pins of all four macros (sta)

set clocks $::env(CLOCKS)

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

if {[catch {
  source flow/common/platform.tcl
  read_platform_libs SS {fakeram7_64x256}
  read_verilog $::env(SLICE_NETLIST)
  link_design depth_slice
  read_spef $::env(SLICE_SPEF)
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc flow/slice/depth_slice.sdc
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  set period [get_property [get_clocks gclk] period]

  # Read data register and the macros' write-data pins
  set read_registers {}
  set macros {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[regexp {^memory/read_data\[\d+\]} $name]} {
      lappend read_registers $cell
    } elseif {[get_property $cell ref_name] eq "fakeram7_64x256"} {
      lappend macros $cell
    }
  }
  set write_pins {}
  foreach macro $macros {
    dict set write_pins [get_full_name $macro] [get_pins [get_full_name $macro]/wd_in*]
  }
  set pin_count [llength [concat {*}[dict values $write_pins]]]
  puts "[llength $read_registers] read data registers, [llength $macros] macros with $pin_count write-data pins, clocks $clocks"
  if {[llength $read_registers] != 256 || [llength $macros] != 4 || $pin_count != 1024} {
    error "expected 256 read data registers and 4 macros with 256 write-data pins each"
  }

  # Every read data bit reaches the write data of every macro with no register between
  set short {}
  foreach register $read_registers {
    set reached {}
    foreach pin [get_fanout -from [get_pins -of_objects $register -filter "direction == output"] -flat -endpoints_only] {
      set name [get_full_name $pin]
      if {[regexp {^(.*)/wd_in\[\d+\]$} $name -> macro]} {
        dict set reached $macro 1
      }
    }
    if {[dict size $reached] != 4} {
      lappend short "[get_full_name $register] reaches [dict size $reached]"
    }
  }
  verdict read_data_fanout [expr {![llength $short]}] \
    "[expr {[llength $read_registers] - [llength $short]}] of [llength $read_registers] read data bits reach all four macros' write data[expr {[llength $short] ? ", not: [lrange $short 0 3]" : ""}]"

  # Every write-data pin has a timed path from the read data register, checked
  # at the next edge and met
  set path_ends [find_timing_paths -from $read_registers -to [concat {*}[dict values $write_pins]] \
    -path_delay max -group_path_count 2048 -endpoint_path_count 1]
  set reached 0
  set multicycle {}
  set worst ""
  foreach path_end $path_ends {
    incr reached
    # Capture edge from the required time, less the clock latency and the
    # setup time; uncertainty and pessimism removal are far below a period
    set capture [expr {([$path_end data_required_time] + [$path_end margin] - [$path_end target_clk_delay]) * 1e12}]
    set cycles [expr {round($capture / $period)}]
    if {$cycles != 1} {
      lappend multicycle "[get_full_name [$path_end pin]] after $cycles periods"
    }
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
    }
  }
  verdict write_pins_reached [expr {$reached == $pin_count}] \
    "$reached of $pin_count write-data pins timed from the read data register"
  verdict one_cycle [expr {$reached > 0 && ![llength $multicycle]}] \
    "[expr {$reached - [llength $multicycle]}] of $reached paths captured one period ([format %.0f $period] ps) after launch[expr {[llength $multicycle] ? ", not: [lrange $multicycle 0 3]" : ""}]"
  verdict loop_slack [expr {$worst ne "" && [lindex $worst 0] >= 0}] \
    [expr {$worst eq "" ? "no path" : [format "worst setup slack %.1f ps at SS, %s to %s" {*}$worst]}]
} message]} {
  puts "FAIL read_modify_write: $message"
  incr failures
}

if {$failures} {
  puts "READ-MODIFY-WRITE LOOP FAIL: $failures failed"
  exit 1
}
puts "READ-MODIFY-WRITE LOOP PASS"
exit 0

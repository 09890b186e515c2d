# Clock arrivals of depth_unit's gclk registers and slice pins, and its hold
# buffers, on whatever parasitics the stage holds

proc clock_arrival {name} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
}

proc report_clock_arrivals {stage file} {
  sta::worst_slack -max
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "depth_slice"} {
      set arrival [clock_arrival [$inst getName]/gclk]
      puts [format "%s clock: %s/gclk %.1f ps" $stage [$inst getName] $arrival]
      puts $out [format "%s/gclk %.1f" [$inst getName] $arrival]
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock gclk] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set arrival [clock_arrival [get_full_name $pin]]
      lappend arrivals $arrival
      puts $out [format "%s %.1f" [get_full_name $pin] $arrival]
    }
  }
  close $out
  set arrivals [lsort -real $arrivals]
  puts [format "%s clock: strip registers %.1f to %.1f ps, mean %.1f ps" $stage \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
  puts "$stage: $hold_buffers hold buffers"
}

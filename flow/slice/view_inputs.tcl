# Input slew of the timing views of depth_slice and depth_unit.
# write_timing_model gives each input scalar setup and hold checks, taken at
# the input slew that the constraints set. Without one it takes 0 ps, and the
# view then holds at any slew: on run 033's top the slices' inputs saw 100 to
# 1,019 ps, and flat timing read -329.3 ps into slice_4 where the view read
# -32.7 ps, most of it in the hold buffer behind the pin. So the views are
# written with a slew at each input, the largest for setup and none for hold,
# and carry that slew as the input's max_transition, which the top's repair
# and sign-off's slew check then hold. The top's hand-off views are written
# the same way (flow/handoff/unit_timing.tcl), for shader-core integration.

set view_input_slew 150.0

# Inputs other than the clocks, at the slew of the views (ps)
proc constrain_view_inputs {{clocks gclk}} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  set_input_transition -max $::view_input_slew $inputs
  set_input_transition -min 0 $inputs
}

# The same slew as max_transition on each of the view's inputs but the clocks
# and the supplies. The view's time unit is 1 ps.
proc limit_view_inputs {lib {clocks gclk}} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$lib: time unit is not 1ps"
  }
  set limited 0
  set lines {}
  set pin ""
  foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} continue
    if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
      if {$pin ni [concat $clocks VDD VSS]} {
        lappend lines "${indent}max_transition : [format %.1f $::view_input_slew];"
        incr limited
      }
      set pin ""
    }
  }
  if {$limited == 0} {
    error "$lib: no input to limit"
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  puts "Timing view $lib: $limited inputs limited to [format %.1f $::view_input_slew] ps"
}

# Ban replacement on a synthesized netlist, without layout: NETLIST, TOP,
# BAN_LIST and OUTPUT come from the environment, MACROS lists the kit's
# memories that the netlist holds, and BLACK_BOXES the LEFs of other blocks.

source flow/common/platform.tcl
source $platform_dir/liberty_suppressions.tcl
source flow/kit/ban.tcl

set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}]
read_platform_lefs $macros
if {[info exists ::env(BLACK_BOXES)]} {
  foreach lef $::env(BLACK_BOXES) {
    read_lef $lef
  }
}
read_platform_libs TT $macros
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set banned [read_ban_list $::env(BAN_LIST)]
set before [llength [banned_instances $banned]]
set records [replace_banned $banned]
set added 0
foreach record $records {
  incr added [llength [lrange $record 2 end]]
}
set after [llength [banned_instances $banned]]
foreach record $records {
  puts "replaced [lindex $record 0] ([lindex $record 1]) by [join [lrange $record 2 end] {, }]"
}
puts "Ban replacement: $before banned instances, [llength $records] replaced by $added cells, $after left"

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT)
if {$after > 0} {
  error "$after banned instances left after the replacement"
}

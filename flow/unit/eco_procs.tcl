# Procedures shared by the ECO's repair (flow/unit/eco.tcl) and its route
# (flow/unit/eco_route.tcl)

proc extract {odb spef} {
  set command [list openroad -threads 6 -no_init -exit flow/unit/eco.tcl]
  exec env UNIT_ECO_EXTRACT=$odb UNIT_ECO_SPEF=$spef {*}$command >@ stdout 2>@ stderr
}

proc report_figures {stage} {
  puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps,\
    %d slew and %d load violations" $stage [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc read_timed {odb {spef ""}} {
  read_unit_lefs
  read_unit_corners {SS FF}
  read_db $odb
  set ::clock_tree_built 1
  read_unit_sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
  }
}

proc unwired_nets {} {
  set unwired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  return $unwired
}

# Replacement of the cells that the kit update bans, in the open block.
# An SLVT XOR or XNOR becomes the same cell in LVT, whose outline and pins are
# the same, so its wiring stays. A half adder becomes a NAND2 and an XNOR2, a
# full adder an XOR2, an XNOR2, a MAJ and an inverter; the kit's adders have
# inverted outputs (CON, SN). New cells go where the adder stood, and
# legalization puts them beside it.

proc read_ban_list {path} {
  set handle [open $path]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lappend names $line
  }
  close $handle
  if {![llength $names]} {
    error "the ban list $path is empty"
  }
  return $names
}

proc banned_instances {banned} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
      lappend found $inst
    }
  }
  return $found
}

# The kit's cell of a function in a flavour, never a banned one: SLVT XOR
# and XNOR take LVT, and the SRAM flavour, which the flow does not read,
# takes RVT
proc allowed_master {function flavour banned} {
  if {$flavour eq "SRAM"} {
    set flavour R
  }
  foreach candidate [list $flavour L R] {
    set name ${function}_ASAP7_75t_$candidate
    if {$name in $banned} continue
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no allowed master for $function in flavour $flavour"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# A new cell at the old cell's place, its pins joined to the nets given
proc add_cell {name master location orient connections} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "an instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    if {$net eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$master getName] has no pin $pin"
    }
    $iterm connect $net
  }
  if {$location ne ""} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $inst
}

proc add_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "a net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# Replaces every banned instance. Returns a list of records: old name, old
# master, and the new cells, each as name and master.
proc replace_banned {banned} {
  set records {}
  foreach inst [banned_instances $banned] {
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $old -> function flavour]} {
      error "cannot read the cell name $old of $name"
    }
    set placed [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
    set location [expr {$placed ? [$inst getLocation] : ""}]
    set orient [$inst getOrient]

    if {[regexp {^XN?OR} $function]} {
      set master [allowed_master $function L $banned]
      if {[$master getWidth] != [[$inst getMaster] getWidth]} {
        error "[$master getName] has another outline than $old"
      }
      $inst swapMaster $master
      lappend records [list $name $old [list $name [$master getName]]]
      continue
    }

    set new {}
    if {[regexp {^HA} $function]} {
      set a [pin_net $inst A]
      set b [pin_net $inst B]
      set carry [pin_net $inst CON]
      set sum [pin_net $inst SN]
      odb::dbInst_destroy $inst
      if {$carry ne "NULL"} {
        set master [allowed_master NAND2x1 $flavour $banned]
        add_cell ${name}_kit_carry $master $location $orient [list A $a B $b Y $carry]
        lappend new [list ${name}_kit_carry [$master getName]]
      }
      if {$sum ne "NULL"} {
        set master [allowed_master XNOR2x1 $flavour $banned]
        add_cell ${name}_kit_sum $master $location $orient [list A $a B $b Y $sum]
        lappend new [list ${name}_kit_sum [$master getName]]
      }
    } elseif {[regexp {^FA} $function]} {
      set a [pin_net $inst A]
      set b [pin_net $inst B]
      set carry_in [pin_net $inst CI]
      set carry [pin_net $inst CON]
      set sum [pin_net $inst SN]
      odb::dbInst_destroy $inst
      if {$sum ne "NULL"} {
        set half [add_net ${name}_kit_half_y]
        set master [allowed_master XOR2x1 $flavour $banned]
        add_cell ${name}_kit_half $master $location $orient [list A $a B $b Y $half]
        lappend new [list ${name}_kit_half [$master getName]]
        set master [allowed_master XNOR2x1 $flavour $banned]
        add_cell ${name}_kit_sum $master $location $orient [list A $half B $carry_in Y $sum]
        lappend new [list ${name}_kit_sum [$master getName]]
      }
      if {$carry ne "NULL"} {
        set majority [add_net ${name}_kit_majority_y]
        set master [allowed_master MAJx2 $flavour $banned]
        add_cell ${name}_kit_majority $master $location $orient [list A $a B $b C $carry_in Y $majority]
        lappend new [list ${name}_kit_majority [$master getName]]
        set master [allowed_master INVx1 $flavour $banned]
        add_cell ${name}_kit_carry $master $location $orient [list A $majority Y $carry]
        lappend new [list ${name}_kit_carry [$master getName]]
      }
    } else {
      error "no replacement for the banned cell $old of $name"
    }
    lappend records [list $name $old {*}$new]
  }
  return $records
}

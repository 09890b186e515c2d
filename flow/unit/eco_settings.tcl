# Settings of the ECO on the routed database of depth_unit (flow/unit/eco.tcl).
# They stand apart from backend_settings.tcl, so that a change here reruns
# only the ECO and the stages after it.

# Masters that keep their flavour: flops, clock gates, latches, ties, taps
# and fill. The specification bars SLVT XOR and XNOR, and FA and HA.
set eco_fixed_masters {SDF* ICG* DFF* DLL* TIE* FILL* TAP* DECAP*}
set eco_hold_fixed_masters {ICG* DFF* DLL* TIE* FILL* TAP* DECAP*}
set eco_barred_masters {XOR*_ASAP7_75t_SL XNOR*_ASAP7_75t_SL FA* HA*}

# Failing endpoints read in each round, and the rounds of each kind of swap
set eco_path_count 3000
set eco_setup_rounds 8
set eco_hold_rounds 6

# A setup swap must leave this much hold slack at FF at the cell's output,
# and a hold swap this much setup slack at SS, in ps
set eco_hold_guard 8.0
set eco_setup_guard 40.0

# Buffer repair after the swaps, with its detailed route tried again this
# many times after DRT-1231 (flow/unit/eco.tcl, flow/unit/eco_route.tcl).
# Off: on run 049c's routed top the route of the repaired nets stopped after
# an hour with DRT-1231 on the SE pin of a FIFO flop that the repair had not
# touched (as in run 031), and its retry could not read the pin's name; the
# swaps alone keep every wire.
set eco_buffer_repair 0
set eco_route_attempts 3

# Repair after the swaps: margins in percent for slew and load, in ps for
# setup and hold
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0
set eco_hold_margin 5

# Detailed route of the repaired nets
set eco_route_threads 12
if {[info exists ::env(UNIT_DETAIL_THREADS)]} {
  set eco_route_threads $::env(UNIT_DETAIL_THREADS)
}
set eco_route_iterations 20

020 slice: placement with the kit-update margin in setup repair
===============================================================

This run came before the slice's clock tree and routing runs (010 to 014).
Setup repair after legalization now asks for 40 ps of margin
(``repair_timing -setup -repair_tns 100 -setup_margin 40`` in
``flow/slice/place.tcl``), which the plan keeps for the kit update. The RTL
differed from run 009 only in the slice checks, which now wait for the first
reset; synthesis removes them, but ABC mapped the read multiplexer of the
macro data with 256 more inverters (23,345 cells against 23,089), which
widened the core by 0.108 um. From the log::

    cells 23345 (logic 21516, buffers 1814, ties 15), flops 1925, clock gates 22, macros 4
    Outline: cells 2571.1 um2, macros 6224.4 um2, core 158.976 x 115.290 um, utilization 47.99%
    Global placement: worst slack -31.7 ps, total negative slack -436.3 ps
    Placed: worst slack 40.8 ps, total negative slack 0.0 ps, worst hold slack 9.4 ps
    cells 23926 (logic 21516, buffers 2408, ties 2), flops 1925, clock gates 22, macros 4, taps and fill 1610
    SLVT 27 of 23926 cells, 0.1% (limit 35%)

The worst path is still the one of run 009: from an interpolator's depth
register through the lane's compare and a select with 24 loads, to the
write data of the macros (``wd_in[128]`` of slot 1), now with 40.8 ps to
spare. A global route of the placed slice has no overflow (M2 to M4 about
30% used, M5 17%, M6 16%). Timing is at SS with ideal clocks and estimated
wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 020
   * - worst setup slack placed, ps
     - 0.1
     - 40.8
   * - worst hold slack (ideal clock), ps
     - 8.3
     - 9.4
   * - cells synthesized, placed
     - 23,089, 23,498
     - 23,345, 23,926
   * - SLVT cells placed
     - 0
     - 27
   * - global route overflow
     - not run
     - 0

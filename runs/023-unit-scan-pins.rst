023 unit: scan pins above the slices, repair before the global route
====================================================================

Each column's two slices now have their eight scan pins on the north edge
straight above the slices' own scan pins, in place of a cluster at the
middle of the edge (run 022's worst path). The first try placed each
slice's pins by itself, so that the two slices of a column put their pins
on the same spot; the global router stopped with::

    [WARNING GRT-0031] At least 2 pins in position (599.04um, 328.08um), layer M5, port scan_out[14].
    [ERROR GRT-0080] Invalid pin placement.

The floorplan check has since two more verdicts: ``pins_apart`` (failed on
that database: ``closer than 0.192 um: {north 85.452} ...``) and
``slice_scan_pins`` (failed on a copy with ``scan_out[14]`` moved to the
middle: ``not above their slice: {scan_out[14]}``). Both pass on this run,
with the views of run 013's routed slice::

    Placed: worst slack 35.1 ps, total negative slack 0.0 ps, worst hold slack 23.1 ps
    [INFO RSZ-0032] Inserted 4004 hold buffers.
    Clock arrival at SS, late: strip registers 681.2 to 769.2 ps, mean 721.6 ps
    Clock tree repaired: worst slack 0.7 ps, total negative slack 0.0 ps, worst hold slack 4.6 ps

Route stage
-----------

Repair runs before the global route on M2 estimates (run 022), then the
top is routed once::

    Estimates on M2: worst slack -106.6 ps, total negative slack -18289.5 ps, worst hold slack -48.4 ps
    [INFO RSZ-0038] Inserted 232 buffers in 154 nets.
    [INFO RSZ-0051] Resized 79 instances: 79 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 1003 hold buffers.
    Repaired on estimates on M2: worst slack -81.5 ps, total negative slack -6607.6 ps, worst hold slack 3.5 ps
    [INFO GRT-0303] Global routing runtime = 00:07:04
    Global route: worst slack -126.3 ps, total negative slack -31755.4 ps, worst hold slack -15.3 ps
    Global route: 210 slew and 0 capacitance violations
    Global route clock: strip registers 728.3 to 827.4 ps, mean 776.8 ps

The global route has no overflow. The slices' clock pins arrive at 560.9 to
643.6 ps, 83 ps apart, so their registers (with the view's 224.6 ps of
insertion) sit 9 to 91 ps after the strip's mean. No path to or from a
scan port is among the worst any more. The worst paths now are inside the
strip and out of the latest slices:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack at SS
   * - ``collector/count[18]``
     - ``collector/result_tag[6]``
     - -126.3 ps
   * - ``slice_4``
     - ``spill/slots/touched[2][4]``
     - -112.1 ps
   * - ``spill/flush/stage_column[4][0]``
     - ``spill/data_fifo/entries[6][232]``
     - -106.7 ps
   * - port ``scan_enable``
     - its bound of 0.9 of the period, to the strip's registers
     - -50.6 ps

The top was not routed in detail from this run; the same flow ran in the
sign-off build (run 024).

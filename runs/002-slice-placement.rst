002 slice: first placement, macros on the centre line
=====================================================

The first placement of the slice RTL ran synthesis, floorplan, scan swap,
a first global placement, stitching and the timing-driven global
placement, then port buffers, electrical repair and legalization. The
macros stood two high at each side edge, centred on the core's height
(10.6 um of rows above and below them). Timing at SS with ideal clocks,
5% OCV, 10% on the macros and the uncertainty in::

    Global placement: worst slack -243.1 ps, total negative slack -81667.7 ps
    Placed: worst slack -244.4 ps, total negative slack -84940.4 ps, worst hold slack 8.8 ps

1,057 endpoints failed. By kind, with the worst slack of each:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack, ps
     - Kind
   * - 883
     - -244.4
     - macro pins of the read-modify-write loop (``wd_in``, ``we_in``, ``ce_in``)
   * - 77
     - -129.4
     - first interpolation stage (``plane_setup`` bases and offsets)
   * - 93
     - -81.9
     - forwarding register words
   * - 4
     - -98.7
     - forwarding valid, touched slot and valid

The worst path runs from the forwarding register's valid through the hit
select, fanned out to the 256-bit stored word (170 ps of buffering), the
24-bit compare of lane 5, the OR of the lanes' change bits and the write
enable to ``we_in`` of slot 0's macro. Much of it is drive, not logic: a
BUFx2 took 86 to 111 ps on nets towards the macros, and an AO21x1 100 ps
on a long net into the memory's write-data multiplexer. Synthesis had
left RVT cells on these paths. A global route found no overflow (usage
24%, M5 14%, M6 17%), so the floorplan's channels were not the limit.

Two changes followed in run 003. The plan puts the macros against the
north edge with a 22.4 um band along the south edge for the pins and
their logic, and the floorplan now does so. The placement stage now
repairs setup once the wires are known (repair_timing after
legalization), since the worst paths are weak drivers on long nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
   * - worst setup slack, ps
     - -244.4
   * - total negative slack, ps
     - -84,940
   * - worst hold slack (ideal clock), ps
     - 8.8
   * - global route overflow
     - 0
   * - cells, cell area
     - 27,830, 3,234 um2

The congestion report was not written by this run, because global_route
prints its table only with -verbose. It was run again by hand on the same
database, with the figures above.

005 slice: write planned a cycle ahead, timing met at placement
==============================================================

The RTL now plans each write-back a cycle ahead from the state alone, so
``ce_in`` and ``we_in`` no longer wait for the lanes' compare, and a word
may be written unchanged (the change flags only mark the slot touched).
The forwarding register is folded into the read register. Synthesis gave
23,087 cells (logic 21,231), 1,905 flops and 21 clock gates, with no SLVT
and no banned cells. The flow was the same as in run 004. From the
placement log::

    Global placement: worst slack 23.5 ps, total negative slack 0.0 ps
    [INFO RSZ-0098] No setup violations found
    Placed: worst slack 19.6 ps, total negative slack 0.0 ps, worst hold slack 10.0 ps
    cells 23465 (logic 21231, buffers 2232, ties 2), flops 1905, clock gates 21, macros 4, taps and fill 1605
    SLVT 0 of 23465 cells, 0.0% (limit 35%)

Of the 20 worst endpoints, 17 are macro pins and three are registers of
the first interpolation stage, between 19.6 and 51.8 ps. The
worst path is the stencil test of lane 0, from the stencil reference
register through the compare and merge to ``wd_in[2]`` of slot 1's
macro. On it an INVx2 takes 118 ps to drive the long net from the lanes
into the memory's write-data multiplexer, which the repair left alone
because the path meets its target. The global route found no overflow
(usage 24.4%, M4 29%, M5 17%, M6 16%). The floorplan check and the early
sign-off run passed, as in run 004.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - worst setup slack after global placement, ps
     - -241.1
     - 23.5
   * - worst setup slack placed, ps
     - -40.3
     - 19.6
   * - total negative slack placed, ps
     - -197
     - 0
   * - worst hold slack (ideal clock), ps
     - 7.9
     - 10.0
   * - global route overflow
     - 0
     - 0
   * - cells, cell area
     - 28,594, 3,386 um2
     - 23,465, 2,752 um2
   * - core
     - 18,763 um2
     - 18,261 um2

The 19.6 ps are short of the 40 ps of setup margin that the plan keeps at
SS for the kit update, and they are taken with ideal clocks, before the
tree and the routed parasitics. Not checked here: hold at FF and any
timing after the clock tree.

With every stamp removed, the whole flow ran again from synthesis and
wrote the same netlist and the same five databases, byte for byte (the
placed database's SHA-256 begins e50d4eda578fe3f9), at six threads.

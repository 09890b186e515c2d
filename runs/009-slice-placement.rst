009 slice: placement of the RTL with the bypass and the early write
===================================================================

The slice RTL replaced the two-deep forwarding register by a one-cycle
bypass into the read register, and decides the macros' write enables a
cycle ahead (plan, Bypass; Write-back, loads and flushes). The flow is the
one of runs 004 and 005, run from synthesis with 6 threads. From the log::

    cells 23089 (logic 21260, buffers 1814, ties 15), flops 1925, clock gates 22, macros 4
    SLVT 0 of 23089 cells, 0.0% (limit 35%)
    FA, HA, SLVT XOR/XNOR 0 of 23093 instances, 0.00% (limit under 3%)
    Outline: cells 2560.3 um2, macros 6224.4 um2, core 158.868 x 115.290 um, utilization 47.96%
    Global placement: worst slack -57.7 ps, total negative slack -1963.6 ps
    Placed: worst slack 0.1 ps, total negative slack 0.0 ps, worst hold slack 8.3 ps

The placed slice meets setup at SS with ideal clocks, but with 0.1 ps
where run 005 had 19.6 ps on the RTL before the bypass. The 40 ps margin
that the plan keeps for the kit update is not there. The worst path runs
from the read register through one lane's 24-bit depth compare and a
select with 24 loads to an INVx2 that drives the 24 fF write-data net to
all four macros (83 ps), then the write-data multiplexer to ``wd_in``.
By endpoint group the worst slacks were ``wd_in`` +0.1, read register
(bypass) +60.1, plane setup +54.8, ``addr_in`` +171.8, interpolators
+208.1, ``ce_in`` +230.2 and ``we_in`` +404.7 ps. Repair stops at zero
slack, so the placed figure mostly shows what global placement left. A
trial outside the committed flow, with ``repair_timing -setup
-setup_margin 40`` on the same netlist, reached +40.4 ps with TNS 0 and no
banned cells; it is not in ``flow/slice/place.tcl`` yet, and its area and
hold were not recorded. The placed netlist holds 23,498 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 009
   * - worst setup slack placed, ps
     - 19.6
     - 0.1
   * - worst hold slack (ideal clock), ps
     - 10.0
     - 8.3
   * - cells synthesized, placed
     - 23,087, 23,465
     - 23,089, 23,498
   * - SLVT share synthesized
     - 0%
     - 0%

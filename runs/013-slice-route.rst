013 slice: clock tree and route again, with delay cells for hold
================================================================

Run 012's detailed route stalled under the quad pins, where hold repair had
put chains of BUFx2 cells behind every quad input. The clock tree and route
stages were run again with hold repair allowed the kit's HB delay cells
(``hold_cells`` in ``flow/slice/backend_settings.tcl``), which the
platform's ``*xp*`` pattern otherwise bars, so that each input takes one
cell instead of a chain, and with detailed routing ended after 20
iterations. Detailed routing is now a stage of its own
(``flow/slice/detail_route.tcl``), restarted from the global route's
database after the first attempt of this run was lost with the session
that started it. From the logs::

    [INFO RSZ-0032] Inserted 1103 hold buffers.
    Clock insertion at SS: mean 277.2 ps at the registers
    Clock arrival at SS, late: registers 283.7 to 318.7 ps, mean 298.1 ps
    Clock tree repaired: worst slack 39.1 ps, total negative slack 0.0 ps, worst hold slack 1.6 ps
    Global route: worst slack -15.0 ps, total negative slack -159.8 ps, worst hold slack 4.7 ps
    Global route repaired: worst slack 38.7 ps, total negative slack 0.0 ps, worst hold slack 9.6 ps

The global route has no overflow. The window under the quad pins still
holds 946 cells with 132 um2 of cells in its 150 um2, but the detailed
route cleared it in seven iterations (84 minutes at six threads, the last
iterations on one core)::

    [INFO DRT-0199]   Number of violations = 11744.
    [INFO DRT-0199]   Number of violations = 2270.
    [INFO DRT-0199]   Number of violations = 1773.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Detailed route: 0 DRC markers

The fill stage first stopped on ``[ERROR DPL-0050] No fillers found for
RVTN``, since only LVT fillers were offered; fillers of every flavour are
now given. The views stage then wrote the abstract (obstructions on M1 to
M6 and the implant layers, none on M7), the netlist, SDC and GDS, and for
each corner a session with parasitics extracted by OpenRCX from the kit's
rules::

    Views at SS: worst slack 9.1 ps, worst hold slack 18.2 ps, clock insertion 223.0 ps
    Views at TT: worst slack 181.1 ps, worst hold slack 9.1 ps, clock insertion 165.6 ps
    Views at FF: worst slack 232.0 ps, worst hold slack 4.3 ps, clock insertion 133.2 ps

In the flow's own extraction, one corner a session, the routed slice meets
setup at SS with 9.1 ps and hold at FF with 4.3 ps, far below the 38.7 ps
that the global route's estimate gave and the 40 ps margin that the plan
keeps for the kit update.

Sign-off's timing groups were then run on the routed slice (``signoff run
signoff/depth_slice.toml --only timing``), with its own extraction at each
corner in both modes. Slack, clocks, corners, parasitics, constraints and
exceptions passed, and electrical failed on slew::

    figures: period_ns=0.943 setup_slack_ns=0.009077 hold_slack_ns=0.005982 timed_endpoints=10448 exceptions=2 excepted_endpoints=0
    fail slew/func/SS: 100 pins over; worst memory/_13891_/A 0.3516 ns (at most 0.32)
    fail slew/func/FF: 67 pins over; worst memory/_11009_/A 0.3599 ns (at most 0.32)

The flow repairs slew only before routing, so these need an ECO on the
routed database or repair at global route with more margin.

The routed wire is 268,930 um with
300,132 vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - hold buffers after the tree
     - 1,864
     - 1,103
   * - worst setup slack after the tree, ps
     - 36.6
     - 39.1
   * - worst setup and hold slack at global route, repaired, ps
     - 35.6 and 10.0
     - 38.7 and 9.6
   * - detailed-route markers after iterations 0, 1 and 2
     - 12,847, 3,429 and 3,025
     - 11,744, 2,270 and 1,773
   * - detailed-route markers at the end
     - 58 (stopped in iteration 8)
     - 0 (iteration 7)
   * - worst setup slack at SS and hold slack at FF, routed and extracted, ps
     - none
     - 9.1 and 4.3

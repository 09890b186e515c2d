032 unit: repair on the global route's parasitics (two tries, neither finished)
===============================================================================

An experiment for the next rebuild, not part of any layout in this
repository. The route stage (flow/unit/route.tcl) repairs before global
routing, on placement estimates with M2's resistance and capacitance, since
an earlier repair on a route's parasitics had crashed. The ECO stage of run
031 showed that the crash lies in the resizer's swap move, and that the
router's incremental mode works on the top. So a copy of the route stage,
in a build folder of its own from run 030's tree database (the same
synthesis, floorplan, placement and tree), went on after its global route:
``global_route -start_incremental``, ``repair_design`` (30% slew margin),
``repair_timing -setup`` by unbuffering, sizing, pin swaps and buffering
(``-skip_vt_swap``), hold repair, detailed placement, and
``global_route -end_incremental``.

The global route repeated run 030's figures exactly::

    Global route: worst slack -176.0 ps, total negative slack -41466.9 ps, worst hold slack -23.5 ps

First try, with the slices back to BLOCK after the incremental mode began
(the detailed placer needs them so): ``repair_design`` inserted 870
buffers in 748 nets, after which the setup repair started at -145.3 ps and
reached -61.4 ps (1,251 failing endpoints at the start) after 1,500 moves,
and then stopped::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (475, 18) usage=65535 limit=3300

Second try, with the slices kept CORE through the repair as the router saw
them when the incremental mode began: ``repair_design`` printed seven
detailed-placement summaries in about half an hour and had not ended, so
the run was stopped to leave the cores to run 031's sign-off.

Neither try reached a detailed route; no figure of this run stands in the
README.

The second try's addition to flow/unit/route.tcl of commit 0867fab, after
its report of the global route; the first try had the same lines with only
``global_route -start_incremental`` inside the first ``slices_as_core``
block::

    slices_as_core {
      global_route -start_incremental
      repair_design -slew_margin 30 -cap_margin 10
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer" \
        -skip_vt_swap -skip_crit_vt_swap
      unset_dont_use $hold_cells
      set_opt_config -disable_buffer_pruning true
      repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
      set_dont_use $dont_use
    }
    detailed_placement
    check_placement -verbose
    slices_as_core {
      global_route -end_incremental
    }
    estimate_parasitics -global_routing
    report_slack "Repaired on the global route"

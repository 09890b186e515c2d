036 unit: a registered copy of the gclk reset for each unit
===========================================================

Run 034's worst setup path in sign-off and in flat timing both started at
the ``gclk`` reset synchronizer's last flop, which drove every slice's
``gclk_reset_n`` pin and the strip's reset logic from one place::

    fail setup/func/SS: -79.3 ps, gclk_reset_synchronizer/second_stage/QN to slice_7/load_valid; 95 of 21659 endpoints miss
    FAIL flat setup func SS: -58.3 ps, gclk_reset_synchronizer/second_stage$_DFF_P_/QN to slice_5/memory/_14677_/ENA

The synchronized reset now goes through ``reset_distributor``, twelve
flops of equal latency (one for each slice, the distributor, the
collector, the spill engine and the register block), each with the
synchronizer's scan bypass. The ``gclk`` domain therefore enters and
leaves reset three cycles after its pin, where it took two before, and
every part of it still does so on the same edge. The ``fclk`` reset stays
inside the spill engine's AXI side and the ``rclk`` reset inside the
register port, so they keep their two-cycle synchronizers. The spill
engine no longer gates ``load_valid``, ``flush_valid``, ``start_grant``
and its status and counter lines with its reset, since the units that
read them are held in reset on the same edges by their own copies.

Yosys merges equal flops, so each copy's process carries ``keep``. The
top's synthesis (``make unit-synth``) without the attribute kept one flop
of the twelve::

    cells 35085 (logic 32378, buffers 2691, ties 16), flops 9058, clock gates 90, macros 9, taps and fill 0

and with it, at commit cd220d3, all twelve (``copy[0]`` to ``copy[11]`` in
``reset_distributor``, 40 cells with their bypass)::

    cells 35154 (logic 32451, buffers 2687, ties 16), flops 9069, clock gates 90, macros 9, taps and fill 0
    SLVT 7381 of 35154 cells, 21.0% (limit 35%)
    FA, HA, SLVT XOR/XNOR 205 of 35163 instances, 0.58% (limit under 3%)

.. list-table::
   :header-rows: 1

   * - Top synthesis
     - Before (46bc2af)
     - After (cd220d3)
   * - Cells
     - 35,286
     - 35,154
   * - Flops
     - 9,057
     - 9,069
   * - Buffers
     - 2,711
     - 2,687
   * - SLVT share
     - 20.7%
     - 21.0%
   * - FA, HA, SLVT XOR/XNOR
     - 0.53%
     - 0.58%
   * - Yosys area, mapping cache included
     - 4,939.9 um2
     - 4,939.3 um2

The testbench's reset windows now take the number of stages per domain,
and a new check requires the command offered in the first cycle after a
``gclk`` reset to be taken on that cycle's edge. On an RTL copy whose
distributor raised ``quad_ready`` one cycle after its reset ended, the
``reset_gclk`` run failed::

    MISMATCH at 2514.355 ns (gclk cycle 2667): quad_ready low in the first cycle after the gclk reset
    BENCH FAIL

``signoff run signoff/depth_unit.toml --only lock,design,bench,mutants``
passed every bench run (``reset_gclk``, ``reset_fclk`` and ``reset_rclk``
among them) and caught 30 of 30 mutants and 20 of 20 in control logic,
with the workload's figures unchanged (1 quad per cycle, 752 spill
cycles, 9 cycles quad to result). ``--only coverage`` gave 98.47% of
lines and 97.60% of branches; the copies' scan bypass is among the
branches that no run takes, as the synchronizer's is. ``make four-state``
passed (52,482 samples, none unknown) and ``make four-state-negative``
failed as it must.

The layout has not been rebuilt. Placement, timing, the crossing check and
the scan shift simulation of the top, which need a placed or routed
database, were not run on this RTL, so whether the copies land beside
their units and close the reset paths is still open. ``scan_mode`` and
``gclk_reset_n`` now reach twelve bypasses spread over the die, not one;
the place stage's ``scan_mode`` repeaters were written for loads at the
three synchronizers and may need another look there.
